source flow/ctap/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $memory_lef
read_libraries
read_verilog $build_dir/synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# the floorplan is sized from the netlist as synthesized
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
odb::dbDoubleProperty_create $block synth_cell_area [expr {$cell_area / double([$block getDbUnitsPerMicron]) ** 2}]

set stray [flops_of $block {__(df[^rsx]|df[rsx][^t]|dfrtn|edf|sdf|sedf|dl[xr])}]
if {[llength $stray] > 0} {
  error "flops without a scan twin: [lmap inst [lrange $stray 0 9] {$inst getName}]"
}

# scan twins, with shift enable and chains connected after global placement
set swapped [dict create]
foreach flop [flops_of $block {^sky130_fd_sc_hd__df(rtp|stp|xtp)_[0-9]+$}] {
  set name [$flop getName]
  set master [[$flop getMaster] getName]
  set twin [$db findMaster [string map {__df __sdf} $master]]
  $flop rename "$name.plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $flop
  dict incr swapped [$twin getName]
}

set stream [open $report_dir/scan_replace.txt w]
puts $stream [format "synthesized cell area %.1f um2" [[odb::dbDoubleProperty_find $block synth_cell_area] getValue]]
dict for {master count} $swapped {
  puts $stream [format "%-28s %6d" $master $count]
}
close $stream

write_stage scan
write_verilog $build_dir/scan.v
