source flow/ctap/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/floorplan.tcl

read_db $build_dir/scan.odb
read_libraries

set db [ord::get_db]
set block [ord::get_db_block]

# core from the synthesized cells and the memories at the starting utilization
set memories {}
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memories $inst
    set memory_area [expr {$memory_area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
}
set cell_area [[odb::dbDoubleProperty_find $block synth_cell_area] getValue]
set core_area [expr {($cell_area + $memory_area) / $core_utilization}]

foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [microns $block [$site_master getWidth]]
set row_height [microns $block [$site_master getHeight]]
set core_width [snap [expr {sqrt($core_area * $core_aspect)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_tracks

set core [$block getCoreArea]
set core_box [list [microns $block [$core xMin]] [microns $block [$core yMin]] \
  [microns $block [$core xMax]] [microns $block [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top

# bands and columns keep the planned proportions of the outline
set memory_master_object [$db findMaster $memory_master]
set memory_width [microns $block [$memory_master_object getWidth]]
set memory_height [microns $block [$memory_master_object getHeight]]
set free_height [expr {$core_top - $core_bottom - 2 * $memory_height}]
set band_scale [expr {$free_height / ($south_band + $middle_channel + $north_band)}]

# memory top edges 0.8 um above a 6.9 um grid line, since offsets of 2.5 and 3.6 um overflowed in global routing
set bank_top(0) [snap [expr {$core_bottom + $south_band * $band_scale + $memory_height}] $macro_y_pitch $macro_y_offset]
set bank_top(1) [snap [expr {$bank_top(0) + $middle_channel * $band_scale + $memory_height}] $macro_y_pitch $macro_y_offset]
set bank_row(0) [expr {round(($bank_top(0) - $memory_height) * 1000) / 1000.0}]
set bank_row(1) [expr {round(($bank_top(1) - $memory_height) * 1000) / 1000.0}]
set column_scale [expr {($core_right - $core_left) / ($west_region + 4 * $lane_column)}]
set column_width [expr {$lane_column * $column_scale}]
set column_start [expr {$core_left + $west_region * $column_scale}]

# each lane's two banks stacked at the west side of its column, orientation N
set placed {}
foreach inst $memories {
  if {[[$inst getMaster] getName] ne $memory_master} {
    error "unexpected block [$inst getName]"
  }
  regexp {lanes\\?\[(\d+)\\?\]\.lane_unit\.bank(\d)\.} [$inst getName] -> lane bank
  set x [snap [expr {$column_start + $lane * $column_width}] $site_width $core_left]
  place_macro -macro_name [$inst getName] -location [list $x $bank_row($bank)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend placed [list $x $bank_row($bank) [expr {$x + $memory_width}] [expr {$bank_row($bank) + $memory_height}]]
}

# spacing between memories, and no row slivers between them or against the core edge
foreach box $placed {
  lassign $box x0 y0 x1 y1
  set gaps [list [expr {$x0 - [lindex $core_box 0]}] [expr {[lindex $core_box 2] - $x1}] \
    [expr {$y0 - [lindex $core_box 1]}] [expr {[lindex $core_box 3] - $y1}]]
  foreach other $placed {
    if {$other eq $box} {
      continue
    }
    lassign $other u0 v0 u1 v1
    if {$u0 < $x1 && $x0 < $u1} {
      lappend gaps [expr {max($v0 - $y1, $y0 - $v1)}]
    }
    if {$v0 < $y1 && $y0 < $v1} {
      lappend gaps [expr {max($u0 - $x1, $x0 - $u1)}]
    }
  }
  foreach gap $gaps {
    if {$gap < 0 || ($gap > 0 && $gap < max($short_row_limit, $macro_spacing))} {
      error "memory at $box leaves a gap of $gap um"
    }
  }
}

# soft blockages keep global placement out of the channel between each lane's two banks
foreach box $placed {
  lassign $box x0 y0 x1 y1
  foreach other $placed {
    lassign $other u0 v0 u1 v1
    if {$u0 == $x0 && $v0 > $y1} {
      create_blockage -region [list $x0 $y1 $x1 $v0] -soft
    }
  }
}

# lane pins centred on their columns, clock amid the data, back channel at the east end
foreach lane {0 1 2 3} {
  set data [port_bits $block "lane${lane}_data*"]
  set names [concat [lrange $data 0 9] lane${lane}_clk [lrange $data 10 end] lane${lane}_bc]
  set centre [expr {$column_start + ($lane + 0.5) * $column_width}]
  place_pin_row $block $names south [expr {$centre - [pin_row_length $block [llength $names] south] / 2}]
}

# storage link centred on the north edge, above the drain
set names [concat st_ready st_valid st_restart [port_bits $block st_lane*] [port_bits $block st_data*]]
set centre [expr {($core_left + $core_right) / 2}]
place_pin_row $block $names north [expr {$centre - [pin_row_length $block [llength $names] north] / 2}]

# west edge: scan and reset below the clock, which is level with the middle channel, then time and registers
set clock_y [expr {($bank_row(0) + $memory_height + $bank_row(1)) / 2}]
set names [concat [port_bits $block scan_mode] [port_bits $block scan_en] [port_bits $block scan_in*] \
  [port_bits $block scan_out*] core_rst_n core_clk]
set top [place_pin_row $block $names west [expr {$clock_y - [pin_row_length $block [llength $names] west]}]]
set names [concat [port_bits $block time_bus*] [port_bits $block reg_req] [port_bits $block reg_write] \
  [port_bits $block reg_addr*] [port_bits $block reg_wdata*] [port_bits $block reg_ack] [port_bits $block reg_rdata*]]
set pitch [pin_row_length $block 2 west]
place_pin_row $block $names west [expr {$top + $pitch}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# taps, with rows cut around the memories and no short rows left
tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $short_row_limit

# each lane clock root mux sits in the first row at its clock pin, clear of the taps there
set first_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
set row_box [$first_row getBBox]
set row_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
    lappend row_cells [list [$box xMin] [$box xMax]]
  }
}
set site_dbu [$site_master getWidth]
foreach lane {0 1 2 3} {
  set port [$block findBTerm lane${lane}_clk]
  set mux [[lindex [[$port getNet] getITerms] 0] getInst]
  set width [[$mux getMaster] getWidth]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {[$row_box xMin] + ([$pin xCenter] - $width / 2 - [$row_box xMin]) / $site_dbu * $site_dbu}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach cell $row_cells {
      if {[lindex $cell 0] < $x + $width && $x < [lindex $cell 1]} {
        set x [expr {$x + $site_dbu}]
        set moved 1
        break
      }
    }
  }
  $mux setOrient [$first_row getOrient]
  $mux setLocation $x [$row_box yMin]
  $mux setPlacementStatus FIRM
  lappend row_cells [list $x [expr {$x + $width}]]
}

connect_supplies

set stream [open $report_dir/floorplan.txt w]
puts $stream [format "synthesized cell area %.1f um2" $cell_area]
puts $stream [format "memory area %.1f um2 in %d memories" $memory_area [llength $memories]]
puts $stream [format "core %.2f x %.2f um at %.2f %.2f, die %.2f x %.2f um" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $core_left $core_bottom $die_width $die_height]
puts $stream [format "bank rows at y %.2f and %.2f um, columns %.2f um wide from x %.2f um" \
  $bank_row(0) $bank_row(1) $column_width $column_start]
close $stream

write_stage floorplan
