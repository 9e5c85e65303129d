source flow/ctap/setup.tcl
source flow/ctap/corners.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl

read_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set clock_buffer sky130_fd_sc_hd__clkbuf_16
# no clkbuf_4 and leaves of 20 registers within 60 um: weaker leaves left clock pins at 0.5 ns of slew at tt
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_stage_length 900.0
set clock_cluster_size 20
set clock_cluster_diameter 60
set capture_buffer sky130_fd_sc_hd__clkbuf_8
set data_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_2}
set data_delays {
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__clkdlybuf4s50_1
  sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1
  sky130_fd_sc_hd__dlymetal6s6s_1
}
set tap_tolerance 0.14
set pad_delay 0.21
set port_tolerance 0.15
# about 0.2 ns at the slow corner with a few registers, which brings an early group near the mean
set port_buffer sky130_fd_sc_hd__clkbuf_8
# core registers earlier than the latest by more than this get one such buffer
set skew_target 0.6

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

# a chain of clock buffers through the given points, from a net; returns the last buffer
proc clock_chain {name input points} {
  global block clock_buffer
  set index 0
  foreach point $points {
    set buffer [add_cell $clock_buffer ${name}_buffer_$index {*}$point]
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_$index]
    [$buffer findITerm X] connect $input
    incr index
  }
  return $buffer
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
    if {[regexp {__(clkbuf|buf|sdlclkp)_} [$master getName]]} {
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

# trunk line in the middle channel, columns from the macros, west region up to lane 0
set channel_bottom [tcl::mathfunc::max {*}[lmap lane {0 1 2 3} {[$memory($lane,0) getBBox] yMax}]]
set channel_top [tcl::mathfunc::min {*}[lmap lane {0 1 2 3} {[$memory($lane,1) getBBox] yMin}]]
set trunk_y [expr {($channel_bottom + $channel_top) / 2}]
set region_edges [list [$core xMin]]
foreach lane {0 1 2 3} {
  lappend region_edges [[$memory($lane,0) getBBox] xMin]
}
lappend region_edges [$core xMax]
set regions {west lane0 lane1 lane2 lane3}
proc region_of {x} {
  global regions region_edges
  for {set index 1} {$index < [llength $region_edges] - 1} {incr index} {
    if {$x < [lindex $region_edges $index]} {
      return [lindex $regions [expr {$index - 1}]]
    }
  }
  return [lindex $regions end]
}

# memory clock pins leave the tree for now and join a register leaf once it is built
set clock_net [[$block findBTerm core_clk] getNet]
set memory_clocks {}
foreach inst $memories {
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    lappend memory_clocks $iterm
  }
}

# lane clocks: the 20 capture flops on one leaf after the root mux; the rest of the lane domain is built by the
# tree builder from the mux net itself, whose root buffer is the branch, and the leaf joins the mux net after
set branch_nets {}
set capture_leaves {}
set matched {}
foreach lane {0 1 2 3} {
  set mux [$block findInst "lanes\\\[$lane\\\].lane_unit.clock_mux.mux"]
  set lane_net [[$mux findITerm X] getNet]
  lassign [centre $mux] mux_x mux_y
  set captures {}
  set others {}
  foreach iterm [$lane_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp "^lanes\\\[$lane\\\]\\.lane_unit\\.aligner\\.capture\\\[" [plain_name [[$iterm getInst] getName]]]} {
      lappend captures $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $captures] != 20} {
    error "lane $lane clock reaches [llength $captures] capture flops"
  }
  set leaf [add_cell $capture_buffer lane${lane}_capture_clock_buffer $mux_x [expr {$mux_y + 2720}]]
  set leaf_net [odb::dbNet_create $block lane${lane}_capture_clock]
  [$leaf findITerm X] connect $leaf_net
  foreach iterm $captures {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend capture_leaves [list $leaf $lane_net]
  lappend branch_nets $lane_net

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

# core clock: a trunk along the middle channel from the west pin to the middle of the east lane, with a
# repeater every stage length; each region's tap buffer hangs on the trunk beside the region's middle, so that
# no wire runs back west, and the tree builder's root buffer on the tap net, among the region's registers,
# starts the region's tree
set region_x [dict create]
for {set index 0} {$index < [llength $regions]} {incr index} {
  dict set region_x [lindex $regions $index] \
    [expr {([lindex $region_edges $index] + [lindex $region_edges [expr {$index + 1}]]) / 2}]
}
set spine_start [expr {[$core xMin] + 5 * $units}]
set spine_end [dict get $region_x [lindex $regions end]]
set spine_stages [expr {int(ceil(($spine_end - $spine_start) / ($clock_stage_length * $units)))}]
set spine_points {}
for {set index 0} {$index < $spine_stages} {incr index} {
  lappend spine_points [list [expr {int($spine_start + $index * ($spine_end - $spine_start) / $spine_stages)}] \
    [expr {int($trunk_y)}]]
}
set sinks [lmap iterm [$clock_net getITerms] {set iterm}]
set spine [clock_chain core_clk_spine $clock_net $spine_points]

set taps [dict create]
set trunk_location [dict create]
set trunk_buffers [dict create]
foreach region $regions {
  set x [dict get $region_x $region]
  set stage 0
  for {set index 0} {$index < $spine_stages} {incr index} {
    if {[lindex $spine_points $index 0] <= $x} {
      set stage $index
    }
  }
  set point [list [expr {int($x)}] [expr {int($trunk_y) + 2720}]]
  set tap [clock_chain core_clk_trunk_$region [$block findNet core_clk_spine_$stage] [list $point]]
  dict set trunk_buffers $tap $point
  dict set trunk_location $region $point
  dict set taps $region $tap
  set tap_net($region) [output_net $tap]
}
foreach point $spine_points index [lsearch -all $spine_points *] {
  dict set trunk_buffers [$block findInst core_clk_spine_buffer_$index] $point
}

# sinks to the tap of their region; the lane muxes join their column's tap after the tree is built
set shift_clocks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[regexp {lanes\\?\[(\d+)\\?\]\.lane_unit\.clock_mux\.mux} [$inst getName] -> lane]} {
    lappend shift_clocks [list $iterm lane$lane]
    continue
  }
  $iterm connect $tap_net([region_of [lindex [centre $inst] 0]])
}

