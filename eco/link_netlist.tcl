# ======================================================================
# link_netlist.tcl
# Synthesized ECO top linked and written unplaced
# ======================================================================

# Views
foreach lef $::env(LINK_LEFS) {
  read_lef $lef
}
foreach lib $::env(LINK_LIBS) {
  read_liberty $lib
}

# Netlist
read_verilog $::env(LINK_NETLIST)
link_design xbc_top

write_def $::env(LINK_DEF)
