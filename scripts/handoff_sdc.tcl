source flow/ctap/setup.tcl
source scripts/port_slacks.tcl
set_thread_count $::env(FLOW_THREADS)

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set source_sdc $::env(VIEW_SDC)
set helper [file normalize $::env(VIEW_SDC_HELPER)]

# the block as sign-off times it, parasitics before the SDC
define_corners $corner
read_db $::env(VIEW_DB)
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $memory_lib
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

write_port_slacks $::env(VIEW_SLACKS) "mode $mode corner $corner constraints $source_sdc"

# the SDC again, into a recorder that writes every constraint out with its comments
set output {}
set commented {}
set source_lines {}

proc comments {frames} {
  foreach frame $frames {
    lassign $frame path line
    if {[dict exists $::commented $path:$line]} {
      continue
    }
    dict set ::commented $path:$line 1
    if {![dict exists $::source_lines $path]} {
      set stream [open $path]
      dict set ::source_lines $path [split [read $stream] \n]
      close $stream
    }
    set lines [dict get $::source_lines $path]
    set block {}
    for {set i [expr {$line - 2}]} {$i >= 0 && [string match "#*" [string trim [lindex $lines $i]]]} {incr i -1} {
      set block [linsert $block 0 [string trim [lindex $lines $i]]]
    }
    if {[llength $block]} {
      lappend ::output "" {*}$block
    }
  }
}

# a mean-arrival reference becomes the reference register's clock arrival at this corner
proc mean_reference {frames clock} {
  comments $frames
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "$clock has no mean-arrival register in $::source_sdc"
  }
  set pin [lindex $words $index+1]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict set ::references $clock [list $late $early]
  lappend ::output "# $clock port delays below include the clock's arrival at [get_full_name $pin], the register nearest its mean"
  lappend ::output [format "# (%.4f ns late, %.4f ns early at this corner)" $late $early]
  return [list -clock $clock -reference_pin mean:$clock]
}

proc record_constraint {frames command arguments} {
  comments $frames
  set index [lsearch -exact $arguments -reference_pin]
  if {$command ni {set_input_delay set_output_delay} || $index < 0 || ![string match mean:* [lindex $arguments $index+1]]} {
    lappend ::output [join [list $command {*}$arguments]]
    return
  }
  set clock [string range [lindex $arguments $index+1] 5 end]
  set arguments [lreplace $arguments $index $index+1]
  if {"-clock_fall" in $arguments} {
    error "$command on the falling edge of $clock with a mean-arrival reference"
  }
  set position [lsearch -regexp $arguments {^-?[0-9.]+([eE][-+]?[0-9]+)?$}]
  set delay [lindex $arguments $position]
  set sides [lsearch -all -inline -regexp $arguments {^-(max|min)$}]
  if {[llength $sides] == 0} {
    set sides {-max -min}
    set arguments [linsert $arguments $position -max]
    incr position
  }
  lassign [dict get $::references $clock] late early
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set words [lreplace $arguments $position $position [format %.4f [expr {$delay + $sign * $arrival}]]]
    lappend ::output [join [list $command {*}[lmap word $words {expr {$word eq "-max" || $word eq "-min" ? $side : $word}}]]]
  }
}

set recorder [interp create]
interp alias $recorder record_constraint {} record_constraint
interp alias $recorder mean_reference {} mean_reference
interp alias $recorder mean_clock_arrival {} mean_clock_arrival
$recorder eval [list set helper $helper]
$recorder eval {
  set ::clock_tree_built 1
  set tokens {}
  set sourced {}

  # file and line of every SDC command on the stack, outermost first
  proc frames {} {
    set frames {}
    for {set level 1} {$level < [info frame]} {incr level} {
      set frame [info frame $level]
      if {[dict exists $frame file] && [dict exists $::sourced [dict get $frame file]]} {
        lappend frames [list [dict get $frame file] [dict get $frame line]]
      }
    }
    return $frames
  }

  proc word {text} {
    if {[dict exists $::tokens $text] || [string is double -strict $text] || [string match -* $text]} {
      return $text
    }
    return [list $text]
  }

  # queries stay as written, every other command is recorded
  proc unknown {command args} {
    set text [join [lmap word [list $command {*}$args] {word $word}]]
    if {[regexp {^(get_|all_)} $command] || $command eq "current_design"} {
      set token "\[$text\]"
      dict set ::tokens $token 1
      return $token
    }
    record_constraint [frames] $command [lmap word $args {word $word}]
    return ""
  }

  proc at_mean_arrival {clock} {
    return [mean_reference [frames] $clock]
  }

  rename source source_file
  proc source {path} {
    set path [file normalize $path]
    if {$path ne $::helper} {
      dict set ::sourced $path 1
      uplevel #0 [list source_file $path]
    }
  }
}
$recorder eval [list source [file normalize $source_sdc]]

# plain SDC, readable without the helper
set stream [open $::env(VIEW_OUT) w]
puts $stream "# generated by scripts/handoff_sdc.tcl from $source_sdc and $::env(VIEW_DB) at $corner"
puts $stream "# with the parasitics of $::env(VIEW_SPEF); the port delays hold for this corner only"
puts $stream [join $output \n]
close $stream
