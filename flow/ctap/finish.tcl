source flow/ctap/setup.tcl
source flow/lib/openroad.tcl

# minimum-area patches from scripts/min_area_patches.py, each appended to its net's routed wire as a
# rectangle at its own centre (a DEF patch: NEW layer ( x y ) RECT ( ... ))
proc apply_patches {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set stream [open $file]
  set count 0
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[lindex $line 0] eq "UNPATCHED"} {
      error "unpatched piece in $file: $line"
    }
    lassign $line name layer_name x1 y1 x2 y2
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "patch for unknown or unrouted net $name"
    }
    set layer [$tech findLayer $layer_name]
    # the reference point on the 5 nm manufacturing grid too
    set cx [expr {(($x1 + $x2) / 2) / 5 * 5}]
    set cy [expr {(($y1 + $y2) / 2) / 5 * 5}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $cx $cy
    $encoder addRect [expr {$x1 - $cx}] [expr {$y1 - $cy}] [expr {$x2 - $cx}] [expr {$y2 - $cy}]
    $encoder end
    incr count
  }
  close $stream
  return $count
}

# each bend whose corner point has extension 0 gets a square of the wire width there. The extension holds for
# both segments that meet at the point, so neither covers the outer corner and a 0.07 um step breaks the width rule.
proc fill_bend_corners {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set corners {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    set bend ""
    while {1} {
      set op [$decoder next]
      # opcodes 0 to 2 start a path, 4 and 5 are points, 6 and 7 vias, 8 a rectangle and 12 the end
      if {$op == 12} {
        break
      }
      if {$op <= 2 || $op == 8} {
        set previous ""
        set bend ""
      } elseif {$op == 6 || $op == 7} {
        set bend ""
        if {$previous ne ""} {
          set previous [list [lindex $previous 0] [$decoder getLayer]]
        }
      } elseif {$op == 4 || $op == 5} {
        set layer [$decoder getLayer]
        set point [lrange [$decoder getPoint] 0 1]
        if {$bend ne ""} {
          lassign $bend before corner corner_layer
          set first_vertical [expr {[lindex $before 0] == [lindex $corner 0]}]
          set second_vertical [expr {[lindex $corner 0] == [lindex $point 0]}]
          if {$corner_layer eq $layer && $point ne $corner && $first_vertical != $second_vertical} {
            lappend corners [list $layer {*}$corner]
          }
          set bend ""
        }
        if {$op == 5 && [lindex [$decoder getPoint_ext] 2] == 0 && $previous ne "" &&
            [lindex $previous 1] eq $layer && [lindex $previous 0] ne $point} {
          set bend [list [lindex $previous 0] $point $layer]
        }
        set previous [list $point $layer]
      }
    }
    if {$corners eq ""} {
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach corner $corners {
      lassign $corner layer x y
      set half [expr {[$layer getWidth] / 2}]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      $encoder addRect -$half -$half $half $half
      puts "bend corner: [$net getName] [$layer getName] $x $y"
      incr count
    }
    $encoder end
  }
  return $count
}

# A wire that jogs by a few nanometres between two straight runs (the ECO route of net7062 stepped by 5 nm,
# ( 1003490 950810 ) ( * 950805 ), in the run at be0b1d2) is joined by the GDS stream into a path whose outline
# leaves a 40 nm notch beside the pin it reaches (2 m1.1 and 2 m1.2 markers at sign-off). The runs on both sides
# of each such jog get a rectangle of their own, with the wire's own extension at each end. A 50 nm jog of net6918
# ending at a pin with no extension left a 40 nm notch at (1153.96, 1013.03) um in the run at 700172a (one m1.1 and
# one m1.2 marker), so jogs up to 50 nm are covered; wider doglegs stay as routed.
set short_jog_limit 50
proc cover_short_jogs {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set segments {}
    set runs {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {1} {
      set op [$decoder next]
      if {$op == 12} {
        break
      }
      if {$op <= 2 || $op == 8 || $op == 6 || $op == 7} {
        if {[llength $segments] > 0} {
          lappend runs $segments
        }
        set segments {}
        # a via leaves the path at its point, on the other layer
        if {($op == 6 || $op == 7) && $previous ne ""} {
          set previous [list [lindex $previous 0] "" ""]
        } else {
          set previous ""
        }
      } elseif {$op == 4 || $op == 5} {
        set layer [$decoder getLayer]
        set point [lrange [$decoder getPoint] 0 1]
        set half [expr {[$layer getWidth] / 2}]
        set extension [expr {$op == 5 ? [lindex [$decoder getPoint_ext] 2] : $half}]
        if {$previous ne "" && [lindex $previous 0] ne $point} {
          set start_extension [lindex $previous 2]
          if {$start_extension eq ""} {
            set start_extension $half
          }
          lappend segments [list $layer [lindex $previous 0] $point $start_extension $extension]
        }
        set previous [list $point $layer $extension]
      }
    }
    if {[llength $segments] > 0} {
      lappend runs $segments
    }
    set patches {}
    foreach segments $runs {
      for {set index 1} {$index < [llength $segments] - 1} {incr index} {
        lassign [lindex $segments $index] layer from to
        set length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
        if {$length <= $::short_jog_limit} {
          lappend patches [lindex $segments [expr {$index - 1}]] [lindex $segments [expr {$index + 1}]]
        }
      }
    }
    if {[llength $patches] == 0} {
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach patch [lsort -unique $patches] {
      lassign $patch layer from to from_extension to_extension
      set half [expr {[$layer getWidth] / 2}]
      lassign $from x1 y1
      lassign $to x2 y2
      # across the run half the width, along it each end's own extension
      if {$x1 == $x2} {
        set dx1 -$half
        set dx2 $half
        set dy1 [expr {$y1 < $y2 ? -$from_extension : $y2 - $y1 - $to_extension}]
        set dy2 [expr {$y1 < $y2 ? $y2 - $y1 + $to_extension : $from_extension}]
      } else {
        set dy1 -$half
        set dy2 $half
        set dx1 [expr {$x1 < $x2 ? -$from_extension : $x2 - $x1 - $to_extension}]
        set dx2 [expr {$x1 < $x2 ? $x2 - $x1 + $to_extension : $from_extension}]
      }
      $encoder newPath $layer ROUTED
      $encoder addPoint $x1 $y1
      $encoder addRect $dx1 $dy1 $dx2 $dy2
      puts "short jog run: [$net getName] [$layer getName] $x1 $y1 $x2 $y2"
      incr count
    }
    $encoder end
  }
  return $count
}

# The router can leave a slot narrower than the spacing rule between two pieces of one net: in the run at
# 700172a a 125 nm dogleg of clknet_leaf_8_lanes[2].lane_unit.aligner.clk ran 20 nm above a run of the same wire
# (three met1 spacing markers at sign-off, none in the router's own report). Each such slot gets a rectangle over
# the two pieces' common span. It lies between metal of the one net, so it brings no other net closer.
# whether pieces of the net's wire that span the slot across its gap cover it along its length
proc slot_covered {slot pieces} {
  lassign $slot layer x1 y1 x2 y2
  set across_x [expr {$x2 - $x1 < $y2 - $y1}]
  set open [list [expr {$across_x ? $y1 : $x1}] [expr {$across_x ? $y2 : $x2}]]
  foreach piece $pieces {
    lassign $piece other px1 py1 px2 py2
    if {$other ne $layer} {
      continue
    }
    if {$across_x} {
      if {$px1 > $x1 || $px2 < $x2} {
        continue
      }
      set from $py1
      set to $py2
    } else {
      if {$py1 > $y1 || $py2 < $y2} {
        continue
      }
      set from $px1
      set to $px2
    }
    set remaining {}
    foreach {low high} $open {
      if {$to <= $low || $from >= $high} {
        lappend remaining $low $high
        continue
      }
      if {$from > $low} {
        lappend remaining $low $from
      }
      if {$to < $high} {
        lappend remaining $to $high
      }
    }
    set open $remaining
    if {[llength $open] == 0} {
      return 1
    }
  }
  return 0
}

set via_pads [dict create]
proc fill_narrow_slots {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pieces {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {[set op [$decoder next]] != 12} {
      if {$op <= 2 || $op == 8} {
        set previous ""
      } elseif {$op == 6 || $op == 7} {
        # the path goes on from the via's point on the other layer
        if {$previous ne ""} {
          set previous [list [lindex $previous 0] via ""]
          lassign [lindex $previous 0] vx vy
          set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
          if {![dict exists $::via_pads $via]} {
            set pads {}
            foreach box [$via getBoxes] {
              set box_layer [$box getTechLayer]
              if {$box_layer ne "NULL" && [$box_layer getType] eq "ROUTING"} {
                lappend pads [list $box_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
              }
            }
            dict set ::via_pads $via $pads
          }
          foreach pad [dict get $::via_pads $via] {
            lassign $pad box_layer px1 py1 px2 py2
            lappend pieces [list $box_layer [expr {$vx + $px1}] [expr {$vy + $py1}] [expr {$vx + $px2}] [expr {$vy + $py2}]]
          }
        }
      } elseif {$op == 4 || $op == 5} {
        set layer [$decoder getLayer]
        set point [lrange [$decoder getPoint] 0 1]
        set half [expr {[$layer getWidth] / 2}]
        set extension [expr {$op == 5 ? [lindex [$decoder getPoint_ext] 2] : $half}]
        if {$previous ne "" && [lindex $previous 1] in [list $layer via] && [lindex $previous 0] ne $point} {
          lassign [lindex $previous 0] x1 y1
          lassign $point x2 y2
          set start_extension [expr {[lindex $previous 1] eq "via" ? $half : [lindex $previous 2]}]
          if {$x1 == $x2} {
            set low [expr {min($y1, $y2)}]
            set high [expr {max($y1, $y2)}]
            set low_extension [expr {$y1 < $y2 ? $start_extension : $extension}]
            set high_extension [expr {$y1 < $y2 ? $extension : $start_extension}]
            lappend pieces [list $layer [expr {$x1 - $half}] [expr {$low - $low_extension}] \
              [expr {$x1 + $half}] [expr {$high + $high_extension}]]
          } else {
            set low [expr {min($x1, $x2)}]
            set high [expr {max($x1, $x2)}]
            set low_extension [expr {$x1 < $x2 ? $start_extension : $extension}]
            set high_extension [expr {$x1 < $x2 ? $extension : $start_extension}]
            lappend pieces [list $layer [expr {$low - $low_extension}] [expr {$y1 - $half}] \
              [expr {$high + $high_extension}] [expr {$y1 + $half}]]
          }
        }
        set previous [list $point $layer $extension]
      }
    }
    set slots {}
    set total [llength $pieces]
    for {set i 0} {$i < $total} {incr i} {
      lassign [lindex $pieces $i] layer ax1 ay1 ax2 ay2
      set spacing [$layer getSpacing]
      for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
        lassign [lindex $pieces $j] other bx1 by1 bx2 by2
        if {$other ne $layer} {
          continue
        }
        set gap_x [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
        set gap_y [expr {max($ay1, $by1) - min($ay2, $by2)}]
        if {$gap_y > 0 && $gap_y < $spacing && $gap_x < 0} {
          set slot [list $layer [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] \
            [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]
        } elseif {$gap_x > 0 && $gap_x < $spacing && $gap_y < 0} {
          set slot [list $layer [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] \
            [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]
        } else {
          continue
        }
        if {![slot_covered $slot $pieces]} {
          lappend slots $slot
        }
      }
    }
    if {[llength $slots] == 0} {
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach slot [lsort -unique $slots] {
      lassign $slot layer x1 y1 x2 y2
      set cx [expr {($x1 + $x2) / 2 / 5 * 5}]
      set cy [expr {($y1 + $y2) / 2 / 5 * 5}]
      $encoder newPath $layer ROUTED
      $encoder addPoint $cx $cy
      $encoder addRect [expr {$x1 - $cx}] [expr {$y1 - $cy}] [expr {$x2 - $cx}] [expr {$y2 - $cy}]
      puts "narrow slot: [$net getName] [$layer getName] $x1 $y1 $x2 $y2"
      incr count
    }
    $encoder end
  }
  return $count
}

read_db $build_dir/eco_timing.odb
report_utilization $report_dir/final_utilization.txt

# decap where the rows have room, fill cells in what is left
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies
puts "bend corners: [fill_bend_corners]"
puts "short jog runs: [cover_short_jogs]"
puts "narrow slots: [fill_narrow_slots]"

# the detailed router leaves met3 pieces under the layer's minimum area at via-to-via jogs without reporting
# them: each gets a patch rectangle on its net, on a side that keeps the spacing to other nets
set met3 [[[ord::get_db] getTech] findLayer met3]
set tech_area [$met3 getArea]
set tech_spacing [expr {[$met3 getSpacing] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
write_def $build_dir/final_unpatched.def
set lefs [list $tech_lef $cell_lef $memory_lef]
# a Python with the klayout module
set klayout_python python3
foreach name {KLAYOUT_PYTHON PYTHON_EXE} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set klayout_python $::env($name)
    break
  }
}
exec $klayout_python scripts/min_area_patches.py --def $build_dir/final_unpatched.def \
  --tech $platform_dir/sky130hd.lyt {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] --layer met3 \
  --min-area $tech_area --spacing $tech_spacing --output $report_dir/final_patches.txt >@ stdout 2>@ stderr
puts "min-area patches: [apply_patches $report_dir/final_patches.txt]"
file delete $build_dir/final_unpatched.def

write_stage final
write_def $build_dir/final.def
