# every register and memory clock pin with its arrival and the chain of drivers up to the port, each with its
# output's arrival (the earlier of the two edges, so inverter stages read for the rising clock), one line a pin
source scripts/corner_session.tcl

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc output_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  format %.3f [expr {min([get_property $pin arrival_${::side}_rise], [get_property $pin arrival_${::side}_fall])}]
}

# the lane muxes pass A0 in func and A1 in shift
set mux_input [expr {$::env(CHECK_MODE) eq "shift" ? "A1" : "A0"}]
set stream [open $::env(CHECK_OUT) w]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set chain {}
  set current $iterm
  for {set depth 0} {$depth < 14} {incr depth} {
    set driver [driver_of $current]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
    lappend chain "[$inst getName]:$master:[output_arrival $driver]"
    set current ""
    foreach input [$inst getITerms] {
      set name [[$input getMTerm] getName]
      if {![$input isInputSignal] || $name ni {A A0 A1 CLK}} {
        continue
      }
      if {[string match *clock_mux* [$inst getName]] && $name ne $mux_input} {
        continue
      }
      set net [$input getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set current $input
        break
      }
    }
    if {$current eq ""} {
      break
    }
  }
  puts $stream "[[$iterm getInst] getName] [format %.3f [get_property $pin arrival_${side}_rise]] [join $chain { }]"
}
close $stream
