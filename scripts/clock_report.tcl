source scripts/corner_session.tcl

# the edge at a clock pin that launches data
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

set stream [open $::env(CHECK_OUT) w]
puts $stream "mode $::env(CHECK_MODE)"
puts $stream "corner $corner $side"
puts $stream "database $database"
puts $stream "parasitics $parasitics"
puts $stream "clock_tree_leaves $clock_tree_leaves"
foreach clock [all_clocks] {
  puts $stream "clock [get_name $clock]"
}

# every register and macro clock pin, with each clock's arrival of its active edge
set registers [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macro" : "register"}]
  dict set registers [get_full_name [$pin instance]] $name
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    error "$name launches nothing"
  }
  set found [dict create]
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
    if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  if {[dict size $found] == 0} {
    puts $stream "unclocked $kind $name"
  }
  dict for {clock time} $found {
    puts $stream [format "sink %s %s %s %.4f" $clock $kind $name $time]
  }
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  puts $stream [format "slew %s %.4f" $name $slew]
}

# registers on port paths: data from or to the time bus, register port or storage link through logic only
set ports [get_ports {time_bus* reg_* st_*}]
set inputs [get_ports -quiet -filter "direction == input" $ports]
set outputs [get_ports -quiet -filter "direction == output" $ports]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  error "no time bus, register port or storage link ports"
}
set pins [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs all] \
  [get_fanin -to $outputs -startpoints_only -flat -trace_arcs all]]
set listed [dict create]
foreach pin $pins {
  if {[$pin is_top_level_port]} {
    continue
  }
  set instance [get_full_name [$pin instance]]
  if {[dict exists $registers $instance] && ![dict exists $listed $instance]} {
    dict set listed $instance 1
    puts $stream "port_register [dict get $registers $instance]"
  }
}
puts $stream end
close $stream
