# Ginan-GC layout picture

source [file join [file dirname [info script]] $::env(DESIGN) setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach master $block_masters {
  read_lef build/$master/views/$master.lef
}
read_def $build_dir/$stage/$design.def

# Show cells and macros, with the signal routing of a routed stage but
# without the supply grid
proc draw_picture {} {
  global build_dir stage design
  set routed [expr {$stage in {final eco}}]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible $routed
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $routed
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution 0.2 [file normalize $build_dir/$stage/$design.png]
}

# Draw in an offscreen window, because save_image alone ignores the display controls
gui::show draw_picture false
puts "picture in $build_dir/$stage/$design.png"
