# ======================================================================
# router_hooks.tcl
# Router commands for estimates with extraction rules
# ======================================================================

# Extraction rules in force for estimates too
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Cut resistances of the estimates, in the session's kilohms. Marked as
# fitted, so that the extraction rules stay in force beside them.
proc use_estimate_cut_resistances {resistances} {
    dict for {name ohms} $resistances {
        if {$name ne "Cont"} {
            set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}] -fitted
        }
    }
}
