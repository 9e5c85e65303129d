# Port-path registers (data from or to time_bus, reg_ or st_ ports through logic only) take their port budgets
# from the mean clock arrival of that group, and each must lie within 0.2 ns of it at the slow corner.
# The step below runs in the second ECO session and again in the third, each time before that session's route.
# A register further than the window less a margin from the group's mean, early or late, has its branch driver
# and then, if it is still out, its leaf driver resized: each takes the master that brings all port-path
# registers below it nearest the mean (the largest distance of any of them), if that is nearer than now, keeps
# every clock pin below it within the core tree's earliest and latest arrivals as measured, and keeps their slew
# within the clock balance's limit. A cell is sized once per session.
# Why all registers below a cell count: in the run at 94cae33 (r23) the step sized core_clk_branch_1287 from
# clkbuf_1 to clkbuf_4 for regs.reg_rdata[15] (+0.187 ns) alone, and time_spine.input_register[40] below the
# same branch ended at -0.229 ns, the earliest pin of the core tree.
# Why the margin: a whole route after the step moves the group's registers about their mean (bba1c28's trial:
# input_register[5] from +0.187 to +0.214 ns; in r23 drain.st_data[125] from within 0.15 ns to +0.219 ns over
# the second session's route and the third's), so the step acts from the window less the margin, and the third
# session, whose route is the last, judges the group again.
# History of the masters: in the run at ec444d0 (r19) a clkbuf_2 branch above time_spine.input_register[52]
# left it +0.302 ns late, as a clkbuf_4 the group read -0.181 to +0.191 ns and as a clkbuf_8 it overshot to
# -0.250 ns; in r22 the delay buffer core_clk_branch_1281 (dlygate4sd2_1, 0.79 ns) left input_register[0]
# +0.327 ns late.
set port_window 0.2
set port_margin 0.08
set port_branch_masters {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1
}
set port_leaf_masters {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}

proc port_registers {} {
  set ports [get_ports {time_bus* reg_* st_*}]
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "no time bus, register port or storage link ports"
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs all] \
      [get_fanin -to $outputs -startpoints_only -flat -trace_arcs all]] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  return $registers
}

# Measures the core tree in func mode at the slow corner. ::port_arrivals holds, by database instance name, each
# register's arrival as measured and its rising arrival in the timer then, so that later arrivals follow from
# the timer's change; ::port_group names the port-path registers; returns the group's mean and the core tree's
# earliest and latest register arrivals. The caller holds the timer in func mode (port_func_mode).
proc port_measure {} {
  set registers [port_registers]
  lassign [::clock_arrival::measure core_clk] name pins means
  set ::port_arrivals [dict create]
  set ::port_group [dict create]
  set low inf
  set high -inf
  set total 0.0
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [sta::time_sta_ui [dict get $corners slow]]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    dict set ::port_arrivals [$inst getName] [list $pin $arrival [get_property $pin arrival_max_rise]]
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      dict set ::port_group [$inst getName] 1
      set total [expr {$total + $arrival}]
    }
  }
  if {[dict size $::port_group] == 0} {
    error "no port-path register has a clock arrival at the slow corner"
  }
  list [expr {$total / [dict size $::port_group]}] $low $high
}

# a register's arrival now, by its database instance name
proc port_arrival {name} {
  lassign [dict get $::port_arrivals $name] pin arrival rise
  expr {$arrival + [get_property $pin arrival_max_rise] - $rise}
}

# the measured registers below a cell, by database instance name
proc port_cell_registers {inst} {
  set names {}
  foreach iterm [balance_sinks $inst] {
    set name [[$iterm getInst] getName]
    if {[dict exists $::port_arrivals $name]} {
      lappend names $name
    }
  }
  return $names
}

