# =============================================================================
# scan_replace.tcl - swap flops for their scan twins
# =============================================================================

# This must run before the power grid, because scan_replace crashes on a
# database that already holds one.
scan_replace

set plain_flops 0
set scan_flops  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr plain_flops
  }
}
utl::info FLW 910 "Scan flops $scan_flops, flops left without scan $plain_flops."