# clock tree below each tap, each lane branch and each clock gate
set tree_nets [lmap region $regions {set tap_net($region)}]
lappend tree_nets {*}$branch_nets

# clock gates leave the trees for now, so that the builder sees registers only
set gates {}
set gated_nets {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__sdlclkp_} [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      set gated [output_net [$iterm getInst]]
      lappend gates [list $iterm $net $gated]
      lappend gated_nets $gated
    }
  }
}
lappend tree_nets {*}$gated_nets

clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] -root_buf $clock_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none -dont_use_dummy_load
foreach entry $shift_clocks {
  lassign $entry iterm region
  $iterm connect $tap_net($region)
}
foreach entry $capture_leaves {
  lassign $entry leaf lane_net
  [$leaf findITerm A] connect $lane_net
}

# the builder moves the driver of each net it is given towards that net's registers; the trunk and tap buffers
# go back to the trunk line
dict for {buffer point} $trunk_buffers {
  $buffer setLocation {*}$point
}

# the spine and trunk wires run up to 2 mm: double width and spacing on met2 to met4 halves their resistance
create_ndr -name clock_trunk \
  -width {li1 0.17 met1 0.14 met2 0.28 met3 0.6 met4 0.6 met5 1.6} \
  -spacing {li1 0.17 met1 0.28 met2 0.28 met3 0.6 met4 0.6 met5 1.6}
