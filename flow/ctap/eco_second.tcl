# Second ECO session, sourced by eco.tcl with ECO_SESSION=second: it reads the first session's database and
# repairs on the extraction of that whole route.

# The flow gives the scan inputs a clocked 6 ns budget at the functional period for hold repair. With the chain
# heads' delay cells (below) that budget reads as a setup miss that neither sign-off mode has: func bounds the scan
# inputs by 12 ns without clock latency, and shift times them at 40 ns. This session bounds them as func does.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports scan_in*]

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
    # the trim is part of the matched capture path: the round's repair leaves it as chosen
    lappend ::trim_cells {*}$cells
    set_dont_touch [get_cells $cells]
    puts $stream [format "lane %d: worst difference %.3f ns before, %.3f ns with %s on each of %d bits" $lane \
      [worst_magnitude $before] [lindex $best 0] [lindex $best 1] [llength $cells]]
  }
  unset_case_analysis [get_ports scan_mode]
  close $stream
}

# clock pins whose slew at the typical corner comes near sign-off's 150 ps, with their drivers.
# The session's typical extraction reads sign-off's within 1 ps on clock pins (run at ec444d0, r19: 164.1 against
# 163.4 ps on event_log.storage[4].entry[20], 145.1 against 145.0 on storage[0].entry[40]), so 5 ps of margin
# serves. Each split hangs a buffer input and its wire on a clock gate's net: in that run the two splits of
# event_log.storage[5]'s leaves made the gate 0.039 ns later and its registers the latest of the core tree
# (3.536 ns at ss), while the leaves they relieved read 136 to 141 ps before the split. At 135 ps 14 splits
# were made, at 145 ps only the lane 2 leaf whose pins read 145 and 146 ps qualifies.
# The lanes keep 0.6 ns of insertion margin, so their leaves are split from 135 ps as before: in the trial at
# 987621d lane 1's unsplit leaf_236 went from 142 ps before the round to 149 ps after it.
set clock_slew_limit 0.145
set lane_clock_slew_limit 0.135
proc slow_clock_pins {} {
  global clock_slew_limit lane_clock_slew_limit
  set scenes [sta::find_scenes typical]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
      }
    }
    set limit $clock_slew_limit
    if {[regexp {^lane\d_clock} [get_full_name [get_nets -of_objects $pin]]]} {
      set limit $lane_clock_slew_limit
    }
    if {$slew > $limit} {
      lappend pins [list [get_full_name $pin] $slew]
    }
  }
  return $pins
}

