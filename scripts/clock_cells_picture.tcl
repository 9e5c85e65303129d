read_db $::env(PICTURE_DB)

# clock cells of the script's tree over the macros, one colour a level
proc draw_clock_cells {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  foreach pattern {*_clock_*leaf_* core_clk_*leaf_* core_clk_memory_*} {
    select -type Inst -name $pattern -highlight 3
  }
  foreach pattern {*_branch_* *sdlclkp*} {
    select -type Inst -name $pattern -highlight 2
  }
  foreach pattern {*clock_rib_* core_clk_rib_*} {
    select -type Inst -name $pattern -highlight 1
  }
  foreach pattern {core_clk_trunk_* core_clk_tap_* core_clk_*_buffer} {
    select -type Inst -name $pattern -highlight 0
  }
  foreach pattern {lane*_shift_clock_* lanes*clock_mux*} {
    select -type Inst -name $pattern -highlight 4
  }
  gui::fit
  save_image -resolution 3.5 $::env(PICTURE_OUT)
}
gui::show "draw_clock_cells" false
