proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc snap {value grid {offset 0.0}} {
  return [expr {round(($value - $offset) / $grid) * $grid + $offset}]
}

# port names matching a pattern, bus bits in index order
proc port_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {first second} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $first -> first_base first_index
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $second -> second_base second_index
  if {$first_base ne $second_base} {
    return [string compare $first_base $second_base]
  }
  return [expr {($first_index eq "" ? -1 : $first_index) - ($second_index eq "" ? -1 : $second_index)}]
}

# pins in order along an edge from a start coordinate, on the layer's tracks
proc place_pin_row {block names edge start} {
  global pin_layer pin_pitch_tracks
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $pin_layer($edge)]
  set pitch [microns $block [$layer getPitch]]
  set offset [microns $block [$layer getOffset]]
  set width [microns $block [$layer getWidth]]
  set length [expr {max(4 * $width, 1.0)}]
  set die [$block getDieArea]
  set step [expr {$pitch * $pin_pitch_tracks}]
  set position [snap $start $pitch $offset]
  set inset [expr {$length / 2}]
  foreach name $names {
    switch $edge {
      south { set location [list $position [expr {[microns $block [$die yMin]] + $inset}]] }
      north { set location [list $position [expr {[microns $block [$die yMax]] - $inset}]] }
      west { set location [list [expr {[microns $block [$die xMin]] + $inset}] $position] }
      east { set location [list [expr {[microns $block [$die xMax]] - $inset}] $position] }
    }
    if {$edge in {south north}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $name -layer $pin_layer($edge) -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return [expr {$position - $step}]
}

proc pin_row_length {block count edge} {
  global pin_layer pin_pitch_tracks
  set layer [[[ord::get_db] getTech] findLayer $pin_layer($edge)]
  return [expr {($count - 1) * $pin_pitch_tracks * [microns $block [$layer getPitch]]}]
}
