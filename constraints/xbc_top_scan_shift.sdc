# ======================================================================
# xbc_top_scan_shift.sdc
# Top level constraints in scan shift mode
# ======================================================================

set ::XBC_MODE scan_shift
source [file join [file dirname [info script]] xbc_top.sdc]
