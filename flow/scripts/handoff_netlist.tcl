# =============================================================================
# handoff_netlist.tcl - final netlist with the antenna diodes
# =============================================================================

# The flow's 6_final.v leaves out every cell without a logic function, the
# antenna diodes too, while the extracted SPEF names their pins. Only the
# fill cells are left out here.
read_db $::env(MSPA_HANDOFF_DB)

set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] in $::env(FILL_CELLS)} {
      lappend fill_masters [$master getName]
    }
  }
}
if {[llength $fill_masters] != [llength $::env(FILL_CELLS)]} {
  utl::error FLW 970 "Fill cells $::env(FILL_CELLS) not all found: $fill_masters."
}

write_verilog -remove_cells $fill_masters $::env(MSPA_HANDOFF_NETLIST)

set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
utl::info FLW 971 "[file tail $::env(MSPA_HANDOFF_NETLIST)]: $diodes antenna diodes kept."