# The slow-pin buffers of the tree were placed on estimated parasitics, where the worst pin read 110 ps, and a
# few routed leaves span several hundred um. The far slow pins of each leaf, in groups within the split radius,
# get a buffer of their own. On the leaf's output net beside the leaf's driver, a buffer drove the
# long branch alone and its far pin read 421 ps at tt.
# Where the leaf's driver is a clock buffer, the new buffer is its sibling, fed from the leaf's input net beside
# the leaf, so that the pins keep their depth in the tree and the gate's net gains one buffer input and no long
# wire. Hung on the leaf's output net instead, a level below their leaf, the 23 splits of the run at caa5423
# (r17) put 82 pins up to 0.32 ns later and took func from 3.474/0.604 to 3.770/0.905 ns of insertion and skew
# at ss. Siblings at the groups' centres (run at 2babde4, r18) hung 100 to 290 um of wire on the gates' nets:
# event_log.storage[5]'s gate, with two, came out 0.17 ns later and func read 3.680/0.808 ns. The sibling takes
# its leaf's master: a clkbuf_8 sibling of a clkbuf_16 leaf (run at ec444d0, r19) drove its 5 pins 300 um away
# at 163.4 ps in sign-off, worse than the leaf itself had (136 ps), and with clkbuf_16 in its place on that
# run's database and sign-off's extraction every clock pin read at most 139 ps. A leaf driven otherwise keeps
# the buffer on its output net, and its pins left near the driver get one of their own.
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
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set siblings [dict create]
  dict for {net clusters} $groups {
    set leaf ""
    foreach iterm [[sta::sta_to_db_net [get_nets $net]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    set sibling [expr {$leaf ne "" && [regexp {^sky130_fd_sc_hd__clkbuf_\d+$} [[$leaf getMaster] getName]]}]
    foreach cluster $clusters {
      lassign $cluster cx cy members
      set pins [lmap member $members {lindex $member 0}]
      set worst [tcl::mathfunc::max {*}[lmap member $members {lindex $member 3}]]
      if {$sibling} {
        set master [$leaf getMaster]
        set buffer [odb::dbInst_create $block $master clock_split_$index]
        $buffer setLocation {*}[$leaf getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
        # the net's name differs from its driver's: with both named clock_split_N, the extraction's internal
        # nodes (clock_split_N:35) read back as pins of the buffer, and the 14 split nets had no parasitics
        # (run at 2babde4, make clock-report on its final database)
        set output [odb::dbNet_create $block clock_split_${index}_net]
        $output setSigType CLOCK
        [$buffer findITerm X] connect $output
        foreach pin $pins {
          set iterm [sta::sta_to_db_pin [get_pins $pin]]
          $iterm disconnect
          $iterm connect $output
        }
        dict set siblings $net 1
        puts $stream [format "%s: %d pins at (%.1f, %.1f) um behind clock_split_%d (%s beside %s), worst %.3f ns" \
          $net [llength $members] $cx $cy $index [$master getName] [$leaf getName] $worst]
      } else {
        insert_buffer -buffer_cell $clock_split_buffer -load_pins [get_pins $pins] \
          -location [list $cx $cy] -buffer_name clock_split_$index -net_name clock_split_$index
        puts $stream [format "%s: %d pins at (%.1f, %.1f) um behind clock_split_%d, worst %.3f ns" $net \
          [llength $members] $cx $cy $index $worst]
      }
      incr index
    }
  }
  # The leaf's driver still drives the long branches to the new buffers, and its near pins read up to 169 ps at tt
  # behind it (trial on the release database): the register pins left on such a leaf get a buffer of their own at
  # their centre, so that the long branches end only on buffer inputs. A leaf with siblings has no such branches.
  dict for {net clusters} $groups {
    if {[dict exists $siblings $net]} {
      continue
    }
    set near {}
    set x 0.0
    set y 0.0
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[[sta::sta_to_db_inst $cell] findITerm CLK] ne "NULL" || [[sta::sta_to_db_inst $cell] findITerm GATE] ne "NULL"} {
        lassign [inst_centre [sta::sta_to_db_inst $cell]] px py
        lappend near [get_full_name $pin]
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
    }
    if {[llength $near] > 0} {
      set x [expr {$x / [llength $near]}]
      set y [expr {$y / [llength $near]}]
      insert_buffer -buffer_cell $clock_split_buffer -load_pins [get_pins $near] -location [list $x $y] \
        -buffer_name clock_split_$index -net_name clock_split_$index
      puts $stream [format "%s: %d near pins at (%.1f, %.1f) um behind clock_split_%d" $net [llength $near] $x $y $index]
      incr index
    }
  }
  close $stream
}

# Shift-mode port registers. Sign-off's shift mode counts the tester ports' budgets from the register nearest the
# mean clock arrival of the whole shift tree, and holds every port register within 1.2 ns of that mean. The chain
# heads of lanes 1 and 3 are FIFO entries two buffer levels below their clock gate and read 1.45 ns over the mean
# at ss (build at 95fd33a), and the flow's own reference, taken with scan_mode free, lies later than sign-off's, so
# the flow's hold repair left scan_in[1] at -0.617 ns in shift. A chain end more than the move limit over the
# shift mean at the slow corner takes its clock from two buffer levels higher, and every chain head gets a delay
# cell ahead of its scan input.
set chain_move_limit 0.6
set chain_head_delay sky130_fd_sc_hd__dlygate4sd3_1
set buffer_masters {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+)_\d+$}

