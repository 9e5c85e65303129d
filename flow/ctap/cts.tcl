source flow/ctap/setup.tcl
source flow/ctap/corners.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/lib/clock_parity.tcl

read_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set clock_buffer sky130_fd_sc_hd__clkbuf_16
set capture_buffer sky130_fd_sc_hd__clkbuf_16
set data_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_2}
set data_delays {
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__clkdlybuf4s50_1
  sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1
  sky130_fd_sc_hd__dlymetal6s6s_1
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_cell {master name x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# register and macro clock pins below a net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf|sdlclkp)_} [$master getName]]} {
      set next [output_net [$iterm getInst]]
      if {$next ne "NULL"} {
        lappend sinks {*}[clock_sinks $next]
      }
    } elseif {[$master isBlock] || [$iterm getMTerm] eq [$master findMTerm CLK]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# mean clock arrival over pins: late at the slow corner, early at the fast one
proc mean_arrival {iterms side} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sink_pin $iterm] arrival_${side}_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# macros by lane and bank
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {lanes\\?\[(\d+)\\?\]\.lane_unit\.bank(\d)\.} [$inst getName] -> lane bank
    set memory($lane,$bank) $inst
    lappend memories $inst
  }
}

# middle channel between the bank rows, and the vertical channels beside the macro columns: the west region, the
# gaps between columns and the east strip
set channel_bottom [tcl::mathfunc::max {*}[lmap lane {0 1 2 3} {[$memory($lane,0) getBBox] yMax}]]
set channel_top [tcl::mathfunc::min {*}[lmap lane {0 1 2 3} {[$memory($lane,1) getBBox] yMin}]]
set trunk_y [expr {int(($channel_bottom + $channel_top) / 2)}]
set channels {}
set west [$core xMin]
foreach lane {0 1 2 3} {
  set box [$memory($lane,0) getBBox]
  lappend channels [list $west [$box xMin]]
  set west [$box xMax]
}
lappend channels [list $west [$core xMax]]

# the channel nearest a point, by its distance in x
proc channel_of {x} {
  global channels
  set best 0
  set nearest ""
  foreach channel $channels index [lsearch -all $channels *] {
    lassign $channel left right
    set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $index
    }
  }
  return $best
}

set clock_net [[$block findBTerm core_clk] getNet]

# Each lane's root mux takes mux2_8: lane 3's registers are the latest of the shift tree, and the RTL's mux2_4
# took 0.55 ns at ss behind 3.7 mm of feed, against 0.48 ns for mux2_8 (tree stage of r21, placement parasitics).
foreach lane {0 1 2 3} {
  [$block findInst "lanes\\\[$lane\\\].lane_unit.clock_mux.mux"] swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
}

# the root muxes of lanes 1 to 3 move to the south end of the channel west of their column, beside the lane's
# FIFO, which shortens the shift feed from the pin; the lane input buffer then drives the run from the pin
foreach lane {1 2 3} {
  set mux [$block findInst "lanes\\\[$lane\\\].lane_unit.clock_mux.mux"]
  $mux setPlacementStatus PLACED
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {int([tcl::mathop::+ {*}[lindex $channels $lane]] / 2)}]
  $mux setLocation [expr {$origin + ($x - $origin) / $site * $site}] [lindex [$mux getLocation] 1]
  set driver [[net_driver [[$mux findITerm A0] getNet]] getInst]
  if {[string match *__clkbuf_* [[$driver getMaster] getName]]} {
    $driver swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_16]
  }
}

