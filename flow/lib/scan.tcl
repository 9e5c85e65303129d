proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc flops_of {block pattern} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# instance paths of a unit, from the synthesis unit report
proc unit_instances {report unit} {
  set paths {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 6 && [lindex $line 1] eq $unit} {
      lappend paths [lindex $line 0]
    }
  }
  close $stream
  return $paths
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port or lane clock mux at the root of a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {__mux2_} { return [plain_name [$inst getName]] }
      {__s?dlclkp_} { set iterm [$inst findITerm CLK] }
      {__(clk)?(buf|inv)} { set iterm [$inst findITerm A] }
      default { error "clock of [$iterm getName] passes $master" }
    }
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# west to east in the southern half, back east to west in the northern half, in strips
proc loop_order {flops strip} {
  set block [ord::get_db_block]
  set strip [expr {round($strip * [$block getDbUnitsPerMicron])}]
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[inst_centre $inst]]
  }
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set south {}
  set north {}
  foreach point $points {
    if {[lindex $point 2] < $middle} {
      lappend south $point
    } else {
      lappend north $point
    }
  }
  set order {}
  foreach half [list $south $north] direction {1 -1} {
    set columns [dict create]
    foreach point $half {
      dict lappend columns [expr {$direction * ([lindex $point 1] / $strip)}] $point
    }
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set sorted [lsort -integer -index 2 [dict get $columns $column]]
      if {!$upward} {
        set sorted [lreverse $sorted]
      }
      foreach point $sorted {
        lappend order [lindex $point 0]
      }
      set upward [expr {!$upward}]
    }
  }
  return $order
}

# the flop whose data input is the first stage's output, through buffers
proc second_stage {flop} {
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D" && [regexp {__sdf} $master]} {
        return [$iterm getInst]
      }
      if {$pin eq "A" && [regexp {__(clk)?buf_} $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return NULL
}

# take out the buffers that repair has hung below a net, moving their loads back onto it
proc unbuffer_net {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        foreach load [$output getITerms] {
          if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
        break
      }
    }
  }
  return $removed
}
