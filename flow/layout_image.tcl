# Picture of the placed or routed design

set flow_dir [file dirname [info script]]
source $flow_dir/read_lefs.tcl
read_def $::env(IMAGE_DEF)

proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  if {$::env(IMAGE_ROUTING) ne "0"} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}

# The drawing needs the viewer, which runs without a display here.
gui::show draw_layout false
