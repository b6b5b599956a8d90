# Ginan-GC layout pictures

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

# Show only the given routing layers, with cells, macros and their names
proc show_layers {layers} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
}

# Draw the placement with the macros outlined, and a routed stage once for
# the lower and once for the upper routing layers
proc draw_pictures {} {
  global build_dir stage design
  set block [ord::get_db_block]
  gui::clear_highlights -1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 0
    }
  }
  if {$stage in {final eco}} {
    set groups {lower {M1 M2 M3 M4} upper {M5 M6 M7}}
  } else {
    set groups {cells {}}
  }
  foreach {name layers} $groups {
    show_layers $layers
    gui::fit
    set file [file normalize $build_dir/$stage/${design}_$name.png]
    save_image -resolution 0.25 $file
    puts "picture in $file"
  }
}

# Draw in an offscreen window, because save_image alone ignores the display controls
gui::show draw_pictures false
