source flow/ctap/setup.tcl
if {$::env(CHECK_SETTINGS) ne ""} {
  source $::env(CHECK_SETTINGS)
}
set database $::env(CHECK_DB)
set chain_file $::env(CHECK_CHAINS)
set netlist $::env(CHECK_NETLIST)
set unit_report $::env(CHECK_UNITS)
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]

set failures 0

# each item prints one verdict line; an item that cannot run fails
proc item {name body} {
  global failures
  if {[catch {uplevel #0 $body} result]} {
    set result [list 0 "cannot run: $result"]
  }
  lassign $result passed detail
  if {!$passed} {
    incr failures
  }
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# the net's driver back through buffers: a port name, a flop's output pin or an error
proc trace_back {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] is unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "net [plain [$net getName]] has no driver"
    }
    # buffers and delay cells that hold repair puts on shift paths (dlygate4sd3_1 and the like)
    if {![regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

foreach path [list $database $chain_file $netlist $unit_report] {
  if {![file isfile $path]} {
    error "missing file $path"
  }
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# macros by lane and bank, from their instance paths
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set column_west {}
foreach inst $macros {
  if {[regexp {^lanes\[(\d+)\]\.lane_unit\.bank(\d)\.} [plain [$inst getName]] -> lane bank]} {
    dict lappend column_west $lane [[$inst getBBox] xMin]
  }
}

item utilization {
  set areas [dict create]
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(sky130_\w+)\s+\S} $line -> master]} {
      dict incr areas $master
    }
  }
  close $stream
  set cell_area 0.0
  set macro_area 0.0
  set macro_count 0
  dict for {name count} $areas {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "$name of the netlist is in no library"
    }
    set area [expr {$count * [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macro_count $count
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

  # the database keeps the area it was sized from, which must be this netlist's
  set recorded [odb::dbDoubleProperty_find $block synth_cell_area]
  if {$recorded eq "NULL"} {
    error "the database records no synthesized cell area"
  }
  set recorded [$recorded getValue]
  set utilization [expr {($recorded + $macro_area) / $core_area}]
  set same [expr {abs($recorded - $cell_area) <= 0.001 * $cell_area}]
  list [expr {$same && $macro_count == 8 && abs($utilization - 0.46) <= 0.02}] \
    [format "%.3f at the floorplan stage (0.46 +- 0.02): %.0f um2 of synthesized cells (%.0f in %s) and %d macros of %.0f um2 over a core of %.0f um2" \
      $utilization $recorded $cell_area [file tail $netlist] $macro_count $macro_area $core_area]
}

item aspect_ratio {
  set ratio [expr {double([$core dx]) / [$core dy]}]
  list [expr {abs($ratio / 3.0 - 1) <= 0.02}] \
    [format "core %.2f x %.2f um, %.3f:1 (3:1 +- 2%%)" [um [$core dx]] [um [$core dy]] $ratio]
}

item macro_rows {
  set rows [dict create]
  set wrong {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $memory_master} {
      lappend wrong "[plain [$inst getName]] is [[$inst getMaster] getName]"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "[plain [$inst getName]] is [$inst getOrient]"
    }
    dict lappend rows [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
  set sizes [lmap {y xs} $rows {llength $xs}]
  set lanes [lsort -integer [dict keys $column_west]]
  set stacked [expr {$lanes eq {0 1 2 3}}]
  foreach lane $lanes {
    set xs [lsort -unique [dict get $column_west $lane]]
    if {[llength [dict get $column_west $lane]] != 2 || [llength $xs] != 1} {
      set stacked 0
    }
  }
  list [expr {[llength $macros] == 8 && $sizes eq {4 4} && $stacked && [llength $wrong] == 0}] \
    "[llength $macros] macros in rows of {$sizes} at y {[lmap y [dict keys $rows] {format %.2f [um $y]}]} um, each lane's two stacked, [llength $wrong] not $memory_master in R0 (N) [lrange $wrong 0 3]"
}

item macro_grid {
  set off {}
  foreach inst $macros {
    set top [um [[$inst getBBox] yMax]]
    set residue [expr {fmod($top - 0.8, 6.9)}]
    set distance [expr {min(abs($residue), abs(6.9 - abs($residue)))}]
    if {$distance > 0.01} {
      lappend off [format "%s at %.3f" [plain [$inst getName]] $top]
    }
  }
  list [expr {[llength $macros] > 0 && [llength $off] == 0}] \
    "top edges on 6.9 um multiples plus 0.8 um: [llength $off] of [llength $macros] off [lrange $off 0 3]"
}

item macro_spacing {
  set closest ""
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
      set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
      set gap [um [expr {hypot($dx, $dy)}]]
      if {$closest eq "" || $gap < $closest} {
        set closest $gap
        set pair "[plain [$first getName]] and [plain [$second getName]]"
      }
    }
  }
  list [expr {$closest ne "" && $closest >= 60.0}] [format "closest macros %.2f um apart (at least 60): %s" $closest $pair]
}

# pins by edge, from their shapes on the die boundary
set pin_edge [dict create]
set pin_x [dict create]
set pin_layers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers $name [[$box getTechLayer] getName]
      if {[$box yMin] == [$die yMin]} {
        dict set pin_edge $name south
      } elseif {[$box yMax] == [$die yMax]} {
        dict set pin_edge $name north
      } elseif {[$box xMin] == [$die xMin]} {
        dict set pin_edge $name west
      } elseif {[$box xMax] == [$die xMax]} {
        dict set pin_edge $name east
      }
      dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {![dict exists $pin_edge $name]} {
    dict set pin_edge $name none
  }
}

item lane_pins {
  set south [lmap entry [lsort -integer -index 1 [lmap {name edge} $pin_edge {
    if {$edge ne "south"} continue
    list $name [dict get $pin_x $name]
  }]] {lindex $entry 0}]
  set problems {}
  foreach lane {0 1 2 3} {
    if {![dict exists $column_west $lane]} {
      lappend problems "lane $lane has no macros to mark its column"
      continue
    }
    set west [lindex [lsort -integer [dict get $column_west $lane]] 0]
    set east [expr {$lane < 3 && [dict exists $column_west [expr {$lane + 1}]] ?
      [lindex [lsort -integer [dict get $column_west [expr {$lane + 1}]]] 0] : [$core xMax]}]
    set names [lsort [lmap {name edge} $pin_edge {
      if {![string match "lane${lane}_*" $name]} continue
      set name
    }]]
    if {[llength $names] != 22} {
      lappend problems "lane $lane has [llength $names] pins"
    }
    set positions {}
    foreach name $names {
      set position [lsearch -exact $south $name]
      if {$position < 0} {
        lappend problems "$name on the [dict get $pin_edge $name] edge"
        continue
      }
      lappend positions $position
      set x [dict get $pin_x $name]
      if {$x < $west || $x > $east} {
        lappend problems [format "%s at x %.2f outside the column %.2f to %.2f" $name [um $x] [um $west] [um $east]]
      }
    }
    if {[llength $positions] == 0} {
      continue
    }
    set first [tcl::mathfunc::min {*}$positions]
    set last [tcl::mathfunc::max {*}$positions]
    if {$last - $first + 1 != [llength $positions]} {
      lappend problems "lane $lane pins are split by [lmap name [lrange $south $first $last] {if {[string match lane${lane}_* $name]} continue; set name}]"
    }
    if {[lindex $south $last] ne "lane${lane}_bc"} {
      lappend problems "lane $lane ends east with [lindex $south $last], not lane${lane}_bc"
    }
    set clock [lsearch -exact $south lane${lane}_clk]
    set before 0
    set after 0
    foreach name [lrange $south $first $last] {
      if {[string match "lane${lane}_data*" $name]} {
        if {[lsearch -exact $south $name] < $clock} {
          incr before
        } else {
          incr after
        }
      }
    }
    if {$clock < 0 || abs($before - $after) > 2} {
      lappend problems "lane${lane}_clk has $before data pins west and $after east"
    }
  }
  list [expr {[llength $problems] == 0}] \
    "every lane's pins on the south edge in its column, one group, clock amid the data, back channel east: [llength $problems] problems [lrange $problems 0 3]"
}

item other_pins {
  set wrong {}
  set counts [dict create north 0 west 0]
  dict for {name edge} $pin_edge {
    if {[regexp {^lane\d_} $name]} {
      continue
    }
    set expected [expr {[string match "st_*" $name] ? "north" : "west"}]
    if {$edge ne $expected} {
      lappend wrong "$name on $edge"
    } else {
      dict incr counts $edge
    }
  }
  list [expr {[llength $wrong] == 0 && [dict get $counts north] > 0 && [dict get $counts west] > 0}] \
    "st_* on the north edge ([dict get $counts north]), every other signal pin on the west edge ([dict get $counts west]): [llength $wrong] misplaced [lrange $wrong 0 3]"
}

item routing_layers {
  set top [[$tech findLayer met4] getRoutingLevel]
  set bottom [[$tech findLayer met1] getRoutingLevel]
  set problems {}
  foreach {setting value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    foreach name [split $value -] {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top} {
        lappend problems "$setting $value"
      }
    }
  }
  foreach {edge name} [array get pin_layer] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top} {
      lappend problems "pin_layer($edge) $name"
    }
  }
  dict for {name layer} $pin_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top} {
      lappend problems "pin $name on $layer"
    }
  }

  # routed wires, where there are any
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr routed
    set highest ""
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layers [list [$decoder getLayer]]
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend layers [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        lappend layers [[$decoder getVia] getTopLayer]
      }
      foreach layer $layers {
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
          set highest [$layer getName]
        }
      }
    }
    if {$highest ne ""} {
      lappend problems "net [plain [$net getName]] on $highest"
    }
  }
  set wires [expr {$routed ? "$routed routed signal nets checked" : "no signal net routed yet"}]
  list [expr {[llength $problems] == 0}] \
    "settings {$signal_layers} for signals and {$clock_layers} for clocks, pins, $wires, within met1 to met4: [llength $problems] problems [lrange $problems 0 3]"
}

