# inverting cells between a clock pin and its port, with each lane mux on the input of the given mode
proc clock_inversions {iterm mode} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [[net_driver $net] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {__(clk)?inv_} $master]} {
      incr count
    }
    if {[string match *__mux2_* $master]} {
      set input [$driver findITerm [expr {$mode eq "shift" ? "A1" : "A0"}]]
    } elseif {[string match *__sdlclkp_* $master]} {
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no path to a clock port"
  }
  return $count
}

# register and memory clock pins behind an odd count of inversions, in either mode
proc check_clock_parity {block} {
  set odd {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins [list [$inst findITerm clk0] [$inst findITerm clk1]]
    } elseif {[$master findMTerm CLK] ne "NULL" && ![string match *__sdlclkp_* [$master getName]]} {
      set pins [list [$inst findITerm CLK]]
    } else {
      continue
    }
    foreach iterm $pins {
      foreach mode {func shift} {
        if {[clock_inversions $iterm $mode] % 2} {
          lappend odd "[$inst getName]/[[$iterm getMTerm] getName] in $mode"
        }
      }
    }
  }
  if {[llength $odd] > 0} {
    error "[llength $odd] clock pins behind an odd count of inversions, first [lindex $odd 0]"
  }
}