# the largest distance from the mean of the port-path registers among names, and whether every register among
# them lies within the core tree's range and their slew within the limit
proc port_cell_state {names mean low high slew_limit} {
  set worst 0.0
  set inside 1
  set slew 0.0
  foreach name $names {
    set arrival [port_arrival $name]
    if {[dict exists $::port_group $name]} {
      set worst [expr {max($worst, abs($arrival - $mean))}]
    }
    if {$arrival < $low - 1e-4 || $arrival > $high + 1e-4} {
      set inside 0
    }
    set pin [lindex [dict get $::port_arrivals $name] 0]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  list $worst [expr {$inside && $slew <= $slew_limit}]
}

proc port_size_cell {inst masters mean low high} {
  set names [port_cell_registers $inst]
  if {[llength $names] == 0} {
    error "no measured register below [$inst getName]"
  }
  set original [[$inst getMaster] getName]
  lassign [port_cell_state $names $mean $low $high inf] distance
  set best [list $distance $original]
  foreach master $masters {
    if {$master eq $original} {
      continue
    }
    replace_cell [sta::find_instance [$inst getName]] $master
    lassign [port_cell_state $names $mean $low $high $::balance_slew_limit] distance allowed
    if {$allowed && $distance < [lindex $best 0]} {
      set best [list $distance $master]
    }
  }
  replace_cell [sta::find_instance [$inst getName]] [lindex $best 1]
  list $original {*}[lreverse $best]
}

# the leaf and branch drivers above a register's clock pin, each "" where the driver is no buffer of its kind
proc port_drivers {name} {
  set drivers {}
  set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
  foreach level {leaf branch} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !([string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]] ||
        ($level eq "branch" && [regexp {__(clkdlybuf4s\d+|dlygate4sd\d)_} [[$driver getMaster] getName]]))} {
      lappend drivers ""
      break
    }
    lappend drivers $driver
    set net [[$driver findITerm A] getNet]
  }
  while {[llength $drivers] < 2} {
    lappend drivers ""
  }
  return $drivers
}

# the port-path registers off the mean by more than the window less the margin, as "name offset" pairs, latest
# distance first
proc port_registers_off {mean} {
  set off {}
  foreach name [dict keys $::port_group] {
    set over [expr {[port_arrival $name] - $mean}]
    if {abs($over) > $::port_window - $::port_margin} {
      lappend off [list $name $over]
    }
  }
  lsort -decreasing -command port_by_distance $off
}

proc port_by_distance {a b} {
  set a [expr {abs([lindex $a 1])}]
  set b [expr {abs([lindex $b 1])}]
  expr {$a < $b ? -1 : $a > $b ? 1 : 0}
}

# the number of port-path registers off the mean by more than the window less the margin
proc port_count_off {} {
  port_func_mode 1
  lassign [port_measure] mean low high
  set count [llength [port_registers_off $mean]]
  port_func_mode 0
  return $count
}

proc port_func_mode {on} {
  if {$on} {
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
  } else {
    unset_case_analysis [get_ports {scan_mode scan_en}]
  }
}

proc size_port_branches {report} {
  global port_branch_masters port_leaf_masters
  set stream [open $report w]
  port_func_mode 1
  lassign [port_measure] mean low high
  puts $stream [format "%d port-path registers, mean arrival at the slow corner %.3f ns, core tree %.3f to %.3f ns" \
    [dict size $::port_group] $mean $low $high]
  set sized {}
  foreach entry [port_registers_off $mean] {
    lassign $entry name
    lassign [port_drivers $name] leaf branch
    foreach level {branch leaf} cell [list $branch $leaf] masters [list $port_branch_masters $port_leaf_masters] {
      set over [expr {[port_arrival $name] - $mean}]
      if {abs($over) <= $::port_window - $::port_margin} {
        break
      }
      if {$cell eq ""} {
        puts $stream [format "%s %+.3f ns: its %s driver is no clock or delay buffer" $name $over $level]
        continue
      }
      if {[$cell getName] in $sized} {
        puts $stream [format "%s %+.3f ns: %s %s %s sized before" $name $over $level [$cell getName] \
          [[$cell getMaster] getName]]
        continue
      }
      lappend sized [$cell getName]
      lassign [port_size_cell $cell $masters $mean $low $high] old new distance
      puts $stream [format "%s %+.3f ns: %s %s %s -> %s, port-path registers below it within %.3f ns of the mean" \
        $name $over $level [$cell getName] $old $new $distance]
    }
  }
  set after [port_registers_off $mean]
  puts $stream [format "after: %d port-path registers off the mean by more than %.3f ns (mean as measured)" \
    [llength $after] [expr {$::port_window - $::port_margin}]]
  foreach entry $after {
    puts $stream [format "  %s %+.3f ns" {*}$entry]
  }
  port_func_mode 0
  close $stream
}
