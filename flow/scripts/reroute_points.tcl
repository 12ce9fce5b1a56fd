# =============================================================================
# reroute_points.tcl - route again the nets at listed DRC markers
# =============================================================================
# Run inside a loaded, routed database. MSPA_REROUTE_POINTS names a file with
# one marker a line, as the layer and the two points of its edge pair in um:
#
#   Metal2 997.335 473.15 997.54 473.195
#
# Lines starting with # are skipped. The router reads its spacing rules from
# the technology LEF, and Metal2 to Metal5 there have no rule that measures
# two corners of one net's own polygon, so a marker of the kit's deck inside
# one net is not seen. Routing that net again in the finished neighbourhood
# gives it a new path and a new polygon.

# Marker points
set points {}
set stream [open $::env(MSPA_REROUTE_POINTS)]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
    close $stream
    utl::error FLW 990 "$::env(MSPA_REROUTE_POINTS) line $line_number is not\
      a layer and four coordinates: $line"
  }
  lassign $line layer x1 y1 x2 y2
  lappend points [list $layer [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  lappend points [list $layer [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
}
close $stream
if {[llength $points] == 0} {
  utl::error FLW 991 "$::env(MSPA_REROUTE_POINTS) lists no marker."
}

# Nets with a wire or via on the marker layer through a point
proc touches {shape layer x y} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    set on_layer 0
    if {$via ne "NULL"} {
      set on_layer [expr {$layer in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
    }
  } else {
    set on_layer [expr {[[$shape getTechLayer] getName] eq $layer}]
  }
  expr {$on_layer && [$shape xMin] <= $x && $x <= [$shape xMax]
        && [$shape yMin] <= $y && $y <= [$shape yMax]}
}

set block [ord::get_db_block]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set nets {}
set found {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      foreach point $points {
        if {[touches $shape {*}$point]} {
          lappend nets $net
          lappend found $point
        }
      }
    }
  }
}
foreach point $points {
  if {$point ni $found} {
    lassign $point layer x y
    utl::error FLW 992 "No signal wire on $layer at\
      ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])."
  }
}
set nets [lsort -unique $nets]
utl::info FLW 993 "Routing again: [join [lmap net $nets {$net getName}] {, }]"

# New guides, then detailed route of the listed nets only
# Every other wire stays as it was, so the router only fills the gaps.
global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/reroute_points_drc.rpt -verbose 1
