# ======================================================================
# xbc_lane_func_w.sdc
# Lane constraints in functional-W mode
# ======================================================================

set ::XBC_MODE func_w
source [file join [file dirname [info script]] xbc_lane.sdc]
