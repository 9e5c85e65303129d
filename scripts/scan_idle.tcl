# In functional mode scan_en is held low, and every scan flop of the kit passes D when SCE is low. The scan
# inputs are then idle if each one reaches only SCD pins, through buffers, of flops whose SCE hangs on scan_en
# through buffers. This is a structural proof on the database, for the false hold path and the asynchronous
# bound that the functional constraints give scan_in.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc plain_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(clk)?(buf|dlygate4sd[13]|dlymetal6s[246]s|clkdlybuf4s[0-9]+)_[0-9]+$} \
    [[$inst getMaster] getName]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# nets that carry a port's value, through buffers, and the other pins they reach
proc fanout {port_name} {
  global block
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $port_name is missing or open"
  }
  set nets [list [$bterm getNet]]
  set seen {}
  set sinks {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__diode_} [[$inst getMaster] getName]]} {
        continue
      }
      if {[plain_buffer $inst]} {
        set output [buffer_output $inst]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $seen $sinks]
}

# optional planted fault, to see the check fail
proc plant {fault} {
  global block
  set head [lindex [lindex [fanout {scan_in[0]}] 1] 0]
  set flop [$head getInst]
  switch $fault {
    enable {
      set enable [$flop findITerm SCE]
      $enable disconnect
      $enable connect [[$block findBTerm scan_mode] getNet]
    }
    data {
      set data [$flop findITerm D]
      $data disconnect
      $data connect [$head getNet]
    }
    default {
      error "unknown fault $fault"
    }
  }
  puts "planted fault '$fault' at [$flop getName]"
}
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  plant $::env(CHECK_FAULT)
}

lassign [fanout scan_en] enable_nets enable_sinks
set enable_nets [lsort $enable_nets]

set failures 0
set ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    continue
  }
  incr ports
  lassign [fanout [$bterm getName]] nets sinks
  set bad {}
  foreach sink $sinks {
    set inst [$sink getInst]
    set pin [[$sink getMTerm] getName]
    set master [[$inst getMaster] getName]
    set enable [$inst findITerm SCE]
    if {$pin ne "SCD" || ![regexp {^sky130_fd_sc_hd__sdf} $master] || $enable eq "NULL" || [$enable getNet] eq "NULL" ||
        [lsearch -sorted -exact $enable_nets [[$enable getNet] getName]] < 0} {
      lappend bad "[$inst getName]/$pin ($master)"
    }
  }
  if {[llength $sinks] == 0} {
    lappend bad "no sink"
  }
  if {[llength $bad] > 0} {
    puts "FAIL [$bterm getName]: [join [lrange $bad 0 4] {, }]"
    incr failures
  } else {
    puts "PASS [$bterm getName]: [llength $sinks] SCD pins behind [llength $nets] nets, shift enables on scan_en"
  }
}

if {$ports == 0} {
  puts "FAIL no scan_in port"
  exit 1
}
puts "scan-idle: $ports scan inputs, $failures failed, [llength $enable_nets] shift enable nets"
exit [expr {$failures > 0}]