# scan-data pins of the chain heads, behind the scan_in ports' buffers
proc chain_heads {} {
  global block
  set heads {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend heads "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[regexp $::buffer_masters [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return [lsort -unique $heads]
}

# database names of the registers at both ends of the chains: the tails lie behind the scan_out ports' buffers
# and their scan_mode gates
proc chain_ends {} {
  global block
  set ends [lmap pin [chain_heads] {file dirname $pin}]
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set driver [$iterm getInst]
          if {[$driver findITerm CLK] ne "NULL"} {
            lappend ends [$driver getName]
          } elseif {[regexp $::buffer_masters [[$driver getMaster] getName]] ||
              [string match scan_out_gate_* [$driver getName]]} {
            foreach input [$driver getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $ends]
}

proc late_chain_ends {} {
  global chain_move_limit report_dir
  set ends [chain_ends]
  set_case_analysis 1 [get_ports {scan_mode scan_en}]
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means slow]
  set late {}
  set stream [open $report_dir/eco_chain_ends.txt w]
  puts $stream [format "shift mean at the slow corner %.3f ns, %d chain ends" [sta::time_sta_ui $mean] [llength $ends]]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst getName] ni $ends || ![dict exists $corners slow]} {
      continue
    }
    set over [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
    puts $stream [format "%s %+.3f ns" [$inst getName] $over]
    if {$over > $chain_move_limit} {
      lappend late [$inst getName]
    }
  }
  close $stream
  unset_case_analysis [get_ports {scan_mode scan_en}]
  return $late
}

proc move_chain_ends {cells} {
  global block report_dir
  set stream [open $report_dir/eco_chain_moves.txt w]
  set index 0
  foreach name $cells {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set path {}
    for {set level 0} {$level < 2} {incr level} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
        break
      }
      lappend path [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $path] == 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    # A clock gate's output carries one or two loads, but a net inside a tree is a long branch: on that,
    # lanes[3].lane_unit.lane_reset_sync.stage2 read 357 ps at tt in sign-off clocks (trial on the release
    # database), so there the register gets a buffer of its own beside it, its input on the higher net.
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [[$other getInst] getMaster]
      }
    }
    if {$source ne "" && ![string match *dlclkp* [$source getName]]} {
      lassign [inst_centre $inst] x y
      insert_buffer -buffer_cell $::clock_split_buffer -load_pins [get_pins "$name/CLK"] -location [list $x $y] \
        -buffer_name chain_clock_$index -net_name chain_clock_$index
      puts $stream "$name: clock from [$net getName] through chain_clock_$index, above [join $path {, }]"
      incr index
    } else {
      puts $stream "$name: clock from [$net getName], above [join $path {, }]"
    }
  }
  close $stream
}

proc delay_chain_heads {} {
  global chain_head_delay
  set index 0
  foreach pin [chain_heads] {
    insert_buffer -buffer_cell $chain_head_delay -load_pins [get_pins $pin] -buffer_name chain_head_delay_$index \
      -net_name chain_head_delayed_$index
    incr index
  }
}

# The first round routes the whole block again, which changes every long net's load, and its antenna rounds add
# diodes, so a second round repairs on the extraction of that route.
# repair_design on extracted parasitics sizes drivers but puts no repeater on a long routed net, so such nets kept
# their slew: the scan_in[7] net from wire8818 (buf_16) runs 1.9 mm to three clones of a setup repair and read
# 2.45 ns at ss in sign-off (trial on the release database). After the repair, a net with a load over the slew
# limit less the round's margin at the slow corner gets a buffer: for a net under 300 um beside its driver, with
# all its loads; for a longer one, halfway to the centre of its far loads (over 40% of the farthest distance),
# with those loads.
set slow_net_buffer sky130_fd_sc_hd__buf_8