item keep_outs {
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set zones {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set inside {}
  set over 0
  set checked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    incr checked
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach zone $zones macro $macros {
      if {[overlap $cell $zone]} {
        lappend inside [plain [$inst getName]]
        set body [$macro getBBox]
        if {[overlap $cell [list [$body xMin] [$body yMin] [$body xMax] [$body yMax]]]} {
          incr over
        }
        break
      }
    }
  }
  list [expr {[llength $zones] > 0 && $checked > 0 && [llength $inside] == 0}] \
    "no standard cell within $macro_halo um of a macro: [llength $inside] of $checked placed cells inside, $over of them over the macro [lrange $inside 0 2]"
}

# clock domain of every flop from the clocks reaching its clock pin in functional mode
read_liberty $corner_lib(slow)
read_liberty $memory_lib
read_sdc constraints/${design}_func.sdc
sta::worst_slack_cmd max
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    dict set flops [plain [$inst getName]] $inst
  }
}

item scan_chains {
  set chains [dict create]
  set stream [open $chain_file]
  gets $stream header
  if {$header ne "chain order instance"} {
    error "$chain_file starts with '$header'"
  }
  set seen [dict create]
  set problems {}
  while {[gets $stream line] >= 0} {
    if {[llength $line] == 0} {
      continue
    }
    lassign $line chain order name
    if {[llength $line] != 3 || ![string is integer -strict $chain] || ![string is integer -strict $order]} {
      error "unreadable line '$line'"
    }
    if {$order != [llength [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]]} {
      lappend problems "chain $chain skips to order $order"
    }
    if {![dict exists $flops $name]} {
      lappend problems "$name is no scan flop of the database"
    } elseif {[dict exists $seen $name]} {
      lappend problems "$name is in chains [dict get $seen $name] and $chain"
    }
    dict set seen $name $chain
    dict lappend chains $chain $name
  }
  close $stream
  if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7}} {
    lappend problems "chains {[lsort -integer [dict keys $chains]]} in place of 0 to 7"
  }
  set unchained [expr {[dict size $flops] - [dict size $seen]}]
  if {$unchained > 0} {
    lappend problems "$unchained scan flops in no chain"
  }

  # domains
  set mixed 0
  dict for {chain names} $chains {
    set expected [expr {$chain < 4 ? "lane${chain}_clk" : "core_clk"}]
    foreach name $names {
      if {![dict exists $flops $name]} {
        continue
      }
      set pin [get_pins "[[dict get $flops $name] getName]/CLK"]
      set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
      if {$clocks ne $expected} {
        incr mixed
        lappend problems "chain $chain holds $name clocked by {$clocks}"
      }
    }
  }

  # stitching in the database: scan_in to the head, each flop into the next, the tail to scan_out
  set restitched 0
  dict for {chain names} $chains {
    set previous "scan_in\[$chain\]"
    foreach name $names {
      if {![dict exists $flops $name]} {
        continue
      }
      set source [trace_back [[dict get $flops $name] findITerm SCD]]
      set source_name [expr {[string match "*dbITerm*" $source] ? [plain [[$source getInst] getName]] : $source}]
      if {$source_name ne $previous} {
        incr restitched
      }
      set previous $name
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tail ""
    if {$port ne "NULL"} {
      foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          # the port's own buffer stands between the shift-enable gate and the pin
          if {[regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            set iterm [trace_back [[$iterm getInst] findITerm A]]
            if {![string match "*dbITerm*" $iterm]} {
              continue
            }
          }
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              set source [trace_back $input]
              if {[string match "*dbITerm*" $source] && [[$source getMTerm] getName] eq "Q"} {
                set tail [plain [[$source getInst] getName]]
              }
            }
          }
        }
      }
    }
    if {$tail ne $previous} {
      incr restitched
    }
  }
  if {$restitched > 0} {
    lappend problems "$restitched links differ from the database's stitching"
  }

  # no chain ends on the first stage of a synchronizer
  set prefixes {}
  set stream [open $unit_report]
  while {[gets $stream line] >= 0} {
    if {[llength $line] == 6 && [lindex $line 1] in {ctap_sync ctap_reset_sync}} {
      lappend prefixes "[lindex $line 0].stage1"
    }
  }
  close $stream
  set first_stages 0
  dict for {name inst} $flops {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        incr first_stages
        break
      }
    }
  }
  if {$first_stages == 0} {
    error "no synchronizer first stage found from $unit_report"
  }
  dict for {chain names} $chains {
    foreach prefix $prefixes {
      if {[string first $prefix [lindex $names end]] == 0} {
        lappend problems "chain $chain ends on [lindex $names end]"
      }
    }
  }

  set lengths [lmap chain [lsort -integer [dict keys $chains]] {llength [dict get $chains $chain]}]
  list [expr {[llength $problems] == 0}] \
    "chains of {$lengths} flops checked for domains (0 to 3 one lane each, 4 to 7 the core), for the database's stitching and for tails on $first_stages synchronizer first stages: [llength $problems] problems [lrange $problems 0 3]"
}

puts "check-floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
