source flow/lib/scan.tcl
source flow/lib/clock_parity.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
check_clock_parity $block
puts "PASS clock parity: every register and memory clock pin behind an even count of inversions in func and shift"

# the same tree with one trunk stage taken out must fail
set stage [$block findNet core_clk_trunk_1]
set drivers [lmap iterm [$stage getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
set input [[[lindex $drivers 0] findITerm A] getNet]
foreach iterm [$stage getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}
foreach inst $drivers {
  odb::dbInst_destroy $inst
}
if {![catch {check_clock_parity $block} message]} {
  error "FAIL clock parity passes the tree with the stage that drives core_clk_trunk_1 taken out"
}
puts "PASS clock parity fails on the tree with the stage that drives core_clk_trunk_1 taken out: $message"