# Such nets run between the bands and channels around the memories, so the halfway point often lies on a memory
# (in the first run of this step every one did, and legalizing the buffers there with the other cells locked ran
# for over 20 minutes): the point moves to the nearest edge of the memory's halo, 5 um outside it.
proc outside_macros {x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set clearance [expr {$::macro_halo + 5.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($units) - $clearance}]
    set y0 [expr {[$box yMin] / double($units) - $clearance}]
    set x1 [expr {[$box xMax] / double($units) + $clearance}]
    set y1 [expr {[$box yMax] / double($units) + $clearance}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    }
  }
  return [list $x $y]
}
# A net's far loads (beyond 40% of the farthest load's distance from the driver, or all loads of a net under
# 300 um) go behind a new buffer at the given fraction of the way to their centre, moved off the memories; with
# a fraction of 0, a net under 300 um gets it beside the driver and a longer one halfway. Returns 1 when the
# buffer went in.
proc split_net {net buffer name fraction stream} {
  set net_name [$net getName]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [$net isDoNotTouch] ||
      [regexp {clkbuf|dlclkp|mux2} [[$driver getMaster] getName]]} {
    puts $stream "$net_name: left (no cell driver, dont_touch or clock)"
    return 0
  }
  lassign [inst_centre $driver] dx dy
  set far 0.0
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  set chosen {}
  set moved {}
  set cx 0.0
  set cy 0.0
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x y
    if {$far < 300.0 || abs($x - $dx) + abs($y - $dy) > 0.4 * $far} {
      lappend chosen [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend moved $iterm
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
  }
  set cx [expr {$cx / [llength $chosen]}]
  set cy [expr {$cy / [llength $chosen]}]
  if {$fraction == 0 && $far < 300.0} {
    set location [list $dx $dy]
  } else {
    if {$fraction == 0} {
      set fraction 0.5
    }
    set location [outside_macros [expr {$dx + $fraction * ($cx - $dx)}] [expr {$dy + $fraction * ($cy - $dy)}]]
  }
  # pins by object: a list of the database's escaped names matched no pin, and insert_buffer only warned
  if {[catch {insert_buffer -buffer_cell $buffer -load_pins $chosen -location $location \
      -buffer_name $name -net_name $name} message]} {
    puts $stream "$net_name: left, $message"
    return 0
  }
  foreach iterm $moved {
    if {[$iterm getNet] eq $net} {
      error "the buffer on $net_name did not take its [llength $chosen] loads"
    }
  }
  puts $stream [format "%s: %d of %d loads behind %s at (%.1f, %.1f) um, farthest load %.0f um" $net_name \
    [llength $chosen] [llength $loads] $name {*}$location $far]
  return 1
}

# A net that carries many diodes is routed through each of them: net7972 (reg_addr[3] from its input buffer to
# regs.request_address[3], 985 um, 45 diodes from the route stage) read 1.09 ns at ss before this round and 1.68
# and 1.69 ns after its route in two trials of this session (bba1c28, 987621d), while r19's route kept it under
# 1.5 ns. A net with at least 20 diodes is therefore split from 1.0 ns.
set diode_net_count 20
set diode_net_slew 1.0
proc slow_net_pins {limit file} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -corner slow > $file
  set_max_transition 1.5 [current_design]
  set nets [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "" && $pin ne "NULL"} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
          dict set nets [get_full_name $net] [sta::sta_to_db_net $net]
        }
      }
    }
  }
  close $stream
  return $nets
}

proc split_slow_nets {} {
  global report_dir slow_net_buffer diode_net_count diode_net_slew
  set stream [open $report_dir/eco_slow_nets.txt w]
  set factor [expr {1.0 - $::eco_slew_margin / 100.0}]
  set nets [slow_net_pins [expr {1.5 * $factor}] $report_dir/eco_slow_net_pins.txt]
  dict for {name net} [slow_net_pins $diode_net_slew $report_dir/eco_diode_net_pins.txt] {
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        incr diodes
      }
    }
    if {$diodes >= $diode_net_count && ![dict exists $nets $name]} {
      puts $stream "$name: $diodes diodes, over $diode_net_slew ns at the slow corner"
      dict set nets $name $net
    }
  }
  set index 0
  dict for {name net} $nets {
    if {[split_net $net $slow_net_buffer slow_net_$index 0 $stream]} {
      incr index
    }
  }
  close $stream
}

