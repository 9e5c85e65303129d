source flow/ctap/setup.tcl
source flow/lib/openroad.tcl

source flow/lib/scan.tcl

read_stage global_place

# lane-domain registers that global placement pulled far towards the core logic (status, settings and reset
# synchronizers, counters) join their lane's cluster: one far sink moves a lane tree's root and lengthens every
# branch; the capture flops stay at their pins
set block [ord::get_db_block]
set far_limit [expr {round($lane_cluster_radius * [$block getDbUnitsPerMicron])}]
set stream [open $report_dir/place_lane_moves.txt w]
foreach lane {0 1 2 3} {
  set members {}
  foreach flop [flops_of $block {^sky130_fd_sc_hd__sdf}] {
    if {[clock_root [$flop findITerm CLK]] eq "lanes\[$lane\].lane_unit.clock_mux.mux" &&
        ![regexp {\.aligner\.capture\[} [plain_name [$flop getName]]]} {
      lappend members $flop
    }
  }
  set xs [lsort -integer [lmap flop $members {lindex [inst_centre $flop] 0}]]
  set ys [lsort -integer [lmap flop $members {lindex [inst_centre $flop] 1}]]
  set median [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
  # the member nearest the median stands in a legal spot, and the movers go beside it
  set anchor ""
  foreach flop $members {
    lassign [inst_centre $flop] x y
    set distance [expr {abs($x - [lindex $median 0]) + abs($y - [lindex $median 1])}]
    if {$anchor eq "" || $distance < $nearest} {
      set anchor $flop
      set nearest $distance
    }
  }
  lassign [[$anchor getBBox] xMin] ax
  set ay [[$anchor getBBox] yMin]
  set moved 0
  foreach flop $members {
    lassign [inst_centre $flop] x y
    if {abs($x - [lindex $median 0]) + abs($y - [lindex $median 1]) > $far_limit} {
      set nx [expr {$ax + ($moved % 8 - 4) * 12000}]
      set ny [expr {$ay + ($moved / 8 + 1) * 2720}]
      puts $stream [format "lane %d %-60s from %8.1f %7.1f to %8.1f %7.1f" $lane [plain_name [$flop getName]] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$nx / 1000.0}] [expr {$ny / 1000.0}]]
      $flop setLocation $nx $ny
      incr moved
    }
  }
  puts $stream "lane $lane: [llength $members] registers, median [lmap v $median {expr {$v / 1000.0}}] um, $moved moved"
}
close $stream

# one tie cell beside each constant input
repair_tie_fanout -separation $tie_separation $tie_cell/LO
repair_tie_fanout -separation $tie_separation $tie_cell/HI

# every digital port meets a buffer; the lane data bits get theirs in the clock tree stage, matched to their
# capture clock
set lane_data_nets [get_nets [lmap port [get_ports lane*_data*] {get_full_name $port}]]
set_dont_touch $lane_data_nets
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
unset_dont_touch $lane_data_nets

# the lane clock pins drive their root muxes, so each gets a clock buffer beside its mux
foreach lane {0 1 2 3} {
  set mux_pins [get_pins -of_objects [get_nets lane${lane}_clk] -filter "direction == input"]
  lassign [inst_centre [[sta::sta_to_db_pin [lindex $mux_pins 0]] getInst]] x y
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $port_clock_buffer -net [get_nets lane${lane}_clk] -load_pins $mux_pins \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units) + 2.72}]] \
    -buffer_name lane${lane}_clock_port_buffer -net_name lane${lane}_clock_port
}

# Each memory output drives one buffer beside its pin. The view allows 27.56 fF there, which the extracted read
# nets broke at tt and ff, and repair's chains from the pin against that limit were slow.
set units [$block getDbUnitsPerMicron]
set memory_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $memory_master} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getITerms]] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set offset [expr {abs($y - [$box yMax]) < abs($y - [$box yMin]) ? $memory_buffer_offset : -$memory_buffer_offset}]
    set sta_net [get_nets [$net getName]]
    insert_buffer -buffer_cell $memory_output_buffer -net $sta_net \
      -load_pins [get_pins -of_objects $sta_net -filter "direction == input"] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units) + $offset}]] \
      -buffer_name memory_output_buffer_$memory_buffers -net_name memory_output_$memory_buffers
    incr memory_buffers
  }
}
puts "memory output buffers: $memory_buffers"

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_max_wire_length

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_slack $report_dir/place_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/place_hold.txt
report_design_area > $report_dir/place_area.txt
report_utilization $report_dir/place_utilization.txt

write_stage place
save_layout_image $build_dir/place.png
