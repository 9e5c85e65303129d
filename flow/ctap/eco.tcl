source flow/ctap/setup.tcl
source flow/ctap/corners.tcl
source flow/lib/openroad.tcl
source flow/ctap/antenna_repair.tcl

# the typical corner joins for hold repair: sign-off times hold at tt too, where the clock trees' spread in
# absolute terms lies between the other two corners' and a path can miss that holds at ff
lappend corners typical
set corner_lib(typical) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_rules [dict create slow max fast min typical nom]

# Two sessions: an incremental global route after a whole detailed route in the same session aborted the program
# on DRT-0073 (no access point for a cloned buffer's input), so the second round reads the first one's database.
set session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : "first"}]
set start [dict get {first route second eco_first} $session]
set output [dict get {first eco_first second eco} $session]

set ::clock_tree_built 1
read_stage $start

set block [ord::get_db_block]
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# extracted parasitics, maximum RC for the slow corner and minimum for the fast one, with the kit's cut
# resistances (the platform LEF has none, and the routed database was extracted without them up to 1.0)
source [file join [file dirname [info script]] cut_resistance.tcl]
set_cut_resistances
define_process_corner -ext_model_index 0 extraction
foreach corner $corners {
  extract_parasitics -ext_model_file $rc_rules.[dict get $corner_rules $corner].calibre
  write_spef $build_dir/eco_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_$corner.spef
}

# setup by clock group: the flow constraints leave scan_mode free, so the crossing bounds also see shift
# paths at the functional period, which repair cannot meet and sign-off does not time
proc clock_group_slack {} {
  set worst 0.0
  foreach group {core_clk lane0_clk lane1_clk lane2_clk lane3_clk asynchronous} {
    foreach path [find_timing_paths -path_group $group -group_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}

proc report_misses {file} {
  set stream [open $file w]
  puts $stream [format "setup %.3f ns (clock groups %.3f ns), hold %.3f ns, slew %d, capacitance %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [clock_group_slack] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $stream "antenna violations [ant::antenna_violation_count]"
  close $stream
}

check_antennas -report_file $report_dir/${output}_antennas_before.txt
report_misses $report_dir/${output}_before.txt
set antennas [ant::antenna_violation_count]
set misses [expr {[clock_group_slack] < 0 || [sta::worst_slack_cmd min] < 0 || \
  [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 || $antennas > 0}]

# what each routed net connects, so that a net that gained or lost a pin is routed again
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# one round on the routed database: the edits run between incremental global routes, unchanged cells stay
# locked through legalization, and every net whose cells changed or moved, or whose pins changed, is routed again
proc eco_round {name edits} {
  global block tie_cell report_dir
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set connections [$net getName] [net_pins $net]
    }
  }

  global_route -start_incremental
  uplevel #0 $edits

  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $inst_name] &&
        [dict get $before $inst_name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name] ||
        [dict get $before $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set net_name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $connections $net_name] ||
        [dict get $connections $net_name] ne [net_pins $net])} {
      dict set touched $net_name $net
    }
  }
  dict for {net_name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  puts "ECO $name: [dict size $touched] touched nets with new guides"
  connect_supplies

  # A detailed route of a database read back from disk stops before routing, with DRT-1010 (oblique segments at
  # pins) or DRT-1231 (a pin without access point), on nets the round did not touch, and an incremental route
  # after a whole one in the same session aborted the program on DRT-0073 (no access point for a cloned buffer's
  # input). Every signal wire is therefore removed and the block is routed again on its guides.
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "ECO $name: wires of $removed signal nets removed, routing again"
  detailed_route -output_drc $report_dir/eco_${name}_drc.rpt -verbose 1
}

proc extract_corners {} {
  global corners rc_rules build_dir corner_rules
  foreach corner $corners {
    extract_parasitics -ext_model_file $rc_rules.[dict get $corner_rules $corner].calibre
    write_spef $build_dir/eco_$corner.spef
    read_spef -corner $corner $build_dir/eco_$corner.spef
  }
}