# lane capture: the 20 capture flops on one leaf after the root mux, each data pin through a buffer and a delay
# cell beside its flop
set capture_leaves {}
set matched {}
foreach lane {0 1 2 3} {
  set mux [$block findInst "lanes\\\[$lane\\\].lane_unit.clock_mux.mux"]
  set lane_net [[$mux findITerm X] getNet]
  lassign [centre $mux] mux_x mux_y
  set captures {}
  foreach iterm [$lane_net getITerms] {
    if {[$iterm isInputSignal] && [regexp "^lanes\\\[$lane\\\]\\.lane_unit\\.aligner\\.capture\\\[" \
        [plain_name [[$iterm getInst] getName]]]} {
      lappend captures $iterm
    }
  }
  if {[llength $captures] != 20} {
    error "lane $lane clock reaches [llength $captures] capture flops"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $captures {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set leaf [add_cell $capture_buffer lane${lane}_capture_clock_buffer [expr {$sum_x / 20}] [expr {$sum_y / 20 + 2720}]]
  set leaf_net [odb::dbNet_create $block lane${lane}_capture_clock]
  [$leaf findITerm X] connect $leaf_net
  foreach iterm $captures {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend capture_leaves [list $leaf $lane_net]

  # each data pin through an input buffer and a delay cell beside its capture flop
  foreach iterm $captures {
    set flop [$iterm getInst]
    set data [$flop findITerm D]
    set pin_net [$data getNet]
    set port [lindex [$pin_net getBTerms] 0]
    regexp {\[(\d+)\]} [$port getName] -> bit
    lassign [centre [lindex [$port getBPins] 0]] px py
    lassign [centre $flop] fx fy
    set buffer [add_cell [lindex $data_buffers 0] lane${lane}_data_buffer_$bit $px [expr {[$core yMin] + 2720}]]
    set delay [add_cell [lindex $data_delays 0] lane${lane}_data_delay_$bit $fx [expr {$fy + 2720}]]
    set buffered [odb::dbNet_create $block lane${lane}_data_buffered_$bit]
    set delayed [odb::dbNet_create $block lane${lane}_data_delayed_$bit]
    $data disconnect
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $buffered
    [$delay findITerm A] connect $buffered
    [$delay findITerm X] connect $delayed
    $data connect $delayed
    lappend matched [list $lane $bit $buffer $delay $port $flop]
  }
}

# clock structure
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set trunk_width 1
set rib_buffer sky130_fd_sc_hd__clkbuf_16
set port_buffer sky130_fd_sc_hd__clkbuf_16
set feed_buffer sky130_fd_sc_hd__clkbuf_16
set branch_buffer sky130_fd_sc_hd__clkbuf_8
set branch_buffers {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1
}
set memory_buffer sky130_fd_sc_hd__clkbuf_16
set stage_length [expr {int(1200 * $units)}]
set leaf_size 20
set leaf_span [expr {100 * $units}]
set branch_size 4
set branch_span [expr {300 * $units}]
set gated_size 10
set gated_span [expr {120 * $units}]
set rib_size 10
set rib_span [expr {400 * $units}]
set lane_rib_size 10
set clock_cells 0

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {GATE SCE}} {
      return $iterm
    }
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc located {iterms} {
  lmap iterm $iterms {list $iterm {*}[centre [$iterm getInst]]}
}

proc mean_point {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# groups of at most count items within span in x and in y, split at the median of the longer side
proc bisect {items count span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && $width <= $span && $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [bisect [lrange $sorted $half end] $count $span]]
}

# a new clock cell driving the given input pins on a net of the same name
proc drive_pins {master prefix iterms x y} {
  global block clock_cells
  set name ${prefix}_[incr clock_cells]
  set cell [add_cell $master $name $x $y]
  # a net named like a cell reads in SPEF as that cell's pins
  set net [odb::dbNet_create $block ${name}_net]
  [output_iterm $cell] connect $net
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $cell
}

proc drive_group {master prefix items} {
  drive_pins $master $prefix [lmap item $items {lindex $item 0}] {*}[mean_point $items]
}

# leaf buffers of at most leaf_size registers within a span
proc build_leaves {prefix iterms size span {master ""}} {
  set leaves {}
  foreach group [bisect [located $iterms] $size $span] {
    set cell $master
    if {$cell eq ""} {
      set cell [expr {[llength $group] > 10 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
    }
    lappend leaves [drive_group $cell ${prefix}_leaf $group]
  }
  return $leaves
}

# below one root: the gate level (clock gates, and a branch buffer over a few plain leaves) and the leaves;
# returns the gate level's input pins
set gate_level {}
proc build_domain {prefix sinks} {
  global branch_buffer branch_size branch_span memory_buffer gate_level
  set level {}
  set plain {}
  set leaves {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *__sdlclkp_* [$master getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      set registers [lmap pin [$gated getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set gate_leaves [build_leaves ${prefix}_gated $registers $::gated_size $::gated_span sky130_fd_sc_hd__clkbuf_16]
      foreach leaf $gate_leaves {
        [input_iterm $leaf] connect $gated
      }
      lassign [mean_point [located $registers]] x y
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      foreach leaf $gate_leaves {
        $leaf setLocation [expr {int($x)}] [expr {int($y) + 2720}]
      }
      $iterm disconnect
      lappend level $iterm
      lappend gate_level [list gate $inst $prefix]
    } elseif {[$master isBlock]} {
      set box [$iterm getBBox]
      lappend leaves [drive_pins $memory_buffer ${prefix}_memory [list $iterm] [$box xMin] [$box yMin]]
    } else {
      lappend plain $iterm
    }
  }
  lappend leaves {*}[build_leaves $prefix $plain $::leaf_size $::leaf_span]
  foreach group [bisect [located [lmap leaf $leaves {input_iterm $leaf}]] $branch_size $branch_span] {
    set branch [drive_group $branch_buffer ${prefix}_branch $group]
    lappend level [input_iterm $branch]
    lappend gate_level [list branch $branch $prefix]
  }
  return $level
}

# lane trees: below the root mux, rib buffers beside it, each driving a group of the lane's gates and branches
foreach lane {0 1 2 3} {
  set mux [$block findInst "lanes\\\[$lane\\\].lane_unit.clock_mux.mux"]
  set lane_net [[$mux findITerm X] getNet]
  set sinks {}
  foreach iterm [$lane_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni [lmap entry $capture_leaves {lindex $entry 0}]} {
      lappend sinks $iterm
    }
  }
  set level [build_domain lane${lane}_clock $sinks]
  lassign [centre $mux] x y
  foreach group [bisect [located $level] $lane_rib_size [expr {100000 * $units}]] {
    set rib [drive_group $rib_buffer lane${lane}_clock_rib $group]
    $rib setLocation [expr {int($x)}] [expr {int($y) + 2720}]
    [input_iterm $rib] connect $lane_net
  }
}
# the capture leaf stands at its flops, which for lanes 1 to 3 lie 0.6 mm east of the mux, and a buffer beside
# the mux drives the run so that the mux does not
foreach entry $capture_leaves {
  lassign $entry leaf lane_net
  lassign [centre [[net_driver $lane_net] getInst]] x y
  set feed [drive_pins $capture_buffer [string map {_buffer _feed} [$leaf getName]] [list [$leaf findITerm A]] \
    $x [expr {$y + 2 * 2720}]]
  [$feed findITerm A] connect $lane_net
}

# core sinks: registers, clock gates and memories; the lane muxes' shift inputs are fed apart
set shift_inputs {}
set core_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[regexp {lanes\\?\[(\d+)\\?\]\.lane_unit\.clock_mux\.mux} [[$iterm getInst] getName] -> lane]} {
    $iterm disconnect
    dict set shift_inputs $lane $iterm
  } else {
    lappend core_sinks $iterm
  }
}
set level [build_domain core_clk $core_sinks]

# taps: channels holding at least a twentieth of the core's gate level; the rest joins the nearest of them
set channel_items [dict create]
set level_items [located $level]
foreach item $level_items {
  dict lappend channel_items [channel_of [lindex $item 1]] $item
}
set taps {}
dict for {channel items} $channel_items {
  if {[llength $items] * 20 >= [llength $level_items]} {
    lappend taps $channel
  }
}
set taps [lsort -integer $taps]
set tap_xs [dict create]
foreach channel $taps {
  dict set tap_xs $channel [expr {int([tcl::mathop::+ {*}[lindex $channels $channel]] / 2)}]
}
proc nearest_tap {x} {
  global taps tap_xs
  set best ""
  foreach channel $taps {
    set distance [expr {abs([dict get $tap_xs $channel] - $x)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $channel $distance]
    }
  }
  return [lindex $best 0]
}

# ribs: each tap's gate level, split at the trunk into a north and a south half, on rib buffers at the tap
set halves [dict create]
foreach item $level_items {
  lassign $item iterm x y
  dict lappend halves [list [nearest_tap $x] [expr {$y > $trunk_y ? "north" : "south"}]] $item
}
set tap_loads [dict create]
dict for {key items} $halves {
  lassign $key channel side
  foreach group [bisect $items $rib_size $rib_span] {
    set rib [drive_group $rib_buffer core_clk_rib_${channel}_$side $group]
    $rib setLocation [dict get $tap_xs $channel] [expr {$trunk_y + ($side eq "north" ? 2720 : -2720)}]
    dict lappend tap_loads $channel [input_iterm $rib]
  }
}

# trunk: a buffer at the pin, whose input is all the pin drives, then an even count of inverter stages east to the
# centre of the taps; from there an H of inverter stages, halving the taps at each level, so that every tap sees
# the same count of inverters and the same length of wire
proc tap_centre {channels} {
  global tap_xs
  set xs [lmap channel $channels {dict get $tap_xs $channel}]
  expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}
}
set centre_x [tap_centre $taps]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {[$core xMin] + 5 * $units}]
set port_cell [add_cell $port_buffer core_clk_port_buffer $port_x [$port_box yMin]]
[input_iterm $port_cell] connect $clock_net
set port_net [odb::dbNet_create $block core_clk_trunk_port]
[output_iterm $port_cell] connect $port_net
set shift_cell [add_cell $port_buffer core_clk_shift_buffer $port_x [expr {[$port_box yMin] - 2 * 2720}]]
[input_iterm $shift_cell] connect $clock_net
set shift_net [odb::dbNet_create $block core_clk_shift_port]
[output_iterm $shift_cell] connect $shift_net
# a stage of count inverters side by side, from a net to a new one
proc repeater {master name count x y net} {
  global block
  set output [odb::dbNet_create $block $name]
  for {set index 0} {$index < $count} {incr index} {
    set cell [add_cell $master [expr {$index ? "${name}_inverter_$index" : "${name}_inverter"}] \
      [expr {$x + $index * 6440}] $y]
    [input_iterm $cell] connect $net
    [output_iterm $cell] connect $output
  }
  return $output
}

set stages [expr {2 * max(1, int(round(($centre_x - $port_x) / (2.0 * $stage_length))))}]
set net $port_net
for {set index 0} {$index < $stages} {incr index} {
  set x [expr {$port_x + 20 * $units + $index * ($centre_x - $port_x - 20 * $units) / ($stages - 1)}]
  set net [repeater $trunk_inverter core_clk_trunk_$index $trunk_width $x $trunk_y $net]
}
set centre_net $net

# one inverter at the node for each half, driving the wire to the half's own node
proc build_h {net x channels name} {
  global block trunk_inverter trunk_y tap_xs tap_loads tap_nets
  if {[llength $channels] == 1} {
    foreach iterm [dict get $tap_loads [lindex $channels 0]] {
      $iterm connect $net
    }
    dict set tap_nets [lindex $channels 0] $net
    return
  }
  set half [expr {[llength $channels] / 2}]
  foreach part [list [lrange $channels 0 [expr {$half - 1}]] [lrange $channels $half end]] side {west east} {
    set next [repeater $trunk_inverter ${name}_$side $::trunk_width $x [expr {$trunk_y + 2 * 2720}] $net]
    build_h $next [tap_centre $part] $part ${name}_$side
  }
}
set tap_nets [dict create]
build_h $centre_net $centre_x $taps core_clk_tap
set tap_depths [lsort -unique [lmap channel $taps {regexp -all {_(west|east)} [[dict get $tap_nets $channel] getName]}]]
if {[llength $tap_depths] != 1 || $tap_depths % 2} {
  error "taps at inverter depths $tap_depths from the trunk's centre"
}

# the trunk, taps and ribs run up to a mm: double width and spacing halves their resistance
create_ndr -name clock_trunk \
  -width {li1 0.17 met1 0.14 met2 0.28 met3 0.6 met4 0.6 met5 1.6} \
  -spacing {li1 0.17 met1 0.28 met2 0.28 met3 0.6 met4 0.6 met5 1.6}
proc trunk_rule {} {
  global block
  foreach net [$block getNets] {
    if {[regexp {^(core_clk_(trunk|tap|rib)_|lane\d_(clock_rib|shift_clock)_)} [$net getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
}
trunk_rule

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_mode]

set stream [open $report_dir/cts_taps.txt w]
foreach channel $taps {
  puts $stream [format "tap %d at x %.0f: %d rib buffers, rib input %.3f ns" $channel \
    [expr {[dict get $tap_xs $channel] / double($units)}] [llength [dict get $tap_loads $channel]] \
    [mean_arrival [dict get $tap_loads $channel] max]]
}

# balance per domain: the clock gates' leaves set the target, the plain branches are sized to it, then every leaf
# is sized to it within the pin slew limit, and the branches once more
proc load_pins {inst} {
  lmap iterm [[[output_iterm $inst] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
proc leaf_pins {inst} {
  set pins {}
  foreach iterm [load_pins $inst] {
    lappend pins {*}[load_pins [$iterm getInst]]
  }
  return $pins
}
proc worst_slew {iterms} {
  tcl::mathfunc::max {*}[lmap iterm $iterms {
    set pin [sink_pin $iterm]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
  }]
}
# a swap re-estimates the nets of the cell alone, which reads about 0.3 ns early against a whole estimate of the
# tree, so the candidates are compared by their change against the arrival of that estimate
proc size_to {inst masters pins target estimated {slew_limit ""}} {
  set best ""
  replace_cell [get_cells [$inst getName]] [[$inst getMaster] getName]
  set offset [expr {$estimated - [mean_arrival $pins max]}]
  foreach master $masters {
    replace_cell [get_cells [$inst getName]] $master
    set error [expr {abs([mean_arrival $pins max] + $offset - $target)}]
    if {$slew_limit ne "" && [worst_slew $pins] > $slew_limit} {
      set error [expr {$error + 10.0}]
    }
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $master]
    }
  }
  replace_cell [get_cells [$inst getName]] [lindex $best 1]
  return [lindex $best 1]
}
set leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaf_slew_limit 0.17
set gate_pins [dict create]
foreach entry $gate_level {
  lassign $entry kind inst domain
  if {$kind eq "gate"} {
    dict lappend gate_pins $domain {*}[leaf_pins $inst]
  }
}
set gate_targets [dict map {domain pins} $gate_pins {mean_arrival $pins max}]
foreach round {1 2 3} {
  set branches [lmap entry $gate_level {expr {[lindex $entry 0] eq "branch" ? $entry : [continue]}}]
  estimate_parasitics -placement
  set before [lmap entry $branches {mean_arrival [leaf_pins [lindex $entry 1]] max}]
  set branch_sizes [dict create]
  foreach entry $branches arrival $before {
    lassign $entry kind inst domain
    dict incr branch_sizes [size_to $inst $branch_buffers [leaf_pins $inst] [dict get $gate_targets $domain] $arrival]
  }
  set leaves {}
  foreach entry $gate_level {
    lassign $entry kind inst domain
    foreach iterm [load_pins $inst] {
      if {[regexp {_(leaf|memory)_\d+$} [[$iterm getInst] getName]]} {
        lappend leaves [list [$iterm getInst] $domain]
      }
    }
  }
  estimate_parasitics -placement
  set before [lmap entry $leaves {mean_arrival [load_pins [lindex $entry 0]] max}]
  set leaf_sizes [dict create]
  foreach entry $leaves arrival $before {
    lassign $entry leaf domain
    dict incr leaf_sizes [size_to $leaf $leaf_buffers [load_pins $leaf] [dict get $gate_targets $domain] $arrival $leaf_slew_limit]
  }
  puts $stream "round $round: branch buffers $branch_sizes, leaf buffers $leaf_sizes"
}
estimate_parasitics -placement
puts $stream "gate leaves' mean by domain [dict map {domain value} $gate_targets {format %.3f $value}] ns"

# the point at a distance along a path of straight runs
proc along_path {corners distance} {
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] x0 y0
    lassign [lindex $corners $index] x1 y1
    set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $run || $index == [llength $corners] - 1} {
      set share [expr {$run > 0 ? min(1.0, $distance / double($run)) : 0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $run}]
  }
}

# shift feeds: each lane mux's core input on an even line of its own from the port driver or the trunk's centre,
# whichever brings the lane nearest the core mean in shift mode. A stage is one to three cells side by side, and the
# first buffer is one cell or as many as the stages: on the tree stage of r21, lane 3's single first clkbuf_16 took
# 0.63 ns to the next stage, and two put the lane 0.1 ns earlier.
proc shift_feed {lane iterm net width inverters first} {
  global block units stage_length trunk_inverter
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  foreach inst [$block getInsts] {
    if {[regexp "^lane${lane}_shift_clock_" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach old [$block getNets] {
    if {[regexp "^lane${lane}_shift_clock_" [$old getName]]} {
      odb::dbNet_destroy $old
    }
  }
  lassign [centre [[net_driver $net] getInst]] tx ty
  set ty [expr {$ty - 2 * 2720}]
  lassign [centre [$iterm getInst]] mx my
  set my [expr {$my + 2 * 2720}]
  set cx [expr {int([tcl::mathop::+ {*}[lindex $::channels $lane]] / 2)}]
  set corners [list [list $tx $ty] [list $cx $ty] [list $cx $my] [list $mx $my]]
  set distance [expr {abs($cx - $tx) + abs($ty - $my) + abs($mx - $cx)}]
  for {set index 0} {$index <= $inverters} {incr index} {
    set master [expr {$index == 0 ? $::feed_buffer : $trunk_inverter}]
    set net [repeater $master lane${lane}_shift_clock_$index [expr {$index == 0 ? $first : $width}] \
      {*}[along_path $corners [expr {double($index) / ($inverters + 1) * $distance}]] $net]
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  $iterm connect $net
  estimate_parasitics -placement
}

# each lane fed from the point that brings it nearest the core in shift mode. The feeds share the port driver, so
# a lane chosen before the others were fed came out later once they were (lane 3 of r21: +0.303 ns when chosen,
# +0.39 ns at the end of the stage); a second pass chooses each lane again with the others in place.
proc choose_feeds {} {
  global shift_net centre_net shift_inputs clock_net stream
  set core_mean [mean_arrival [clock_sinks $clock_net] max]
  foreach pass {1 2} {
    set errors {}
    dict for {lane iterm} $shift_inputs {
      set lane_pins [clock_sinks [[[$iterm getInst] findITerm X] getNet]]
      set best ""
      foreach net [list $shift_net $centre_net] {
        foreach {width first} {1 1 2 1 2 2 3 1 3 3} {
          foreach inverters {2 4} {
            shift_feed $lane $iterm $net $width $inverters $first
            set error [expr {[mean_arrival $lane_pins max] - $core_mean}]
            if {$best eq "" || abs($error) < abs([lindex $best 1])} {
              set best [list $net $error $width $inverters $first]
            }
          }
        }
      }
      lassign $best net error width inverters first
      shift_feed $lane $iterm $net $width $inverters $first
      lappend errors $error
      puts $stream [format "pass %d, lane %d: shift feed from %s, %d stages of %d inverters after %d buffers, lane mean %+.3f ns from the core mean" \
        $pass $lane [$net getName] $inverters $width $first $error]
    }
  }
  return [list $core_mean [expr {max(0.0, [tcl::mathfunc::max {*}$errors]) - min(0.0, [tcl::mathfunc::min {*}$errors])}]]
}
set_case_analysis 1 [get_ports scan_mode]
choose_feeds
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# a clock pin behind an odd count of inversions would take the falling edge
check_clock_parity $block

# clock pins whose edge is still slow (far from their leaf buffer, or a memory's heavy pin) get a clock buffer
# beside them; 0.17 ns at the slow corner keeps them near 0.1 ns at tt once routed
set clock_slew_limit 0.17
set slow_groups [dict create]
set slow_nets [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  if {[string match "lane*_capture_clock*" [get_full_name $net]]} {
    continue
  }
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $clock_slew_limit} {
    dict set slow_nets [get_full_name $net] $net
    dict lappend slow_groups [get_full_name $net] $pin
  }
}
set slew_buffers 0
dict for {net pins} $slow_groups {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [centre [sta::sta_to_db_pin $pin]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $pins]
  set driver [[net_driver [sta::sta_to_db_net [dict get $slow_nets $net]]] getInst]
  if {![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
    insert_buffer -buffer_cell $clock_buffer -net [dict get $slow_nets $net] -load_pins $pins \
      -location [list [expr {$x / $count / double($units)}] [expr {$y / $count / double($units)}]] \
      -buffer_name clock_slew_buffer -net_name clock_slew
    continue
  }
  # on the level above the leaf buffer, at the pins' middle, so that the pins keep their depth
  set buffer [add_cell $clock_buffer clock_slew_buffer_$slew_buffers [expr {$x / $count}] [expr {$y / $count}]]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  set output [odb::dbNet_create $block clock_slew_$slew_buffers]
  incr slew_buffers
  [$buffer findITerm X] connect $output
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $output
  }
}
puts $stream "slow clock pins: [tcl::mathop::+ 0 {*}[lmap pins [dict values $slow_groups] {llength $pins}]] on [dict size $slow_groups] nets"
estimate_parasitics -placement

# the capture flops hang right after the root mux and would lead the rest of their lane by over a nanosecond,
# in shift mode too: the same delay cells go ahead of the capture leaf and of every data bit of the lane, as
# many as bring the leaf to its lane's mean, so that clock and data still match at every corner
set capture_delay sky130_fd_sc_hd__clkdlybuf4s18_1
foreach entry $capture_leaves {
  lassign $entry leaf lane_net
  regexp {^lane(\d+)_} [$leaf getName] -> lane
  set others {}
  set captures {}
  foreach iterm [clock_sinks $lane_net] {
    if {[regexp {\.aligner\.capture\[} [plain_name [[$iterm getInst] getName]]]} {
      lappend captures $iterm
    } else {
      lappend others $iterm
    }
  }
  set cells 0
  set step 0.5
  while {$cells < 8 && [mean_arrival $others max] - [mean_arrival $captures max] > $step / 2} {
    set before [mean_arrival $captures max]
    lassign [centre $leaf] x y
    insert_buffer -buffer_cell $capture_delay -net [get_nets [[[$leaf findITerm A] getNet] getName]] \
      -load_pins [get_pins [$leaf getName]/A] -location [list [expr {$x / double($units)}] [expr {$y / double($units) - 2.72}]] \
      -buffer_name lane${lane}_capture_clock_delay -net_name lane${lane}_capture_clock_delayed
    estimate_parasitics -placement
    set step [expr {[mean_arrival $captures max] - $before}]
    incr cells
  }
  puts $stream [format "lane %d: %d delay cells ahead of the capture leaf, which leads the lane's mean by %.3f ns" \
    $lane $cells [expr {[mean_arrival $others max] - [mean_arrival $captures max]}]]
  foreach item $matched {
    lassign $item item_lane bit buffer delay
    if {$item_lane != $lane} {
      continue
    }
    lassign [centre $delay] x y
    for {set index 0} {$index < $cells} {incr index} {
      insert_buffer -buffer_cell $capture_delay -net [get_nets [[[$delay findITerm A] getNet] getName]] \
        -load_pins [get_pins [$delay getName]/A] -location [list [expr {$x / double($units)}] [expr {$y / double($units) - 2.72}]] \
        -buffer_name lane${lane}_data_chain_$bit -net_name lane${lane}_data_chained_$bit
    }
  }
}
estimate_parasitics -placement

# data delay of each lane bit matched to its capture clock at the slow corner
foreach entry $matched {
  lassign $entry lane bit buffer delay port flop
  set clock_pin [get_pins "[$flop getName]/CLK"]
  set clock_port [sta::find_pin lane${lane}_clk]
  set target [expr {[get_property $clock_pin arrival_max_rise] - [get_property $clock_port arrival_max_rise]}]
  set data_pin [get_pins "[$flop getName]/D"]
  set port_pin [sta::find_pin [$port getName]]
  set best ""
  foreach first $data_buffers {
    replace_cell [get_cells [$buffer getName]] $first
    foreach second $data_delays {
      replace_cell [get_cells [$delay getName]] $second
      set data [expr {max([get_property $data_pin arrival_max_rise] - [get_property $port_pin arrival_max_rise], \
        [get_property $data_pin arrival_max_fall] - [get_property $port_pin arrival_max_fall])}]
      set error [expr {abs($data - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $first $second $data]
      }
    }
  }
  replace_cell [get_cells [$buffer getName]] [lindex $best 1]
  replace_cell [get_cells [$delay getName]] [lindex $best 2]
  puts $stream [format "lane %d bit %2d clock %.3f ns data %.3f ns through %s %s" $lane $bit $target \
    [lindex $best 3] [lindex $best 1] [lindex $best 2]]
}
close $stream
unset_case_analysis [get_ports scan_mode]

# repair must leave the matched capture paths as they are
set_dont_touch [get_nets $matched_nets]
set_dont_touch [get_cells $matched_cells]

# timing repair at both corners, port budgets now counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_wire_length $repair_max_wire_length
repair_timing -setup -setup_margin 0.05
# scan shift paths are timed here at the functional period, so their setup may not stop hold repair
repair_timing -hold -hold_margin 0.1 -allow_setup_violations

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# dont_touch cells are skipped by global_connect, and antenna repair stops on a dont_touch net (ODB-0373)
unset_dont_touch [get_cells $matched_cells]
unset_dont_touch [get_nets $matched_nets]
connect_supplies

estimate_parasitics -placement
report_clock_slack $report_dir/cts_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.txt
report_worst_slack -min -digits 3 > $report_dir/cts_hold_slack.txt
report_design_area > $report_dir/cts_area.txt
report_utilization $report_dir/cts_utilization.txt

write_stage cts
