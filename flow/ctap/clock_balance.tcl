# Clock balance on extracted parasitics: the tree stage sizes its branch drivers and leaves on placement
# estimates, which miss single branches by up to 0.3 ns once routed. Here each clock gate, branch driver and
# leaf whose registers' mean arrival lies off its domain's mean by more than the tolerance takes the master that
# lands nearest that mean, the branch drivers once more at the end. A swap keeps the routed nets' parasitics, so
# each candidate is timed as routed, which also makes the weak and slow masters safe to offer here.

set balance_branches {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
}
set balance_leaves {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# A memory leaf drives one 6.9 fF clock pin, so its size barely moves that pin, and the banks' pins were the
# earliest of the core tree (lane 2's bank 0 at 2.752 ns against a mean of 3.15 ns at ss in r21t, setting the func
# skew at 0.700 ns). Memory leaves may also take delay buffers.
set balance_memory_leaves [concat $balance_leaves {
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
}]
set balance_gates {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set balance_tolerance 0.04
set balance_slew_limit 0.17

proc balance_loads {inst} {
  set pins {}
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# register and macro clock pins below a cell, through buffers
proc balance_sinks {inst} {
  set sinks {}
  foreach iterm [balance_loads $inst] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {__(clkbuf|clkdlybuf4s\d+|dlygate4sd\d|buf)_} [$master getName]]} {
      lappend sinks {*}[balance_sinks [$iterm getInst]]
    } elseif {[$master isBlock] || [$iterm getMTerm] eq [$master findMTerm CLK]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc balance_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A register's clock pin counts its rising edge. A memory captures on the rising edge of its clock and launches
# its read data on the falling edge (its Liberty's setup_rising and falling_edge arcs), and the falling edge,
# which the clock report reads, came 0.34 ns before the rising one behind a clkbuf_1 branch driver in r22, so a
# memory pin counts the mean of both edges' latencies (the falling arrival less the clock's falling edge).
proc balance_time {iterm} {
  set pin [balance_pin $iterm]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return [get_property $pin arrival_max_rise]
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] has [llength $clocks] clocks"
  }
  set fall_edge [sta::time_sta_ui [[lindex $clocks 0] time fall]]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_max_fall] - $fall_edge) / 2.0}
}

proc balance_mean {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [balance_time $iterm]}]
  }
  expr {$total / [llength $iterms]}
}

proc balance_spread {iterms} {
  set times [lmap iterm $iterms {balance_time $iterm}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  format "min %.3f max %.3f mean %.3f spread %.3f ns" $low $high [balance_mean $iterms] [expr {$high - $low}]
}

proc balance_slew {iterms} {
  tcl::mathfunc::max {*}[lmap iterm $iterms {
    set pin [balance_pin $iterm]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
  }]
}

proc balance_cell {inst masters target sinks slew_limit} {
  set original [[$inst getMaster] getName]
  set best [list [expr {abs([balance_mean $sinks] - $target)}] $original]
  if {[lindex $best 0] <= $::balance_tolerance} {
    return ""
  }
  foreach master $masters {
    if {$master eq $original} {
      continue
    }
    replace_cell [get_cells [$inst getName]] $master
    set error [expr {abs([balance_mean $sinks] - $target)}]
    if {$error < [lindex $best 0] && [balance_slew $sinks] <= $slew_limit} {
      set best [list $error $master]
    }
  }
  replace_cell [get_cells [$inst getName]] [lindex $best 1]
  if {[lindex $best 1] eq $original} {
    return ""
  }
  return [list $original [lindex $best 1]]
}

# domains by the tree script's cell names, in func mode at the slow corner
proc balance_clock_tree {report} {
  global balance_branches balance_leaves balance_gates balance_slew_limit
  set stream [open $report w]
  set_case_analysis 0 [get_ports scan_mode]
  set cells [dict create]
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(core_clk|lane\d_clock)_(branch|leaf|gated_leaf|memory)_\d+$} [$inst getName] -> domain kind]} {
      dict lappend cells $domain,[expr {$kind eq "branch" ? "branch" : "leaf"}] $inst
      # a gate above gated leaves belongs to their domain
      if {$kind eq "gated_leaf"} {
        set driver [[$inst findITerm A] getNet]
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal] && [string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            dict set gates $domain,[[$iterm getInst] getName] [$iterm getInst]
          }
        }
      }
    }
  }
  dict for {key inst} $gates {
    dict lappend cells [lindex [split $key ,] 0],gate $inst
  }
  foreach domain {core_clk lane0_clock lane1_clock lane2_clock lane3_clock} {
    set sinks {}
    foreach kind {branch leaf} {
      if {[dict exists $cells $domain,$kind]} {
        foreach inst [dict get $cells $domain,$kind] {
          if {$kind eq "leaf"} {
            lappend sinks {*}[balance_sinks $inst]
          }
        }
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set target [balance_mean $sinks]
    puts $stream [format "%s before: %d pins below leaves, %s" $domain [llength $sinks] [balance_spread $sinks]]
    foreach kind {gate branch leaf branch} masters [list $balance_gates $balance_branches $balance_leaves $balance_branches] \
        limit [list $balance_slew_limit $balance_slew_limit $balance_slew_limit $balance_slew_limit] {
      if {![dict exists $cells $domain,$kind]} {
        continue
      }
      foreach inst [dict get $cells $domain,$kind] {
        set pins [balance_sinks $inst]
        if {[llength $pins] == 0} {
          continue
        }
        set before [balance_mean $pins]
        set options [expr {[string match *_memory_* [$inst getName]] ? $::balance_memory_leaves : $masters}]
        set change [balance_cell $inst $options $target $pins $limit]
        if {$change ne ""} {
          puts $stream [format "  %s %s: %s -> %s, mean %.3f -> %.3f ns" $kind [$inst getName] {*}$change \
            $before [balance_mean $pins]]
        }
      }
    }
  }
  foreach domain {core_clk lane0_clock lane1_clock lane2_clock lane3_clock} {
    set sinks {}
    if {[dict exists $cells $domain,leaf]} {
      foreach inst [dict get $cells $domain,leaf] {
        lappend sinks {*}[balance_sinks $inst]
      }
      puts $stream [format "%s after: %s" $domain [balance_spread $sinks]]
    }
  }
  unset_case_analysis [get_ports scan_mode]
  close $stream
}
