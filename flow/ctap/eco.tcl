source flow/ctap/setup.tcl
source flow/ctap/corners.tcl
source flow/lib/openroad.tcl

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

# extracted parasitics, maximum RC for the slow corner and minimum for the fast one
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
# A margin of 25% in the second round touched 485 nets, and the antenna rounds after it left more slew and
# capacitance misses than a margin of 10% (183 nets).
# No wire length limit here: the routed nets already carry the repeaters of the repair before routing, and a net
# that this round splits has no extracted parasitics until the next extraction (EST-0027), so the limit put
# clkbuf_1 cells on long nets in the release run.
set repair_edits {
  set_dont_touch [get_nets $::matched_nets]
  set_dont_touch [get_cells $::matched_cells]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.02
  repair_timing -hold -hold_margin 0.05 -allow_setup_violations
  unset_dont_touch [get_nets $::matched_nets]
  unset_dont_touch [get_cells $::matched_cells]
  # diodes only: with jumpers the incremental global route stopped with GRT-0232 on the second route
  if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only} message]} {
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

# Rerouted nets can break antenna rules again. Diodes and a detailed route follow in this session, as in the
# route stage.
proc antenna_rounds {name} {
  global report_dir build_dir whole
  set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
  for {set round 1} {$round <= $rounds} {incr round} {
    check_antennas -report_file $report_dir/eco_${name}_antennas_$round.txt
    if {[ant::antenna_violation_count] == 0} {
      break
    }
    if {[catch {
      repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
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
if {$session eq "first"} {
  if {$misses && $repair} {
    repair_round repaired
  }
  antenna_rounds repaired
  report_misses $report_dir/eco_first_after.txt
  write_db $build_dir/eco_first.odb
  exit
}

# capture flops of each lane and their bits
proc capture_flops {} {
  global block
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^lanes\\?\[(\d)\\?\]\.lane_unit\.aligner\.capture\\?\[(\d+)\\?\]} [$inst getName] -> lane bit]} {
      dict lappend flops $lane [list $bit $inst]
    }
  }
  return $flops
}

# data delay less clock insertion at each capture flop, from the lane's pins, late (slow corner) and early (fast)
proc capture_differences {lane flops} {
  set clock_port [sta::find_pin lane${lane}_clk]
  set differences {}
  foreach side {max min} {
    foreach entry $flops {
      lassign $entry bit inst
      set port [sta::find_pin "lane${lane}_data\[$bit\]"]
      set data_pin [get_pins "[$inst getName]/D"]
      set clock_pin [get_pins "[$inst getName]/CLK"]
      set data [expr {max([get_property $data_pin arrival_${side}_rise] - [get_property $port arrival_${side}_rise],
        [get_property $data_pin arrival_${side}_fall] - [get_property $port arrival_${side}_fall])}]
      set clock [expr {[get_property $clock_pin arrival_${side}_rise] - [get_property $clock_port arrival_${side}_rise]}]
      lappend differences [expr {$data - $clock}]
    }
  }
  return $differences
}

proc worst_magnitude {values} {
  tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]
}

# The capture delays were matched on estimated parasitics after the tree, and routed lane 0 clock paths came out
# about 0.4 ns slower than their data. A lane whose data lead by more than the trim limit gets one more delay
# cell on each bit, of the type that centres the lane best at both corners.
set capture_trim_limit 0.4
set capture_trims {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__dlygate4sd2_1
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd3_1
}
proc capture_lanes_to_trim {} {
  global capture_trim_limit
  set_case_analysis 0 [get_ports scan_mode]
  set lanes {}
  dict for {lane flops} [capture_flops] {
    set differences [capture_differences $lane $flops]
    if {[tcl::mathfunc::min {*}$differences] < -$capture_trim_limit} {
      lappend lanes $lane
    }
  }
  unset_case_analysis [get_ports scan_mode]
  return $lanes
}

proc trim_captures {lanes} {
  global capture_trims report_dir
  set stream [open $report_dir/eco_capture_trims.txt w]
  set_case_analysis 0 [get_ports scan_mode]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {lane flops} [capture_flops] {
    if {$lane ni $lanes} {
      continue
    }
    set before [capture_differences $lane $flops]
    set trims {}
    foreach entry $flops {
      lassign $entry bit inst
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {[$box yMin] / double($units) + 2.72}]
      insert_buffer -buffer_cell [lindex $capture_trims 0] -load_pins [get_pins "[$inst getName]/D"] -location [list $x $y] \
        -buffer_name lane${lane}_data_trim_$bit -net_name lane${lane}_data_trimmed_$bit
      lappend trims [[[$inst findITerm D] getNet] getName]
    }
    set cells [lmap net $trims {
      set driver ""
      foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      set driver
    }]
    set best ""
    foreach master $capture_trims {
      foreach cell $cells {
        replace_cell [get_cells $cell] $master
      }
      set score [worst_magnitude [capture_differences $lane $flops]]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $master]
      }
    }
    foreach cell $cells {
      replace_cell [get_cells $cell] [lindex $best 1]
    }
    puts $stream [format "lane %d: worst difference %.3f ns before, %.3f ns with %s on each of %d bits" $lane \
      [worst_magnitude $before] [lindex $best 0] [lindex $best 1] [llength $cells]]
  }
  unset_case_analysis [get_ports scan_mode]
  close $stream
}

