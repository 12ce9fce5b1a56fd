# =============================================================================
# sram_clocks.tcl - SRAM clock pins off the tree builder's net
# =============================================================================

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well before the registers around them. Their clock pins are taken off the
# net here and hung on a leaf of the register tree after it is built.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  lappend ::detached_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 970 "Detached [llength $::detached_clock_pins] SRAM clock pins."
