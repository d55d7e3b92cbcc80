# ======================================================================
# xbc_lane_func_n.sdc
# Lane constraints in functional-N mode
# ======================================================================

set ::XBC_MODE func_n
source [file join [file dirname [info script]] xbc_lane.sdc]
