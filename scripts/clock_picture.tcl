read_db $::env(PICTURE_DB)

# clock nets and clock-tree cells over the macros, signal layers only
proc draw_clock_picture {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Layers/*" visible false
  foreach layer {met1 met2 met3 met4} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::fit
  save_image -resolution 3.5 $::env(PICTURE_OUT)
}
gui::show "draw_clock_picture" false
