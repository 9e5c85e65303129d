set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
  global corners corner_lib memory_lib
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $corner_lib($corner)
    read_liberty -corner $corner $memory_lib
  }
}

proc read_constraints {} {
  global corners build_dir signal_layers clock_layers dont_use_cells
  read_sdc $::env(FLOW_SDC)
  foreach corner $corners {
    source $build_dir/kit/wire_rc_$corner.tcl
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

proc read_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  read_libraries
  read_constraints
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc connect_supplies {} {
  global power_net ground_net power_pins ground_pins
  foreach pin $power_pins {
    add_global_connection -net $power_net -pin_pattern "^$pin\$" -power
  }
  foreach pin $ground_pins {
    add_global_connection -net $ground_net -pin_pattern "^$pin\$" -ground
  }
  global_connect
}

# worst and total negative setup slack of each capturing clock, then of all paths
proc report_clock_slack {file} {
  set stream [open $file w]
  puts $stream [format "%-16s %10s %10s %10s" group wns_ns tns_ns failing]
  foreach group [sta::path_group_names] {
    if {[llength $group] > 1} {
      continue
    }
    set worst 0.0
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_group $group -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [sta::time_sta_ui [$end slack]]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr failing
    }
    puts $stream [format "%-16s %10.3f %10.3f %10d" $group $worst $total $failing]
  }
  puts $stream [format "%-16s %10.3f %10.3f" all [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $stream
}

# cells, taps and memories over the core, as sign-off counts it
proc report_utilization {file} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set area [dict create cells 0.0 taps 0.0 memories 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / $units}]
    if {[$master isBlock]} {
      dict set area memories [expr {[dict get $area memories] + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set area taps [expr {[dict get $area taps] + $size}]
    } elseif {![$master isFiller]} {
      dict set area cells [expr {[dict get $area cells] + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $units}]
  set stream [open $file w]
  dict for {kind value} $area {
    puts $stream [format "%-10s %12.1f um2" $kind $value]
  }
  puts $stream [format "%-10s %12.1f um2" core $core_area]
  puts $stream [format "utilization %.1f %%" [expr {100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area memories]) / $core_area}]]
  puts $stream [format "cell density outside the memories %.1f %%" \
    [expr {100.0 * ([dict get $area cells] + [dict get $area taps]) / ($core_area - [dict get $area memories])}]]
  close $stream
}

# cell density over the outline, memories and pins
proc save_layout_image {file} {
  gui::show "draw_layout_image $file" false
}

proc draw_layout_image {file} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::fit
  save_image -resolution 2 $file
}
