# =============================================================================
# rebuffer_chains.tcl - remove rebuffer cells strung in series
# =============================================================================

# repair_timing can string dozens of rebuffer cells in series on a side path,
# which then becomes the worst path. Every rebuffer cell that drives or is
# driven by another one is removed. remove_buffers with an empty list would
# strip every buffer, the clock tree too, so the list is checked first.
set chained {}
foreach buffer [get_cells -quiet rebuffer*] {
  set input  [get_pins -of_objects $buffer -filter "direction == input"]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  set loads  [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set after  [expr {[llength $loads] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $loads]]]}]
  set before [expr {[llength $driver] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $driver]]]}]
  if {$after || $before} {
    lappend chained [get_name $buffer]
  }
}
utl::info FLW 940 "Removing [llength $chained] chained rebuffer cells."
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
