# each check returns its failures, one line each

proc check_constraints_match {sdc} {
  utl::redirectStringBegin
  set code [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  set failures {}
  if {$code} {
    lappend failures "$sdc: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
      lappend failures "$sdc: $line"
    }
  }
  return $failures
}

# endpoints that the timer lists as unconstrained and that no setup path reaches either
proc check_endpoints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  set failures {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {unconstrained endpoint} $name]} {
      continue
    }
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      lappend failures "unconstrained endpoint $name"
    }
  }
  return $failures
}

# placed, on the manufacturing grid, inside the core, clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set failures {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend failures "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    lappend failures "no macros found"
  }
  return $failures
}

# every supply pin on a supply net, and every net's grid reaching the fixed instances
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set failures {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $nets} {
          lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
  foreach net $nets {
    utl::redirectStringBegin
    set code [catch {check_power_grid -net $net -floorplanning} message]
    set text [utl::redirectStringEnd]
    if {$code} {
      lappend failures "$net: $message"
      foreach line [split $text \n] {
        if {[regexp {WARNING|ERROR} $line]} {
          lappend failures "  $line"
        }
      }
    }
  }
  return $failures
}
