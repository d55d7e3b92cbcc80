# ======================================================================
# extract.tcl
# Nominal extraction of a routed DEF in OpenROAD, as sign-off extracts
# ======================================================================

source [file join [file dirname [info script]] kit.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
