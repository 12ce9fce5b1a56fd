# =============================================================================
# extract.tcl - extracted parasitics at each corner
# =============================================================================

# setRC.tcl gives every cut 2 ohm for the placement estimates, so the tech
# LEF's own cut resistances are put back before extraction. The extraction
# rules are nominal, and the kit's corners scale their capacitance by 1.12
# (max RC, slow) and 0.88 (min RC, fast).
proc write_corner_spefs {prefix} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${prefix}_nominal.spef

  foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set in [open ${prefix}_nominal.spef]
    set out [open ${prefix}_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match "\*C_UNIT *" $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $out $line
    }
    close $in
    close $out
  }
  file delete ${prefix}_nominal.spef
}
