source scripts/corner_session.tcl

proc arrival {pin side edge} {
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $side $edge arrival at [get_full_name $pin]"
  }
  return $value
}

set stream [open $::env(CHECK_OUT) w]
puts $stream "corner $corner $side"
puts $stream "database $database"
puts $stream "parasitics $parasitics"
puts $stream "constraints $sdc"
puts $stream "clock_tree_leaves $clock_tree_leaves"

foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {![regexp {^lanes\[(\d+)\]\.lane_unit\.aligner\.capture\[\d+\]} $name -> lane]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }

  # data pin back to its lane pin, through buffers only
  set iterm [$inst findITerm D]
  set port ""
  while {$port eq ""} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "$name/D is unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] before $name/D has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
      error "$name/D is driven by [$master getName], not only by buffers"
    }
    set iterm [[$driver getInst] findITerm A]
  }
  if {![regexp "^lane${lane}_data\\\[(\\d+)\\\]\$" $port -> bit]} {
    error "$name/D comes from port $port"
  }

  set data_pin [get_pins "[$inst getName]/D"]
  set clock_pin [get_pins "[$inst getName]/CLK"]
  set port_pin [sta::find_pin $port]
  set clock_port [sta::find_pin lane${lane}_clk]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {$clocks ne "lane${lane}_clk"} {
    error "$name/CLK is clocked by {$clocks}"
  }

  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[arrival $data_pin $side $edge] - [arrival $port_pin $side $edge]}]
  }
  set data [tcl::mathfunc::$side {*}$delays]
  set clock [expr {[arrival $clock_pin $side rise] - [arrival $clock_port $side rise]}]
  puts $stream [format "flop %d %d %s %s %.4f %.4f" $lane $bit $port $name $data $clock]
}
puts $stream end
close $stream
