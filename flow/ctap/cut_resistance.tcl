# The platform LEF gives the cuts no resistance, so extraction takes the kit's nominal LEF values for them
# (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm a cut), as sign-off's extraction does.
proc set_cut_resistances {} {
  set stream [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
  set cut ""
  set layer ""
  set count 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      set cut ""
    }
    if {[regexp {TYPE CUT} $line]} {
      set cut $layer
    }
    if {$cut ne "" && [regexp {^\s*RESISTANCE ([\d.]+)} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance $ohms
      incr count
    }
  }
  close $stream
  if {$count == 0} {
    error "no cut resistance found in the kit's nominal technology LEF"
  }
}