# A net whose farthest load lies over 1 mm from its driver, with one or two loads, is too long for their gates'
# antenna rule: four SRAM read nets of about 1.37 mm with one flop each, behind repeaters of this round's
# repair_design, came back after each of the last three of five diode rounds, net9953 with 45 diodes, and
# sign-off read its met3 side-area ratio at 12,250 against 11,494 (run at 700172a). Such a net gets a buf_8 four
# fifths of the way to its far loads: its input gate (0.7425 um2, 4.7 times a flop's D at 0.159 um2) takes the
# long part, and the loads keep a fifth of the metal, so that each gate's ratio falls to about a fifth.
set long_net_limit 1000.0
set long_net_loads 2
set long_net_fraction 0.8
set long_net_buffer sky130_fd_sc_hd__buf_8
proc split_long_nets {} {
  global report_dir long_net_limit long_net_loads long_net_buffer long_net_fraction
  set stream [open $report_dir/eco_long_nets.txt w]
  set index 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
        lappend loads [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength $loads] > $long_net_loads} {
      continue
    }
    lassign [inst_centre $driver] dx dy
    set far 0.0
    foreach inst $loads {
      lassign [inst_centre $inst] x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$far > $long_net_limit && [split_net $net $long_net_buffer long_net_$index $long_net_fraction $stream]} {
      incr index
    }
  }
  close $stream
}

# A repeater that repair_design adds on a routed net has no parasitics for its new net (EST-0027) and comes out
# at the smallest allowed size: clkbuf_4 cells on 1.4 mm SRAM read nets read 1.53 to 1.75 ns at ss after the
# route and antenna rounds. New buffers whose net spans over 400 um take buf_8, over 800 um buf_12.
proc size_new_repeaters {} {
  global report_dir
  set stream [open $report_dir/eco_new_repeaters.txt w]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::insts_before [$inst getName]] || ![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units)}]
    set master ""
    if {$span > 800.0} {
      set master sky130_fd_sc_hd__buf_12
    } elseif {$span > 400.0} {
      set master sky130_fd_sc_hd__buf_8
    }
    # only upward: a repeater already as strong stays
    if {$master ne "" && [regexp {_(\d+)$} [[$inst getMaster] getName] -> drive] && [regexp {_(\d+)$} $master -> target] &&
        $drive < $target} {
      set old [[$inst getMaster] getName]
      replace_cell [get_cells [$inst getName]] $master
      puts $stream [format "%s: %s -> %s, net spans %.0f um" [$inst getName] $old $master $span]
    }
  }
  close $stream
}

# the port-path registers' branch and leaf drivers (port_branches.tcl), also run in the third session
source [file join [file dirname [info script]] port_branches.tcl]

# Each lane's mux drives a few ribs beside it, each of at most 10 gate-level cells, and a rib drives clock gates,
# or branch drivers towards the lane's other logic, or both. In shift the lane trees hang behind the 4.4 mm shift
# feed, and in bba1c28's trial (r19's first-session database, second session at bba1c28) lane 3 was the latest
# of the shift tree: lane3_clock_rib_505 drove four FIFO entry gates and six branch drivers up to 330 um east,
# 0.216 pF, and took 0.489 ns at ss where the lane's gate-only ribs took 0.39 to 0.43 ns, so its gates'
# registers read 3.516 ns in shift against the 3.5 ns limit. In a lane whose registers come within the rib margin
# of the latest register of the shift tree at the slow corner, the latest rib's clock gates, if that rib also
# drives branches, move to a new rib of the same master beside it, since the lane's gate-only ribs carry 10 each.
set rib_margin 0.05
proc rib_registers {rib} {
  set pins {}
  set nets [list [[$rib findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {dlclkp} $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp $::buffer_masters $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc balance_lane_ribs {} {
  global block rib_margin report_dir
  set stream [open $report_dir/eco_lane_ribs.txt w]
  set_case_analysis 1 [get_ports {scan_mode scan_en}]
  lassign [::clock_arrival::measure core_clk] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no register has a shift clock arrival at the slow corner"
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts $stream [format "latest shift arrival at the slow corner %.3f ns" $latest]
  foreach lane {0 1 2 3} {
    set mux [$block findInst "lanes\\\[$lane\\\].lane_unit.clock_mux.mux"]
    if {$mux eq "NULL"} {
      error "lane $lane's clock mux is not in the database"
    }
    set ribs {}
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
        set times [lmap pin [rib_registers $inst] {expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : 0.0}}]
        set gates {}
        set others 0
        foreach load [[[$inst findITerm X] getNet] getITerms] {
          set cell [$load getInst]
          if {$cell eq $inst} {
            continue
          }
          set master [[$cell getMaster] getName]
          if {[regexp {dlclkp} $master]} {
            lappend gates $cell
          } elseif {![string match *diode* $master]} {
            incr others
          }
        }
        lappend ribs [list $inst [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : 0.0}] $gates $others]
      }
    }
    set ribs [lsort -real -decreasing -index 1 $ribs]
    lassign [lindex $ribs 0] rib worst gates others
    puts $stream [format "lane %d: %d ribs, latest %s at %.3f ns, %d gates and %d other loads" $lane [llength $ribs] \
      [$rib getName] $worst [llength $gates] $others]
    if {$worst < $latest - $rib_margin || [llength $gates] == 0 || $others == 0} {
      continue
    }
    set name lane${lane}_clock_rib_gates
    set new [odb::dbInst_create $block [$rib getMaster] $name]
    $new setLocation {*}[$rib getLocation]
    $new setPlacementStatus PLACED
    [$new findITerm A] connect [[$rib findITerm A] getNet]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$new findITerm X] connect $output
    foreach gate $gates {
      set iterm [$gate findITerm CLK]
      $iterm disconnect
      $iterm connect $output
      puts $stream "  [$gate getName]: from [$rib getName] to $name"
    }
  }
  unset_case_analysis [get_ports {scan_mode scan_en}]
  close $stream
}

