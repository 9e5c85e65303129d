source flow/ctap/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl

read_stage pdn

set block [ord::get_db_block]

# hard blockages over every macro and its halo, which the placer and its timing buffers otherwise fill
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set units [$block getDbUnitsPerMicron]
    create_blockage -region [list [expr {[$box xMin] / double($units) - $macro_halo}] \
      [expr {[$box yMin] / double($units) - $macro_halo}] [expr {[$box xMax] / double($units) + $macro_halo}] \
      [expr {[$box yMax] / double($units) + $macro_halo}]]
  }
}

global_placement -timing_driven -density $place_density

# clock domain of every scan flop: a lane clock mux or the core clock port
set unit_report $report_dir/synth_units.txt
set first_stages [lmap path [concat [unit_instances $unit_report ctap_sync] [unit_instances $unit_report ctap_reset_sync]] {
  string cat $path .stage1
}]
set domains [dict create]
set first {}
foreach flop [flops_of $block {^sky130_fd_sc_hd__sdf}] {
  set root [clock_root [$flop findITerm CLK]]
  if {[regexp {^lanes\[(\d+)\]\.lane_unit\.clock_mux\.} $root -> lane]} {
    set domain $lane
  } elseif {$root eq "core_clk"} {
    set domain core
  } else {
    error "flop [$flop getName] is clocked from '$root'"
  }
  set name [plain_name [$flop getName]]
  set synchronizer 0
  foreach prefix $first_stages {
    if {[string first $prefix $name] == 0} {
      set synchronizer 1
      break
    }
  }
  if {$synchronizer} {
    lappend first [list $flop $domain]
  } else {
    dict lappend domains $domain $flop
  }
}

# lanes 0 to 3 in chains 0 to 3, the core domain in four chains from west to east
set chains {}
foreach lane {0 1 2 3} {
  lappend chains [loop_order [dict get $domains $lane] $scan_strip]
}
set core [lsort -command {apply {{first second} {
  expr {[lindex [inst_centre $first] 0] - [lindex [inst_centre $second] 0]}
}}} [dict get $domains core]]
set quarter [expr {([llength $core] + 3) / 4}]
foreach index {0 1 2 3} {
  lappend chains [loop_order [lrange $core [expr {$index * $quarter}] [expr {($index + 1) * $quarter - 1}]] $scan_strip]
}

# a synchronizer's first stage shifts straight into its second, so no chain ends on it
foreach entry $first {
  lassign $entry flop domain
  set next [second_stage $flop]
  if {$next eq "NULL"} {
    error "no second stage after [$flop getName]"
  }
  set placed 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set position [lsearch -exact [lindex $chains $index] $next]
    if {$position >= 0} {
      if {$domain ne "core" && $index != $domain || $domain eq "core" && $index < 4} {
        error "[$flop getName] and its second stage are in different clock domains"
      }
      lset chains $index [linsert [lindex $chains $index] $position $flop]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "second stage of [$flop getName] is in no chain"
  }
}

# stitch: scan_in to the head, each output to the next shift input, the tail to scan_out behind scan_en
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster $scan_out_gate]
set core_area [$block getCoreArea]
set stream [open $build_dir/scan_chains.txt w]
puts $stream "chain order instance"
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order 0
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set previous [[$flop findITerm Q] getNet]
    puts $stream "$index $order [plain_name [$flop getName]]"
    incr order
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  set output [odb::dbNet_create $block "scan_out\[$index\]"]
  $port connect $output
  if {[llength [$tie getITerms]] + [llength [$tie getBTerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $output
  set pin [[lindex [$port getBPins] 0] getBBox]
  $gate setLocation [$core_area xMin] [$pin yMin]
  $gate setPlacementStatus PLACED
}
close $stream

# shift enable tree, balanced like a clock because it reaches every flop
unbuffer_net $scan_enable
clock_tree_synthesis -clk_nets scan_en -root_buf $scan_enable_root -buf_list $scan_enable_buffers \
  -sink_clustering_enable -sink_clustering_size $scan_enable_cluster -sink_clustering_max_diameter $scan_enable_diameter \
  -dont_use_dummy_load

# the placer stops at 10% overflow and the shift enable buffers sit where the tree puts them, so cells left
# inside a halo move to its nearest edge
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set steps [list [list [expr {$x0 - [$box xMax]}] 0] [list [expr {$x1 - [$box xMin]}] 0] \
      [list 0 [expr {$y0 - [$box yMax]}]] [list 0 [expr {$y1 - [$box yMin]}]]]
    set step [lindex [lsort -command {apply {{a b} {
      expr {abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1])}
    }}} $steps] 0]
    $inst setLocation [expr {[$box xMin] + [lindex $step 0]}] [expr {[$box yMin] + [lindex $step 1]}]
    incr moved
    break
  }
}
set stream [open $report_dir/global_place_halos.txt w]
puts $stream "cells moved out of macro halos after global placement: $moved"
close $stream

connect_supplies

write_stage global_place
