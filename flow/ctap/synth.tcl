source flow/ctap/setup.tcl
package require json
yosys -import

proc liberty_cells {lib patterns} {
  set names {}
  set stream [open $lib]
  foreach {match name} [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $stream]] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  close $stream
  return $names
}

set cell_lib $corner_lib(slow)
set memory_lib_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${memory_master}_TT_1p8V_25C.lib

# cells and memories stay as instantiated
read_liberty -lib $cell_lib
read_liberty -lib $memory_lib_kit

# every unit instance becomes a module of its own, so equal lanes are never merged
set stream [open design.json]
set description [json::json2dict [read $stream]]
close $stream
read_slang --top $design --keep-hierarchy --ignore-assertions -j $::env(FLOW_THREADS) {*}[dict get $description files]
hierarchy -check -top $design

# generic synthesis, hierarchy kept
synth -top $design -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire t:\$_*DFF*

# flops
set flop_args {}
foreach cell [liberty_cells $cell_lib [concat $dont_use_cells $flop_dont_use]] {
  lappend flop_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$flop_args
opt
setundef -zero

# logic for speed at the slow corner
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $synth_driver"
puts $constraint "set_load $synth_load_ff"
close $constraint
set logic_args {}
foreach cell [liberty_cells $cell_lib $dont_use_cells] {
  lappend logic_args -dont_use $cell
}
abc -D $synth_period_ps -liberty $cell_lib -constr $constraint_file {*}$logic_args
opt_clean -purge

# names survive flattening only where they are public
yosys rename -enumerate -pattern _%_

# per-unit report, before the units dissolve
tee -q -o $report_dir/synth_stat.json stat -json -liberty $cell_lib -liberty $memory_lib_kit
exec python3 scripts/unit_report.py $report_dir/synth_stat.json $design > $report_dir/synth_units.txt

# flat netlist
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
opt_clean -purge
tee -o $report_dir/synth_check.txt check -assert
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib -liberty $memory_lib_kit
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