# a round that stops leaves the database half edited, so the stage then keeps the last whole database
proc keep_database {path message} {
  global build_dir report_dir
  puts "ECO round stopped, [file tail $path] is kept: $message"
  set stream [open $report_dir/${::output}_after.txt w]
  puts $stream "round stopped, [file tail $path] kept: $message"
  close $stream
  file copy -force $path $build_dir/$::output.odb
  exit 0
}
set whole $build_dir/$start.odb

# timing, slew and capacitance repair on the extracted parasitics; the matched capture paths stay as they are.
# The first round repairs with 10% of margin; the second sets its own (eco_second.tcl). A slew margin of 25% there,
# with the weakest buffers allowed, touched 485 nets and put wire9963 and wire9964 (clkbufs driving 330 fF) on
# SRAM read nets (build at 95fd33a).
# No wire length limit here: the routed nets already carry the repeaters of the repair before routing, and a net
# that this round splits has no extracted parasitics until the next extraction (EST-0027), so the limit put
# clkbuf_1 cells on long nets in the release run.
# A buffer that this repair puts on a routed net is sized without that net's parasitics (EST-0027): the weakest
# were left on long nets (wire9881, a clkbuf_1 driving 1.5 mm and 23 loads, 6.05 ns of slew at ss in the first
# round on the release database), so repair_design and setup repair may not use them.
set weak_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set eco_slew_margin 10
set repair_edits {
  set_dont_touch [get_nets $::matched_nets]
  set_dont_touch [get_cells $::matched_cells]
  set_dont_use $::weak_buffers
  repair_design -slew_margin $::eco_slew_margin -cap_margin 10
  repair_timing -setup -setup_margin 0.02
  unset_dont_use $::weak_buffers
  repair_timing -hold -hold_margin 0.05 -allow_setup_violations
  unset_dont_touch [get_nets $::matched_nets]
  unset_dont_touch [get_cells $::matched_cells]
  # diodes only: with jumpers the incremental global route stopped with GRT-0232 on the second route
  if {[catch {repair_diodes sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only} message]} {
    puts "ECO repair: antenna repair stopped: $message"
  }
}

proc repair_round {name} {
  global whole build_dir repair_edits
  set code [catch {
    eco_round $name $repair_edits
    extract_corners
  } message]
  if {$code} {
    keep_database $whole $message
  }
  set whole $build_dir/eco_$name.odb
  write_db $whole
}

set eco_antenna_rounds 3
# Rerouted nets can break antenna rules again. Diodes and a detailed route follow in this session, as in the
# route stage.
proc antenna_rounds {name} {
  global report_dir build_dir whole
  set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : $::eco_antenna_rounds}]
  for {set round 1} {$round <= $rounds} {incr round} {
    check_antennas -report_file $report_dir/eco_${name}_antennas_$round.txt
    if {[ant::antenna_violation_count] == 0} {
      break
    }
    if {[catch {
      repair_diodes sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
      detailed_route -output_drc $report_dir/eco_${name}_antennas_${round}_drc.rpt -verbose 1
      connect_supplies
      extract_corners
    } message]} {
      keep_database $whole $message
    }
    set whole $build_dir/eco_${name}_antennas_$round.odb
    write_db $whole
  }
}

proc misses_left {} {
  expr {[clock_group_slack] < 0 || [sta::worst_slack_cmd min] < 0 || [sta::max_slew_violation_count] > 0 ||
    [sta::max_capacitance_violation_count] > 0}
}

set repair [expr {!([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0")}]
source [file join [file dirname [info script]] clock_balance.tcl]
if {$session eq "first"} {
  # the clock balance resizes tree cells, so this round runs even without a miss
  if {$repair} {
    set repair_edits "balance_clock_tree $report_dir/eco_clock_balance.txt\n$repair_edits"
    repair_round repaired
  }
  antenna_rounds repaired
  report_misses $report_dir/eco_first_after.txt
  write_db $build_dir/eco_first.odb
  exit
}

# the second session: the capture trim, clock leaf splits and a second repair round
source [file join [file dirname [info script]] eco_second.tcl]
