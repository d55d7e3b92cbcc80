# ======================================================================
# xbc_top_func_w.sdc
# Top level constraints in functional-W mode
# ======================================================================

set ::XBC_MODE func_w
source [file join [file dirname [info script]] xbc_top.sdc]