# clock pins whose slew at the typical corner comes near sign-off's 150 ps, with their drivers
set clock_slew_limit 0.135
proc slow_clock_pins {} {
  global clock_slew_limit
  set scenes [sta::find_scenes typical]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
      }
    }
    if {$slew > $clock_slew_limit} {
      lappend pins [list [get_full_name $pin] $slew]
    }
  }
  return $pins
}

# The slow-pin buffers of the tree were placed on estimated parasitics, where the worst pin read 110 ps, and a
# few routed leaves span several hundred um. The far slow pins of each leaf, in groups within the split radius,
# get a buffer of their own at the group's centre. Beside the leaf's driver instead, the new buffer drove the
# long branch alone and its far pin read 421 ps at tt.
set clock_split_buffer sky130_fd_sc_hd__clkbuf_8
set clock_split_radius 100.0
proc inst_centre {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc split_slow_clocks {pins} {
  global clock_split_buffer clock_split_radius report_dir
  set stream [open $report_dir/eco_clock_splits.txt w]
  # pins near their driver are left, since they are slow only through the long branches of their net
  set far {}
  set nets [dict create]
  foreach entry $pins {
    lassign $entry name slew
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    lassign [inst_centre [sta::sta_to_db_inst $driver]] dx dy
    lassign [inst_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
    set entry [list $name $slew [get_full_name $net] $x $y $dx $dy]
    if {abs($dx - $x) + abs($dy - $y) > $clock_split_radius} {
      lappend far $entry
    }
    dict lappend nets [get_full_name $net] $entry
  }
  set chosen $far
  dict for {net entries} $nets {
    if {[llength [lsearch -all -exact -index 2 $far $net]] == 0} {
      lappend chosen {*}$entries
    }
  }

  set groups [dict create]
  foreach entry $chosen {
    lassign $entry name slew net x y dx dy
    set placed 0
    if {[dict exists $groups $net]} {
      set clusters [dict get $groups $net]
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] cx cy members
        if {abs($cx - $x) + abs($cy - $y) <= $clock_split_radius} {
          lappend members [list $name $x $y $slew $dx $dy]
          set count [llength $members]
          set cx [expr {($cx * ($count - 1) + $x) / $count}]
          set cy [expr {($cy * ($count - 1) + $y) / $count}]
          lset clusters $index [list $cx $cy $members]
          set placed 1
          break
        }
      }
    } else {
      set clusters {}
    }
    if {!$placed} {
      lappend clusters [list $x $y [list [list $name $x $y $slew $dx $dy]]]
    }
    dict set groups $net $clusters
  }
  set index 0
  dict for {net clusters} $groups {
    foreach cluster $clusters {
      lassign $cluster cx cy members
      insert_buffer -buffer_cell $clock_split_buffer -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
        -location [list $cx $cy] -buffer_name clock_split_$index -net_name clock_split_$index
      puts $stream [format "%s: %d pins at (%.1f, %.1f) um behind clock_split_%d, worst %.3f ns" $net \
        [llength $members] $cx $cy $index [tcl::mathfunc::max {*}[lmap member $members {lindex $member 3}]]]
      incr index
    }
  }
  close $stream
}

# The first round routes the whole block again, which changes every long net's load, and its antenna rounds add
# diodes, so a second round repairs on the extraction of that route.
set trim_lanes [capture_lanes_to_trim]
set slow_clocks [slow_clock_pins]
if {$repair && ([misses_left] || [llength $trim_lanes] > 0 || [llength $slow_clocks] > 0)} {
  set repair_edits "trim_captures \$::trim_lanes\nsplit_slow_clocks \$::slow_clocks\n$repair_edits"
  repair_round settled
  antenna_rounds settled
}

check_antennas -report_file $report_dir/eco_antennas_after.txt
report_misses $report_dir/eco_after.txt
report_clock_slack $report_dir/eco_slack.txt
write_stage eco
