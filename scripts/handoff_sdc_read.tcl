# =============================================================================
# handoff_sdc_read.tcl - a hand-off SDC read alone on the hand-off netlist
# =============================================================================

foreach library $::view(liberty) {
  read_liberty $library
}
read_verilog $::view(netlist)
link_design mspa_top

# The SDC goes ahead of the SPEF, because a load set after read_spef is
# timed wrongly.
puts "BEGIN read_sdc"
read_sdc $::view(sdc)
puts "END read_sdc"
read_spef $::view(spef)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

source [file join [file dirname [info script]] handoff_sdc_figures.tcl]
write_sdc_figures $::view(figures)
puts "DONE sdc"
