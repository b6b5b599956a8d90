# Ginan-GC floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
load_design netlist

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the synthesized area
set cell_area 0.0
set macro_area 0.0
set instance_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr instance_count
  }
}

# Add the scan flops' extra width
set database [ord::get_db]
set scan_growth 0.0
foreach {plain scan} $scan_swap {
  set plain_master [$database findMaster $plain]
  set scan_master [$database findMaster $scan]
  set extra [expr {([$scan_master getWidth] - [$plain_master getWidth]) * [$plain_master getHeight] / double($dbu * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $plain} {
      set scan_growth [expr {$scan_growth + $extra}]
    }
  }
}

# Add the spare kits
set kit_area 0.0
foreach name [concat $spare_kit $spare_tie] {
  set master [$database findMaster $name]
  set kit_area [expr {$kit_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set kit_count [expr {int(ceil($spare_share * $instance_count * $spare_growth / [llength $spare_kit]))}]
set spare_area [expr {$kit_count * $kit_area}]

# Add the taps, one per tap distance in every row plus row ends beside macros
set tap [$database findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set first_width [expr {sqrt(($cell_area + $macro_area) / $core_utilization * $aspect_ratio)}]
set row_count [expr {$first_width / $aspect_ratio / $row_height}]
set taps_area [expr {$row_count * ($first_width / $tap_distance + 8) * $tap_area}]

# Size the core for the target utilization
set placed_area [expr {$cell_area + $scan_growth + $spare_area + $taps_area + $macro_area}]
set core_target [expr {$placed_area / $core_utilization}]

# Solve (r*h - 2m)(h - 2m) = A for the die height at the target aspect ratio
set quadratic_b [expr {-2.0 * $core_margin * ($aspect_ratio + 1.0)}]
set quadratic_c [expr {4.0 * $core_margin * $core_margin - $core_target}]
set die_height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4.0 * $aspect_ratio * $quadratic_c)) / (2.0 * $aspect_ratio)}]
set core_height [expr {2 * $row_height * round(($die_height - 2 * $core_margin) / (2 * $row_height))}]
set core_width [expr {$site_width * round(($aspect_ratio * ($core_height + 2 * $core_margin) - 2 * $core_margin) / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "cells %.0f um2, scan growth %.0f, spares %.0f (%d kits), taps %.0f, macros %.0f" \
  $cell_area $scan_growth $spare_area $kit_count $taps_area $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Centre the M7 supply straps on the core, so that the SRAMs flush with the
# east and west edges lie under a strap pair.
set m7_span [expr {2 * $m7_width + $m7_spacing}]
set m7_count [expr {int(($core_width - $m7_span) / $m7_pitch) + 1}]
set m7_offset [expr {$site_width * round(($core_width - $m7_span - ($m7_count - 1) * $m7_pitch) / 2 / $site_width)}]

# Sort the macros by role, numbering each by the last index in its path
set bitmaps {}
set revmaps {}
set map_banks {}
set heap_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set number [lindex [regexp -all -inline {[0-9]+} $name] end]
  if {$number eq ""} {
    error "macro $name has no index in its path"
  }
  switch -glob -- $master,$name {
    fakeram7_64x256,*        { lappend bitmaps [list $number $inst] }
    fakeram7_256x32,*        { lappend revmaps [list $number $inst] }
    fakeram_256x64,*victim*  { lappend heap_banks [list $number $inst] }
    fakeram_256x64,*heap*    { lappend heap_banks [list $number $inst] }
    fakeram_256x64,*         { lappend map_banks [list $number $inst] }
    default                  { error "macro $name ($master) has no known role" }
  }
}
set bitmaps [lsort -integer -index 0 $bitmaps]
set revmaps [lsort -integer -index 0 $revmaps]
set map_banks [lsort -integer -index 0 $map_banks]
set heap_banks [lsort -integer -index 0 $heap_banks]
set lanes [llength $bitmaps]
if {[llength $revmaps] != $lanes || [llength $map_banks] != 2 * $lanes || [llength $heap_banks] != 4 || $lanes % 2} {
  error "found $lanes bitmaps, [llength $revmaps] reverse maps, [llength $map_banks] map banks, [llength $heap_banks] heap banks"
}
foreach role {bitmaps revmaps map_banks heap_banks} {
  set expected 0
  foreach entry [set $role] {
    if {[lindex $entry 0] != $expected} {
      error "$role are not numbered 0 to [expr {[llength [set $role]] - 1}]: [lmap entry [set $role] {lindex $entry 0}]"
    }
    incr expected
  }
}
puts "macros: $lanes lanes, [llength $map_banks] map banks, [llength $heap_banks] heap banks"

# Measure the macro kinds
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [macro_size [lindex $bitmaps 0 1]] bitmap_width bitmap_height
lassign [macro_size [lindex $revmaps 0 1]] revmap_width revmap_height
lassign [macro_size [lindex $map_banks 0 1]] bank_width bank_height

# Size the groups: a lane is its bitmap and reverse map facing one channel,
# a bank pair two map banks facing one channel, the heap two such pairs stacked.
set lane_group [expr {$bitmap_width + $lane_channel + $revmap_width}]
set bank_group [expr {2 * $bank_width + $bank_channel}]
set heap_group [expr {2 * $bank_width + $heap_channel}]
set groups_per_row [expr {$lanes / 2}]
# Keep a group outside each bus column only when a row holds four or more
set side_groups [expr {$groups_per_row >= 4 ? round($groups_per_row / 4.0) : 0}]
set middle_groups [expr {$groups_per_row - 2 * $side_groups}]

# Widen the middle for the heap, which sits in the north row between the middle lanes
set middle_north [expr {$middle_groups * ($lane_group + $group_gap) + $heap_group + $group_gap}]
set middle_bank [expr {$middle_groups * $bank_group + $heap_group + 2 * ($heap_clearance + $group_gap)}]
set middle_width [expr {max($middle_north, $middle_bank)}]
set side_width [expr {$side_groups * (max($lane_group, $bank_group) + $group_gap)}]

# With one lane a row, put the lanes outside the bus columns (north-west and
# south-east), the heap alone in the middle of the north row, and both bank
# pairs side by side in one tier under it.
set single_lane_rows [expr {$groups_per_row == 1}]
if {$single_lane_rows} {
  set middle_width [expr {max(2 * $bank_group + $group_gap, $heap_group) + 2 * $group_gap}]
  set side_width [expr {$lane_group + $group_gap}]
}

# Place the bus columns as near a quarter and three quarters as the middle
# allows, mirrored about the centre
set column_ideal [expr {$core_width * $bus_column_fraction - $bus_column_width / 2.0}]
set column_latest [expr {($core_width - $middle_width) / 2.0 - $bus_column_width}]
if {$column_latest < $side_width} {
  error [format "core width %.1f um cannot hold the macro rows and bus columns (needs %.1f)" \
    $core_width [expr {$middle_width + 2 * ($side_width + $bus_column_width)}]]
}
set west_column [expr {$site_width * round(max($side_width, min($column_ideal, $column_latest)) / $site_width)}]
set east_column [expr {$core_width - $west_column - $bus_column_width}]
set middle_left [expr {$west_column + $bus_column_width}]
set middle_right $east_column
puts [format "bus columns at %.2f and %.2f um of %.2f (%.3f and %.3f of the width)" \
  $west_column $east_column $core_width \
  [expr {($west_column + $bus_column_width / 2.0) / $core_width}] \
  [expr {($east_column + $bus_column_width / 2.0) / $core_width}]]

# Place a macro in core coordinates, snapped to the row and site grid
proc put_macro {inst x y orientation} {
  global core_margin site_width row_height
  set x [expr {$core_margin + $site_width * floor($x / $site_width + 1e-6)}]
  set y [expr {$core_margin + $row_height * floor($y / $row_height + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Place a lane with its bitmap west of the channel and reverse map east of it
proc put_lane {bitmap revmap x y_top} {
  global bitmap_width bitmap_height revmap_width revmap_height lane_channel
  put_macro $bitmap $x [expr {$y_top - $bitmap_height}] MY
  put_macro $revmap [expr {$x + $bitmap_width + $lane_channel}] [expr {$y_top - $revmap_height}] R0
}
proc put_lane_south {bitmap revmap x} {
  global bitmap_width lane_channel
  put_macro $bitmap $x 0 MY
  put_macro $revmap [expr {$x + $bitmap_width + $lane_channel}] 0 R0
}

# Place a mirrored pair of 256x64 macros facing one channel
proc put_pair {west east x y channel} {
  global bank_width
  put_macro $west $x $y MY
  put_macro $east [expr {$x + $bank_width + $channel}] $y R0
}

if {$single_lane_rows} {
  set middle_centre [expr {($middle_left + $middle_right) / 2.0}]
  put_lane [lindex $bitmaps 0 1] [lindex $revmaps 0 1] 0 $core_height
  put_lane_south [lindex $bitmaps 1 1] [lindex $revmaps 1 1] [expr {$core_width - $lane_group}]
  set heap_x [expr {$middle_centre - $heap_group / 2.0}]
  put_pair [lindex $heap_banks 0 1] [lindex $heap_banks 1 1] $heap_x [expr {$core_height - $bank_height}] $heap_channel
  put_pair [lindex $heap_banks 2 1] [lindex $heap_banks 3 1] $heap_x [expr {$core_height - 2 * $bank_height}] $heap_channel
  set tier [expr {($bitmap_height + $core_height - 3 * $bank_height) / 2.0}]
  put_pair [lindex $map_banks 0 1] [lindex $map_banks 1 1] [expr {$middle_centre - $bank_group - $group_gap / 2.0}] $tier $bank_channel
  put_pair [lindex $map_banks 2 1] [lindex $map_banks 3 1] [expr {$middle_centre + $group_gap / 2.0}] $tier $bank_channel
} else {
  # Lay out the west, middle and east groups of each row
  set middle_west [expr {$middle_groups / 2}]

  # North row: lanes and, in the middle, the heap's upper tier
  set lane_x {}
  for {set group 0} {$group < $side_groups} {incr group} {
    lappend lane_x [expr {$group * ($lane_group + $group_gap)}]
  }
  set north_spare [expr {($middle_right - $middle_left - $middle_north) / 2.0}]
  set cursor [expr {$middle_left + $group_gap + $north_spare}]
  for {set group 0} {$group < $middle_west} {incr group} {
    lappend lane_x $cursor
    set cursor [expr {$cursor + $lane_group + $group_gap}]
  }
  set heap_x $cursor
  set cursor [expr {$cursor + $heap_group + $group_gap}]
  for {set group $middle_west} {$group < $middle_groups} {incr group} {
    lappend lane_x $cursor
    set cursor [expr {$cursor + $lane_group + $group_gap}]
  }
  for {set group 0} {$group < $side_groups} {incr group} {
    lappend lane_x [expr {$core_width - ($side_groups - $group) * ($lane_group + $group_gap) + $group_gap}]
  }
  for {set lane 0} {$lane < $groups_per_row} {incr lane} {
    put_lane [lindex $bitmaps $lane 1] [lindex $revmaps $lane 1] [lindex $lane_x $lane] $core_height
  }
  put_pair [lindex $heap_banks 0 1] [lindex $heap_banks 1 1] $heap_x [expr {$core_height - $bank_height}] $heap_channel
  put_pair [lindex $heap_banks 2 1] [lindex $heap_banks 3 1] $heap_x [expr {$core_height - 2 * $bank_height}] $heap_channel

  # South row: lanes at the row ends and beside the columns, leaving the centre
  # for the copy and completion logic under their pins
  set south_x {}
  for {set group 0} {$group < $side_groups} {incr group} {
    lappend south_x [expr {$group * ($lane_group + $group_gap)}]
  }
  for {set group 0} {$group < $middle_west} {incr group} {
    lappend south_x [expr {$middle_left + $group_gap + $group * ($lane_group + $group_gap)}]
  }
  for {set group $middle_west} {$group < $middle_groups} {incr group} {
    lappend south_x [expr {$middle_right - ($middle_groups - $group) * ($lane_group + $group_gap)}]
  }
  for {set group 0} {$group < $side_groups} {incr group} {
    lappend south_x [expr {$core_width - ($side_groups - $group) * ($lane_group + $group_gap) + $group_gap}]
  }
  for {set group 0} {$group < $groups_per_row} {incr group} {
    set lane [expr {$groups_per_row + $group}]
    put_lane_south [lindex $bitmaps $lane 1] [lindex $revmaps $lane 1] [lindex $south_x $group]
  }

  # Bank block: two tiers of mirrored pairs, centred between the rows, the
  # middle pairs closed up on the heap's lower tier and the outer pairs beside
  # the bus columns
  set row_gap_bottom $bitmap_height
  set row_gap_top [expr {$core_height - $bitmap_height}]
  set block_height [expr {2 * $bank_height + $bank_tier_gap}]
  set block_bottom [expr {($row_gap_bottom + $row_gap_top - $block_height) / 2.0}]
  set pair_x {}
  for {set group 0} {$group < $side_groups} {incr group} {
    lappend pair_x [expr {$west_column - ($side_groups - $group) * ($bank_group + $group_gap)}]
  }
  set heap_left [expr {$heap_x - $heap_clearance - $group_gap}]
  set heap_right [expr {$heap_x + $heap_group + $heap_clearance + $group_gap}]
  for {set group 0} {$group < $middle_west} {incr group} {
    lappend pair_x [expr {$heap_left - ($middle_west - $group) * ($bank_group + $group_gap) + $group_gap}]
  }
  for {set group $middle_west} {$group < $middle_groups} {incr group} {
    lappend pair_x [expr {$heap_right + ($group - $middle_west) * ($bank_group + $group_gap)}]
  }
  for {set group 0} {$group < $side_groups} {incr group} {
    lappend pair_x [expr {$east_column + $bus_column_width + $group_gap + $group * ($bank_group + $group_gap)}]
  }
  set top_tier [expr {$block_bottom + $bank_height + $bank_tier_gap}]
  for {set pair 0} {$pair < $groups_per_row} {incr pair} {
    set top_west [lindex $map_banks [expr {2 * $pair}] 1]
    set top_east [lindex $map_banks [expr {2 * $pair + 1}] 1]
    set bottom_west [lindex $map_banks [expr {2 * ($pair + $groups_per_row)}] 1]
    set bottom_east [lindex $map_banks [expr {2 * ($pair + $groups_per_row) + 1}] 1]
    put_pair $top_west $top_east [lindex $pair_x $pair] $top_tier $bank_channel
    put_pair $bottom_west $bottom_east [lindex $pair_x $pair] $block_bottom $bank_channel
  }
}

# Fix the macros and check that no macro overlaps a bus column or another macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lappend macros $inst
  }
}
foreach column [list $west_column $east_column] {
  set left [expr {$core_margin + $column}]
  set right [expr {$left + $bus_column_width}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < $right * $dbu && [$box xMax] > $left * $dbu} {
      error "macro [$inst getName] lies in the bus column at $left um"
    }
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# Fence each pass-through stage into its bus column, first stage west, so
# that every bit runs straight across at its pin height.
set stage_members [dict create]
foreach inst [$block getInsts] {
  foreach pattern $bus_stages {
    if {[string match $pattern [$inst getName]]} {
      dict lappend stage_members $pattern $inst
    }
  }
}
foreach column [list $west_column $east_column] pattern $bus_stages name {bus_stage_west bus_stage_east} {
  if {![dict exists $stage_members $pattern]} {
    error "no pass-through register matches $pattern"
  }
  set members [dict get $stage_members $pattern]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set left [expr {round(($core_margin + $column) * $dbu)}]
  set core [$block getCoreArea]
  odb::dbBox_create $region $left [$core yMin] [expr {$left + round($bus_column_width * $dbu)}] [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "$name: [llength $members] registers in the column at [format %.2f [expr {$core_margin + $column}]] um"
}

# Pins

# List a layer's tracks between two die coordinates that miss its supply straps
proc open_tracks {layer_name low high} {
  global core_margin pin_clearance m5_width m5_spacing m5_pitch m5_offset \
    m6_width m6_spacing m6_pitch m6_offset m7_width m7_spacing m7_pitch m7_offset
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set tracks {}
  foreach coordinate $coordinates {
    set position [expr {$coordinate / double($dbu)}]
    if {$position < $low || $position > $high} {
      continue
    }
    if {$layer_name in {M5 M6 M7}} {
      set number [string index $layer_name 1]
      set width [set m${number}_width]
      set pitch [set m${number}_pitch]
      set start [expr {$core_margin + [set m${number}_offset]}]
      set span [expr {2 * $width + [set m${number}_spacing]}]
      set phase [expr {fmod($position - $start + $pitch, $pitch)}]
      if {$phase > $pitch - $pin_clearance - 0.05 || $phase < $span + $pin_clearance + 0.05} {
        continue
      }
    }
    lappend tracks $position
  }
  return $tracks
}

# Place a row of pins on chosen tracks of one edge
proc place_pin_row {names layer edge positions} {
  global pin_depth
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
  foreach name $names position $positions {
    switch $edge {
      west  { set location [list 0 $position];  set size [list $pin_depth $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list $pin_depth $width] }
      south { set location [list $position 0];  set size [list $width $pin_depth] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# Spread a count of positions evenly over a track list
proc spread {tracks count} {
  set positions {}
  set last [expr {[llength $tracks] - 1}]
  if {$count > [llength $tracks]} {
    error "$count pins need more than the [llength $tracks] open tracks"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [lindex $tracks [expr {$count > 1 ? round($index * $last / double($count - 1)) : $last / 2}]]
  }
  return $positions
}

# Take a run of tracks at a stride, centred on a point or starting beside it
proc track_run {tracks anchor count stride {align centre}} {
  set nearest 0
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {abs([lindex $tracks $index] - $anchor) < abs([lindex $tracks $nearest] - $anchor)} {
      set nearest $index
    }
  }
  switch $align {
    centre { set first [expr {$nearest - ($count - 1) * $stride / 2}] }
    after  { set first $nearest }
    before { set first [expr {$nearest - ($count - 1) * $stride}] }
  }
  if {$first < 0 || $first + ($count - 1) * $stride >= [llength $tracks]} {
    error "$count pins at stride $stride do not fit beside $anchor"
  }
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [lindex $tracks [expr {$first + $index * $stride}]]
  }
  return $positions
}

# Expand port names and buses into bit names in bit order
proc port_bits {patterns} {
  set block [ord::get_db_block]
  set bits {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern || [regexp "^[string map {[ \\[ ] \\]} $pattern]\\\[(\[0-9\]+)\\\]$" $name -> bit]} {
        lappend matches [list [expr {$name eq $pattern ? -1 : $bit}] $name]
      }
    }
    if {![llength $matches]} {
      error "no port matches $pattern"
    }
    foreach match [lsort -integer -index 0 $matches] {
      lappend bits [lindex $match 1]
    }
  }
  return $bits
}

set edge_low [expr {$core_margin + 1.0}]

# West and east: the bus on M6 at matching heights, host updates on M4 at the centre
set bus_in [port_bits wbus_in]
set bus_out [port_bits wbus_out]
set bus_heights [spread [open_tracks M6 $edge_low [expr {$die_height - $edge_low}]] [llength $bus_in]]
place_pin_row $bus_in M6 west $bus_heights
place_pin_row $bus_out M6 east $bus_heights
set host [port_bits {hup_valid hup_ready hup_data}]
place_pin_row $host M4 west [track_run [open_tracks M4 $edge_low [expr {$die_height - $edge_low}]] [expr {$die_height / 2}] [llength $host] 4]

# North: clock, reset and AXI at the centre, APB east of it, scan west of it
set north_tracks [open_tracks M5 $edge_low [expr {$die_width - $edge_low}]]
set centre [expr {$die_width / 2}]
set clock_tracks [open_tracks M7 [expr {$centre - 2}] [expr {$centre + 2}]]
place_pin_row clk M7 north [lindex $clock_tracks [expr {[llength $clock_tracks] / 2}]]
set axi [port_bits {rst_n axi_arid axi_araddr axi_arlen axi_arvalid axi_arready axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready}]
set axi_positions [track_run $north_tracks $centre [llength $axi] 4]
place_pin_row $axi M5 north $axi_positions
set apb [port_bits {pclk presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_prdata apb_pready apb_pslverr}]
place_pin_row $apb M5 north [track_run $north_tracks [expr {[lindex $axi_positions end] + 10.0}] [llength $apb] 4 after]
set scan [port_bits {scan_en scan_in scan_out}]
place_pin_row $scan M5 north [track_run $north_tracks [expr {[lindex $axi_positions 0] - 10.0}] [llength $scan] 4 before]

# South: copy commands and completions at the centre
set links [port_bits {cpy_valid cpy_data cpy_credit cpy_link_up cmp_valid cmp_ready cmp_data}]
place_pin_row $links M5 south [track_run [open_tracks M5 $edge_low [expr {$die_width - $edge_low}]] $centre [llength $links] 4]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# Cut rows around the macros and add taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source [file dirname [info script]]/pdn.tcl

swap_scan_flops
global_connect

save_design floorplan
