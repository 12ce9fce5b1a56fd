# =============================================================================
# synth_blackboxes.tcl - strip parameters from black-box instances
# =============================================================================

# slang hands each black-box instance the block's localparams and genvars as
# parameters, and OpenROAD's netlist reader stops on them (STA-0171), so they
# are removed before synthesis.
foreach module $::env(SYNTH_BLACKBOXES) {
  foreach cell [tee -q -s result.string select -list */t:$module] {
    set dump [tee -q -s result.string dump $cell]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
      setparam -unset $name $cell
    }
  }
}
