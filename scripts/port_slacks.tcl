proc slack_value {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return inf
  }
  return [format %.4f $value]
}

# worst setup and hold slack through every signal port, rise and fall
proc write_port_slacks {path header} {
  set stream [open $path w]
  puts $stream $header
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    if {[get_property $port direction] in {power ground}} {
      continue
    }
    set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {slack_value $port $property}]
    puts $stream "port [get_full_name $port] [join $slacks]"
  }
  puts $stream end
  close $stream
}
