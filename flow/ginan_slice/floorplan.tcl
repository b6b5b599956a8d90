# Ginan-GC lane slice floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. pins.tcl]
source [file join [file dirname [info script]] .. outline.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
load_design netlist

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Size the core for the target utilization at the fixed width
set first_height [expr {1.6 * $core_width}]
set areas [placed_areas [expr {$first_height / $row_height}] $core_width]
set core_height [expr {2 * $row_height * ceil([dict get $areas total] / $core_utilization / $core_width / (2 * $row_height))}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * [dict get $areas total] / ($core_width * $core_height)}]]

# Record what the slice holds, for the top's flat count
file mkdir $build_dir/floorplan
set record [open $build_dir/floorplan/outline.txt w]
dict for {key value} $areas {
  puts $record "$key $value"
}
close $record

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the SRAMs by kind: the bitmap, the reverse map and the two map banks
set bitmap {}
set revmap {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend bitmap $inst }
    fakeram7_256x32 { lappend revmap $inst }
    fakeram_256x64  { lappend banks [list [$inst getName] $inst] }
  }
}
if {[llength $bitmap] != 1 || [llength $revmap] != 1 || [llength $banks] != 2} {
  error "expected one bitmap, one reverse map and two map banks, found [llength $bitmap], [llength $revmap] and [llength $banks]"
}
set banks [lmap entry [lsort -index 0 $banks] {lindex $entry 1}]

# Put the bitmap and reverse map at the outer (north) edge and the map banks
# above the port strip at the band (south) edge, each with its pins facing
# the middle of the slice.
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bitmap_height [expr {[[[lindex $bitmap 0] getMaster] getHeight] / double($dbu)}]
set revmap_width [expr {[[[lindex $revmap 0] getMaster] getWidth] / double($dbu)}]
set revmap_height [expr {[[[lindex $revmap 0] getMaster] getHeight] / double($dbu)}]
put_macro [lindex $bitmap 0] 0 [expr {$core_height - $bitmap_height}] MY
put_macro [lindex $revmap 0] [expr {$core_width - $revmap_width}] [expr {$core_height - $revmap_height}] R0
put_macro [lindex $banks 0] $bank_inset $port_strip MY
put_macro [lindex $banks 1] [expr {$core_width - $bank_width - $bank_inset}] $port_strip R0
set macros [fix_macros]

# Find the strip in front of each SRAM's pin edge, past the halo and the
# row-end caps
set cap_clearance [expr {round(($macro_halo + 1.0) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left [expr {[$box xMax] + $cap_clearance}]
    set right [expr {$left + round($sram_pin_keepout * $dbu)}]
  } else {
    set right [expr {[$box xMin] - $cap_clearance}]
    set left [expr {$right - round($sram_pin_keepout * $dbu)}]
  }
  lappend keepouts [list $left [$box yMin] $right [$box yMax]]
}

# Pins
# The clock, reset, identity and scan pins take the middle of the band edge.
# The rest follow in port order on both sides, alternating between the two
# layers, so that each layer carries every other pin.
set centre [port_bits $centre_pins]
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $centre && [$bterm getSigType] ni {POWER GROUND}} {
    lappend others $name
  }
}
set others [lsort -dictionary $others]
set edge_low [expr {$core_margin + 2.0}]
set edge_high [expr {$die_width - $core_margin - 2.0}]
set middle [expr {$die_width / 2}]
set centre_tracks [open_tracks M5 $edge_low $edge_high]
set centre_positions [track_run $centre_tracks $middle [llength $centre] 2]
place_pin_row $centre M5 $pin_edge $centre_positions

# Split the other pins between the two sides of the centre group, then
# between the layers
set centre_low [expr {[lindex $centre_positions 0] - 0.5}]
set centre_high [expr {[lindex $centre_positions end] + 0.5}]
set half [expr {([llength $others] + 1) / 2}]
foreach side {west east} names [list [lrange $others 0 [expr {$half - 1}]] [lrange $others $half end]] {
  if {$side eq "west"} {
    set low $edge_low
    set high $centre_low
  } else {
    set low $centre_high
    set high $edge_high
  }
  set layer_names [dict create]
  set index 0
  foreach name $names {
    dict lappend layer_names [lindex $pin_layers [expr {$index % [llength $pin_layers]}]] $name
    incr index
  }
  foreach layer [dict keys $layer_names] {
    set row [dict get $layer_names $layer]
    place_pin_row $row $layer $pin_edge [spread [open_tracks $layer $low $high] [llength $row]]
  }
}
check_pins

# Cut rows around the macros and add taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep the cells thin in front of each SRAM's pin edge, where every SRAM pin
# and its hold buffers meet the routing of the pin strip. Cut each strip
# round the tap columns that cross it, because a fixed tap under a blockage
# fails the placement check.
foreach keepout $keepouts {
  lassign $keepout left bottom right top
  set cuts {}
  foreach inst [$block getInsts] {
    if {![string match TAP_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend cuts [list [$box xMin] [$box xMax]]
    }
  }
  set start $left
  foreach cut [lsort -unique -integer -index 0 $cuts] {
    lassign $cut cut_left cut_right
    if {$cut_left > $start} {
      set blockage [odb::dbBlockage_create $block $start $bottom $cut_left $top]
      $blockage setMaxDensity $sram_pin_density
    }
    set start [expr {max($start, $cut_right)}]
  }
  if {$right > $start} {
    set blockage [odb::dbBlockage_create $block $start $bottom $right $top]
    $blockage setMaxDensity $sram_pin_density
  }
}

source [file join [file dirname [info script]] grid.tcl]

swap_scan_flops
global_connect

save_design floorplan