set trim_cells {}
set trim_lanes {}
set late_ends {}
set slow_clocks [slow_clock_pins]
# the lane mux swap makes the round run even without a miss, as the balance does in the first session
if {$repair} {
  # The whole route after this round and its diodes raised slews by up to a fifth (trial on the release
  # database: 88 pins over at ss, up to 1.64 ns, after a repair with 10% margin), so this round keeps 20% of slew
  # margin.
  set eco_slew_margin 20
  # with a margin of 25% three antenna rounds after this one found 79, 18 and 8 nets and left 5 (build at 95fd33a);
  # at be0b1d2 four found 38, 6, 5 and 3 and left net9953, an SRAM read net behind a clkbuf_4 repeater
  set eco_antenna_rounds 5
  # Setup repair here only sizes and swaps pins: with cloning and buffering it put copies of a repeater of the
  # scan_en net 1.9 mm from their driver (clone9945, clone9946, clone9949: 2.45 ns of slew at ss in sign-off,
  # trial on the release database), on paths that sign-off holds static, and sign-off setup passed there with
  # +0.206 ns.
  # Nor may it remove buffers: it took out 11 of the 49 long-net buffers of this round in the run at 700172a,
  # among them slow_net_1, which left the nor4_4 lanes[0].lane_unit.fifo._1856_ driving its clock gate's enable
  # 135 um away alone (1.507 ns, 67.5 fF at ss in sign-off).
  set mapped [string map {"repair_timing -setup -setup_margin 0.02" \
    "repair_timing -setup -setup_margin 0.02 -skip_gate_cloning -skip_buffering -skip_buffer_removal"} $repair_edits]
  if {$mapped eq $repair_edits} {
    error "the second round's setup repair options were not applied"
  }
  set repair_edits $mapped
  set mapped [string map {"repair_design -slew_margin $::eco_slew_margin -cap_margin 10" \
    "set ::insts_before \[dict create\]\n  foreach inst \[\$::block getInsts\] {dict set ::insts_before \[\$inst getName\] 1}\n  repair_design -slew_margin $::eco_slew_margin -cap_margin 10\n  size_new_repeaters\n  split_slow_nets\n  split_long_nets"} $repair_edits]
  if {$mapped eq $repair_edits} {
    error "the second round's long-net buffers were not applied"
  }
  set repair_edits $mapped
  set repair_edits "balance_lane_ribs\nsize_port_branches $report_dir/eco_port_branches.txt\nset ::trim_lanes \[capture_lanes_to_trim\]\ntrim_captures \$::trim_lanes\nsplit_slow_clocks \$::slow_clocks\nset ::late_ends \[late_chain_ends\]\nmove_chain_ends \$::late_ends\ndelay_chain_heads\n$repair_edits"
  repair_round settled
  antenna_rounds settled
}

if {[llength $trim_cells] > 0} {
  unset_dont_touch [get_cells $trim_cells]
}
check_antennas -report_file $report_dir/eco_antennas_after.txt
report_misses $report_dir/eco_after.txt
report_clock_slack $report_dir/eco_slack.txt
write_stage eco
