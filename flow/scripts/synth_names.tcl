# =============================================================================
# synth_names.tcl - stock synthesis that keeps register names
# =============================================================================

# slang reads every unpacked array as a memory, and the stock memory passes
# widen the words before they are mapped, so t_word_q[1][0] would come out as
# t_word_q[0][3]. The arrays are mapped to flip-flops word by word before the
# coarse passes, and the nets are split ahead of the flip-flop mapping.
set stock_file [open $::env(SCRIPTS_DIR)/synth.tcl]
set stock [read $stock_file]
close $stock_file

set edits [list \
  "hierarchy -check -top \$::env(DESIGN_NAME)\n" \
  "hierarchy -check -top \$::env(DESIGN_NAME)\nmemory_collect\nmemory_map\n" \
  "# Technology mapping of flip-flops\n" \
  "splitnets\nyosys rename -wire t:*DFF*\n\n# Technology mapping of flip-flops\n"]

foreach {anchor text} $edits {
  if { [string first $anchor $stock] < 0 } {
    error "synth_names.tcl: '[string trim $anchor]' not found in the stock synth.tcl"
  }
  set stock [string map [list $anchor $text] $stock]
}

eval $stock
