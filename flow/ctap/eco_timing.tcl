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

# Here a candidate master may keep the registers' clock pins below the cell within the balance's slew limit or
# within the slew that they have now, if higher. In the run at ebf0775 (r24) the second session's rule, the pins
# within 0.17 ns at ss, kept core_clk_branch_1281 a dlygate4sd2_1 with 19 port-path registers at +0.317 ns over
# their mean: its leaves give their pins 0.172 to 0.176 ns whatever the branch, and every master was refused.
# On that session's input (trial, no route) the rule below made the branch a clkdlybuf4s15_2, its registers
# within 0.041 ns of the mean and their pins at 0.172 ns. The second session keeps its rule, since
# port_branches.tcl stamps that session.
proc port_pin_slew {names} {
  set slew 0.0
  foreach name $names {
    set pin [lindex [dict get $::port_arrivals $name] 0]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

proc port_size_cell {inst masters mean low high} {
  set names [port_cell_registers $inst]
  if {[llength $names] == 0} {
    error "no measured register below [$inst getName]"
  }
  set original [[$inst getMaster] getName]
  lassign [port_cell_state $names $mean $low $high inf] distance
  set limit [expr {max($::balance_slew_limit, [port_pin_slew $names])}]
  set best [list $distance $original]
  foreach master $masters {
    if {$master eq $original} {
      continue
    }
    replace_cell [sta::find_instance [$inst getName]] $master
    lassign [port_cell_state $names $mean $low $high $limit] distance allowed
    if {$allowed && $distance < [lindex $best 0]} {
      set best [list $distance $master]
    }
  }
  replace_cell [sta::find_instance [$inst getName]] [lindex $best 1]
  list $original {*}[lreverse $best]
}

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
