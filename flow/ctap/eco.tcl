source flow/ctap/setup.tcl
source flow/ctap/corners.tcl
source flow/lib/openroad.tcl

set ::clock_tree_built 1
read_stage route

set block [ord::get_db_block]
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# extracted parasitics, maximum RC for the slow corner and minimum for the fast one
define_process_corner -ext_model_index 0 extraction
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rc_rules.$rules.calibre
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

check_antennas -report_file $report_dir/eco_antennas_before.txt
report_misses $report_dir/eco_before.txt
set antennas [ant::antenna_violation_count]
set misses [expr {[clock_group_slack] < 0 || [sta::worst_slack_cmd min] < 0 || \
  [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 || $antennas > 0}]

# repair only what is missed: unchanged cells stay locked, touched nets are routed again; the round runs
# only with ECO_REPAIR set, because its detailed route still stops on moved wires (DRT-1010)
if {$misses && [info exists ::env(ECO_REPAIR)]} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  set_dont_touch [get_cells {lane*_capture_clock_buffer lane*_data_*}]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.02
  repair_timing -hold -hold_margin 0.05 -allow_setup_violations
  unset_dont_touch [get_cells {lane*_capture_clock_buffer lane*_data_*}]

  # the detailed router's long wires can break antenna rules that held at global route
  if {$antennas > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  connect_supplies
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

  foreach corner $corners rules {max min} {
    extract_parasitics -ext_model_file $rc_rules.$rules.calibre
    write_spef $build_dir/eco_$corner.spef
    read_spef -corner $corner $build_dir/eco_$corner.spef
  }
}

check_antennas -report_file $report_dir/eco_antennas_after.txt
report_misses $report_dir/eco_after.txt
report_clock_slack $report_dir/eco_slack.txt
write_stage eco
