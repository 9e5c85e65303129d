source flow/ctap/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set view_dir $::env(VIEW_DIR)
read_db $::env(VIEW_DB)

# abstract and netlists, without a corner
set corner $::env(VIEW_CORNER)
if {$corner eq ""} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  # The bloated obstructions stop at the last shape, 10.34 um short of the die's east edge, so every
  # obstruction is widened to the whole outline.
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
  set stream [open $view_dir/$design.lef]
  set lef [read $stream]
  close $stream
  set start [string first "\n  OBS\n" $lef]
  set end [string first "\n  END\n" $lef $start]
  if {$start < 0 || $end < 0} {
    error "no OBS section in $view_dir/$design.lef"
  }
  set obstructions [regsub -all {RECT[^;]*;} [string range $lef $start $end] $outline]
  set stream [open $view_dir/$design.lef w]
  puts -nonewline $stream [string replace $lef $start $end $obstructions]
  close $stream

  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set signal 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $view_dir/$design.v
  write_verilog -include_pwr_gnd $view_dir/$design.pg.v
  exit
}

# parasitics alone, since the plain SDC is made from them
if {![info exists ::env(VIEW_SDC)]} {
  # extraction rules by corner, as sign-off takes them
  set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre

  source [file join [file dirname [info script]] cut_resistance.tcl]
  set_cut_resistances

  set spef $view_dir/${design}_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  if {[catch {exec grep -m1 -c {^\*D_NET} $spef}]} {
    error "$spef holds no routed net"
  }
  exit
}

# timing model, one corner in the session, or every view would get the slow corner's delays
define_corners $corner
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $memory_lib
read_spef $view_dir/${design}_$corner.spef

# the timing model would carry the input driver into every arc, so inputs stay undriven
rename ::set_driving_cell ""
proc ::set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)

# timing is updated first, since the model's clock-to-output arcs come out 0.09 ns shorter without it
report_worst_slack -max
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
