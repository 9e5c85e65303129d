# Sizing round on the second ECO session's database, for what that session's route and diodes left in the clock
# groups. In the run at 7b069cd (r21) the session ended at -0.124 ns on two clock-gate enables of lane 3's beat
# buffer, behind a lane reset bit and the drain's offer logic, after 0.000 ns before its route.
# The extraction and round procedures are those of eco.tcl, read up to its session steps and run here as a third
# session, so that eco.tcl, whose content stamps the two earlier sessions, stays as it is.
set stream [open [file join [file dirname [info script]] eco.tcl]]
set text [read $stream]
close $stream
set cut [string first "\nset repair \[expr" $text]
if {$cut < 0} {
  error "eco.tcl: session steps not found"
}
set sessions {{first route second eco_first} {first route second eco_first timing eco}
  {first eco_first second eco} {first eco_first second eco timing eco_timing}}
set text [string map $sessions [string range $text 0 $cut]]
if {[string first "timing eco_timing" $text] < 0} {
  error "eco.tcl: session table not found"
}
set ::env(ECO_SESSION) timing
eval $text

# and2_0 carries its npc from 0.745 to 1.9 um where its neighbours carry 0.975 to 1.345 um, and two of them left
# npc.2 notches of 0.23 um at an abutment in r21's GDS; and2_1 has the same outline and the neighbours' npc
proc swap_npc_cells {} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "ECO timing: $count and2_0 cells swapped to and2_1"
}

# the port-path registers' branch and leaf drivers are judged again before this session's route, the last one
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] port_branches.tcl]
set ports_off [port_count_off]
puts "ECO timing: $ports_off port-path registers off their mean by more than [expr {$port_window - $port_margin}] ns"

set npc_cells [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__and2_0]]
if {[clock_group_slack] < 0 || $npc_cells > 0 || $ports_off > 0} {
  set repair_edits "size_port_branches $report_dir/eco_timing_port_branches.txt\n"
  append repair_edits {
    swap_npc_cells
    set_dont_touch [get_nets $::matched_nets]
    set_dont_touch [get_cells $::matched_cells]
    repair_timing -setup -setup_margin 0.05 -skip_gate_cloning -skip_buffering -skip_buffer_removal
    repair_timing -hold -hold_margin 0.05 -allow_setup_violations
    unset_dont_touch [get_nets $::matched_nets]
    unset_dont_touch [get_cells $::matched_cells]
    if {[catch {repair_diodes sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only} message]} {
      puts "ECO repair: antenna repair stopped: $message"
    }
  }
  set eco_antenna_rounds 5
  repair_round timing
  antenna_rounds timing
}
check_antennas -report_file $report_dir/eco_timing_antennas_after.txt
report_misses $report_dir/eco_timing_after.txt
report_clock_slack $report_dir/eco_timing_slack.txt
write_stage eco_timing
