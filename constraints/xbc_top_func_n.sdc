# ======================================================================
# xbc_top_func_n.sdc
# Top level constraints in functional-N mode
# ======================================================================

set ::XBC_MODE func_n
source [file join [file dirname [info script]] xbc_top.sdc]
