set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set spef [string trim [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]]
set kit_dir $::env(CHECK_KIT)
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]

# slow corner with maximum RC and late delays, fast corner with minimum RC and early delays
switch $corner {
  ss_100C_1v60 {
    set rc max
    set side max
  }
  ff_n40C_1v95 {
    set rc min
    set side min
  }
  tt_025C_1v80 {
    set rc nom
    set side max
  }
  default {
    error "unknown corner $corner"
  }
}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
set memory_libs [glob -nocomplain -directory $kit_dir *.lib]
if {[llength $memory_libs] == 0} {
  error "no memory Liberty in $kit_dir"
}
foreach path [concat $database $sdc $cell_lib $rc_rules $memory_libs] {
  if {![file isfile $path]} {
    error "missing file $path"
  }
}

define_corners $corner
read_db $database
read_liberty -corner $corner $cell_lib
foreach lib $memory_libs {
  read_liberty -corner $corner $lib
}

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$database has $unplaced unplaced instances"
}

# a constraint that matches nothing would change what is timed
utl::redirectStringBegin
set code [catch {read_sdc $sdc} message]
set text [utl::redirectStringEnd]
puts $text
if {$code || [regexp {\[(WARNING|ERROR) STA-} $text]} {
  error "$sdc did not read cleanly $message"
}
set_propagated_clock [all_clocks]

if {$spef eq ""} {
  eval [exec python3 scripts/wire_rc.py --corner $corner $rc_rules]
  estimate_parasitics -placement
  set parasitics "estimated from placement, $rc RC"
} else {
  if {![file isfile $spef]} {
    error "missing file $spef"
  }
  read_spef -corner $corner $spef
  set parasitics "extracted, $spef"

  # unloaded nets and tie cells need no parasitics
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[regexp {^(.*)/([^/]+)$} $name -> instance terminal]} {
      set inst [$block findInst $instance]
      if {$inst eq "NULL" || [$inst findITerm $terminal] eq "NULL"} {
        error "unannotated driver $name is not in the database"
      }
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        continue
      }
      set net [[$inst findITerm $terminal] getNet]
    } else {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        error "unannotated driver $name is not in the database"
      }
      set net [$port getNet]
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "$spef leaves [llength $missing] loaded nets without parasitics, first [lrange $missing 0 4]"
  }
}

# clock tree: buffers or inverters that drive a register or macro clock pin
set tree_leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[[$iterm getInst] getMaster] getName]]} {
      dict set tree_leaves [[$iterm getInst] getName] 1
    }
  }
}
set clock_tree_leaves [dict size $tree_leaves]

sta::worst_slack_cmd max