foreach net [$block getNets] {
  if {[regexp {^core_clk_(spine|trunk_\w+)_\d+$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# height of each net of a built tree above the registers: 0 for a leaf net
proc tree_heights {root} {
  set parents [dict create]
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {__clkbuf_} [$master getName]]} {
        set next [output_net [$iterm getInst]]
        dict set parents $next $net
        lappend pending $next
      } elseif {[$iterm getMTerm] eq [$master findMTerm CLK]} {
        set registers 1
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  set heights [dict create]
  foreach net $leaves {
    set height 0
    while {1} {
      if {![dict exists $heights $net] || [dict get $heights $net] < $height} {
        dict set heights $net $height
      }
      if {![dict exists $parents $net]} {
        break
      }
      set net [dict get $parents $net]
      incr height
    }
  }
  return $heights
}

proc nearest_net {nets iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach net $nets {
    lassign [centre [[net_driver $net] getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  return $nearest
}

# a gate costs about one buffer, so it hangs one level above the leaves plus the depth of its own tree;
# memories hang on a leaf
foreach entry $gates {
  lassign $entry iterm root gated
  set level [expr {[tcl::mathfunc::max {*}[dict values [tree_heights $gated]]] + 1}]
  set heights [tree_heights $root]
  # a core tap's trunk wire takes the gates whose own tree is as deep as the region's, but a lane mux output
  # never takes a gate: a lane has 32 of them
  set top [tcl::mathfunc::max {*}[dict values $heights]]
  if {[lsearch -exact $branch_nets $root] >= 0} {
    incr top -1
  }
  set level [expr {max(0, min($level, $top))}]
  $iterm connect [nearest_net [dict keys [dict filter $heights value $level]] $iterm]
}
set leaves {}
foreach region $regions {
  lappend leaves {*}[dict keys [dict filter [tree_heights $tap_net($region)] value 0]]
}
# each memory clock pin gets a leaf buffer of its own beside the macro, on the level above the nearest leaf, so
# that the wire across to the pin loads no register leaf
set index 0
foreach iterm $memory_clocks {
  set parent [[[[net_driver [nearest_net $leaves $iterm]] getInst] findITerm A] getNet]
  set box [$iterm getBBox]
  set buffer [add_cell $clock_buffer memory_clock_buffer_$index [$box xMin] [$box yMin]]
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block memory_clock_$index]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  incr index
}

# sinks of each region as the tree left them
foreach region $regions {
  set region_pins($region) [clock_sinks $tap_net($region)]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# taps with a lighter tree wait behind extra trunk buffers until every region's mean meets the latest
set_case_analysis 0 [get_ports scan_mode]
set padding 0
set target ""
for {set round 0} {$round < 3} {incr round} {
  set means [dict create]
  foreach region $regions {
    dict set means $region [mean_arrival $region_pins($region) max]
  }
  puts "tap means, round $round: $means"
  # the latest region of the first round sets the target, so that padding never chases its own overshoot
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set inserted 0
  dict for {region mean} $means {
    set count [expr {int(($target - $mean) / $pad_delay + 0.5)}]
    if {$target - $mean <= $tap_tolerance || $count <= 0} {
      continue
    }
    set tap [dict get $taps $region]
    lassign [centre $tap] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $clock_buffer -net [get_nets [[[$tap findITerm A] getNet] getName]] \
        -load_pins [get_pins [$tap getName]/A] -location [list [expr {$x / double($units)}] [expr {$y / double($units) + 2.72}]] \
        -buffer_name core_clk_${region}_pad_buffer -net_name core_clk_${region}_pad
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
  incr padding $inserted
  estimate_parasitics -placement
}

# shift mode: each lane mux takes core_clk through a chain of its own, so that the wire to the mux loads no core
# net; the chain starts beside the driver of the point on the core path (the tap net, the padding nets before
# it, the trunk) at which the lane registers land nearest the core mean, with a repeater every stage length
proc shift_chain {lane iterm net} {
  global block units clock_stage_length
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  foreach inst [$block getInsts] {
    if {[regexp "^lane${lane}_shift_clock_buffer_\\d+\$" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach old [$block getNets] {
    if {[regexp "^lane${lane}_shift_clock_\\d+\$" [$old getName]]} {
      odb::dbNet_destroy $old
    }
  }
  lassign [centre [[net_driver $net] getInst]] tx ty
  set ty [expr {$ty + 3 * 2720}]
  lassign [centre [$iterm getInst]] mx my
  set run [expr {abs($mx - $tx)}]
  set distance [expr {$run + abs($my - $ty)}]
  set stages [expr {max(1, int(ceil($distance / ($clock_stage_length * $units))))}]
  set points {}
  for {set index 0} {$index < $stages} {incr index} {
    # along the trunk line first, then down the column
    set along [expr {double($index) / $stages * $distance}]
    if {$along <= $run} {
      lappend points [list [expr {$tx + ($mx > $tx ? 1 : -1) * $along}] $ty]
    } else {
      lappend points [list $mx [expr {$ty + ($my > $ty ? 1 : -1) * ($along - $run)}]]
    }
  }
  set last [clock_chain lane${lane}_shift_clock $net $points]
  $iterm connect [output_net $last]
  estimate_parasitics -placement
}

set_case_analysis 1 [get_ports scan_mode]
set core_pins {}
foreach region $regions {
  lappend core_pins {*}$region_pins($region)
}
set core_mean [mean_arrival $core_pins max]
set stream [open $report_dir/cts_shift_taps.txt w]
puts $stream "core_clk mean arrival in shift mode [format %.3f $core_mean] ns"
foreach entry $shift_clocks {
  lassign $entry iterm region
  set mux [$iterm getInst]
  regexp {lanes\\?\[(\d+)\\?\]} [$mux getName] -> lane
  set lane_pins [clock_sinks [output_net $mux]]

  # candidate nets from the tap back to the clock pin
  set candidates {}
  set net $tap_net($region)
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      break
    }
    lappend candidates $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  foreach net $candidates {
    shift_chain $lane $iterm $net
    set error [expr {[mean_arrival $lane_pins max] - $core_mean}]
    if {$best eq "" || abs($error) < abs([lindex $best 1])} {
      set best [list $net $error]
    }
  }
  lassign $best net error
  shift_chain $lane $iterm $net
  puts $stream [format "%s: input on %s, lane mean %+.3f ns from the core mean, %d candidates" \
    [$mux getName] [$net getName] $error [llength $candidates]]
}
close $stream
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# registers that a shallow branch reaches well before the latest wait behind one buffer for their clock net's
# early group, so that the core skew stays within its limit
set late [tcl::mathfunc::max {*}[lmap pin $core_pins {get_property [sink_pin $pin] arrival_max_rise}]]
set early_groups [dict create]
set early_nets [dict create]
foreach iterm $core_pins {
  set pin [sink_pin $iterm]
  if {[get_property $pin arrival_max_rise] < $late - $skew_target} {
    set clock_net [get_nets -of_objects $pin]
    dict set early_nets [get_full_name $clock_net] $clock_net
    dict lappend early_groups [get_full_name $clock_net] $pin
  }
}
set early_buffers 0
dict for {net pins} $early_groups {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [centre [sta::sta_to_db_pin $pin]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell $port_buffer -net [dict get $early_nets $net] -load_pins $pins \
    -location [list [expr {$x / $count / double($units)}] [expr {$y / $count / double($units)}]] \
    -buffer_name core_clk_early_buffer -net_name core_clk_early
  incr early_buffers
}
puts "early registers: latest [format %.3f $late] ns, [dict size $early_groups] clock nets delayed"
estimate_parasitics -placement

# port-path registers (time bus, register port, storage link) are held near their mean arrival: those that a
# clock net reaches early wait behind one buffer for that net's early group
set port_list [get_ports {time_bus* reg_* st_*}]
set port_clocks [dict create]
foreach pin [concat \
    [get_fanout -from [get_ports -quiet -filter "direction == input" $port_list] -endpoints_only -flat -trace_arcs all] \
    [get_fanin -to [get_ports -quiet -filter "direction == output" $port_list] -startpoints_only -flat -trace_arcs all]] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set clock_pin [get_pins -quiet "[get_full_name [$pin instance]]/CLK"]
  if {[llength $clock_pin] == 1} {
    dict set port_clocks [get_full_name $clock_pin] $clock_pin
  }
}
set port_buffers 0
for {set round 0} {$round < 1} {incr round} {
  set arrivals [dict create]
  dict for {name pin} $port_clocks {
    dict set arrivals $name [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[dict values $arrivals]]] / [dict size $arrivals]}]
  set groups [dict create]
  set group_nets [dict create]
  dict for {name arrival} $arrivals {
    if {$arrival < $mean - $port_tolerance} {
      set pin [dict get $port_clocks $name]
      set clock_net [get_nets -of_objects $pin]
      dict set group_nets [get_full_name $clock_net] $clock_net
      dict lappend groups [get_full_name $clock_net] $pin
    }
  }
  puts "port registers, round $round: [dict size $arrivals], mean $mean ns, [dict size $groups] early clock nets"
  dict for {net pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [centre [sta::sta_to_db_pin $pin]] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $port_buffer -net [dict get $group_nets $net] -load_pins $pins \
      -location [list [expr {$x / $count / double($units)}] [expr {$y / $count / double($units)}]] \
      -buffer_name core_clk_port_buffer -net_name core_clk_port
    incr port_buffers
  }
  estimate_parasitics -placement
}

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
puts "slow clock pins: [tcl::mathop::+ 0 {*}[lmap pins [dict values $slow_groups] {llength $pins}]] on [dict size $slow_groups] nets"
estimate_parasitics -placement

set stream [open $report_dir/cts_taps.txt w]
puts $stream [format "%-8s %8s %10s %10s" region sinks slow_ns fast_ns]
foreach region $regions {
  puts $stream [format "%-8s %8d %10.3f %10.3f" $region [llength $region_pins($region)] \
    [mean_arrival $region_pins($region) max] [mean_arrival $region_pins($region) min]]
}
puts $stream "spine buffers $spine_stages, padding buffers $padding, port register buffers $port_buffers, early register buffers $early_buffers, slew buffers [dict size $slow_groups]"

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
