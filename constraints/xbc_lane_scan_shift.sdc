# ======================================================================
# xbc_lane_scan_shift.sdc
# Lane constraints in scan shift mode
# ======================================================================

set ::XBC_MODE scan_shift
source [file join [file dirname [info script]] xbc_lane.sdc]
