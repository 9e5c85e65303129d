# reset synchronizers without their shift-mode hold: a lane reset bit clears its lane's synchronizer directly,
# and core_rst_n clears the core synchronizer directly

# tie cells share the flop's name as a prefix, so only flops count
proc find_flop {block prefix} {
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\[ [ \\] ]} [$inst getName]]] == 0
        && [string match *__sdf* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no flop $prefix"
}

set block [ord::get_db_block]
set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1]

foreach lane {0 1 2 3} {
  set reset_bit [[[find_flop $block "regs.lane_reset\[$lane\]"] findITerm Q] getNet]
  set clear [odb::dbNet_create $block "bypass_removed_clear_$lane"]
  set gate [odb::dbInst_create $block $inverter "bypass_removed_inverter_$lane"]
  [$gate findITerm A] connect $reset_bit
  [$gate findITerm Y] connect $clear
  foreach stage {stage1 stage2} {
    set pin [[find_flop $block "lanes\[$lane\].lane_unit.lane_reset_sync.$stage"] findITerm RESET_B]
    $pin disconnect
    $pin connect $clear
  }
}

set port [[$block findBTerm core_rst_n] getNet]
foreach stage {stage1 stage2} {
  set pin [[find_flop $block "core_reset_sync.$stage"] findITerm RESET_B]
  $pin disconnect
  $pin connect $port
}
