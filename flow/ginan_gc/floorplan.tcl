# Ginan-GC top level floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. pins.tcl]
source [file join [file dirname [info script]] .. outline.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
load_design netlist

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the slices and the heap SRAMs
set slices {}
set heap_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ginan_slice"} {
    if {![regexp {g_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> number]} {
      error "slice [$inst getName] has no index"
    }
    lappend slices [list $number $inst]
  } elseif {$master eq "fakeram_256x64"} {
    lappend heap_banks [list [$inst getName] $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] ($master) has no place in the top floorplan"
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
set heap_banks [lmap entry [lsort -index 0 $heap_banks] {lindex $entry 1}]
if {[llength $slices] != 8 || [llength $heap_banks] != 4} {
  error "expected eight slices and four heap SRAMs, found [llength $slices] and [llength $heap_banks]"
}

# Count the top's own content and every slice's, flat
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set record [open build/ginan_slice/floorplan/outline.txt]
set slice_areas [dict create {*}[read $record]]
close $record
set first_width [expr {2 * $slice_columns * $slice_width}]
set areas [placed_areas [expr {0.3 * $first_width / $row_height}] $first_width]
set slice_macro_area [expr {8 * $slice_width * $slice_height}]
set own_total [expr {[dict get $areas total] - $slice_macro_area}]
set flat_total [expr {$own_total + 8 * [dict get $slice_areas total]}]
puts [format "floorplan: top's own content %.0f um2, eight slices %.0f um2, flat %.0f um2" \
  $own_total [expr {8 * [dict get $slice_areas total]}] $flat_total]

# Solve (r*h - 2m)(h - 2m) = A for the die height at the target aspect ratio
set core_target [expr {$flat_total / $core_utilization}]
set quadratic_b [expr {-2.0 * $core_margin * ($aspect_ratio + 1.0)}]
set quadratic_c [expr {4.0 * $core_margin * $core_margin - $core_target}]
set die_height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4.0 * $aspect_ratio * $quadratic_c)) / (2.0 * $aspect_ratio)}]
set core_height [expr {2 * $row_height * round(($die_height - 2 * $core_margin) / (2 * $row_height))}]
set core_width [expr {$site_width * round(($aspect_ratio * ($core_height + 2 * $core_margin) - 2 * $core_margin) / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, flat utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $flat_total / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Columns: slice, bus channel, slice, the middle, slice, bus channel, slice.
# The width left over goes half to the middle, which holds the clock and the
# heap's pins, and a quarter to each edge.
set pitch_width [expr {$slice_width + 2 * $slice_halo}]
set spare_width [expr {$core_width - $slice_columns * $pitch_width - 2 * $bus_column_width}]
if {$spare_width < 0} {
  error [format "core width %.1f um cannot hold four slices of %.1f um and two bus channels" $core_width $slice_width]
}
set column_x [list [expr {$spare_width / 4}]]
lappend column_x [expr {[lindex $column_x 0] + $pitch_width + $bus_column_width}]
lappend column_x [expr {[lindex $column_x 1] + $pitch_width + $spare_width / 2}]
lappend column_x [expr {[lindex $column_x 2] + $pitch_width + $bus_column_width}]
set bus_columns [list [expr {[lindex $column_x 0] + $pitch_width}] [expr {[lindex $column_x 2] + $pitch_width}]]
puts [format "floorplan: bus channels at %.2f and %.2f um of %.2f (%.3f and %.3f of the width)" \
  [lindex $bus_columns 0] [lindex $bus_columns 1] $core_width \
  [expr {([lindex $bus_columns 0] + $bus_column_width / 2) / $core_width}] \
  [expr {([lindex $bus_columns 1] + $bus_column_width / 2) / $core_width}]]

# Place the slices in two rows facing the band: the north row as drawn, the
# south row flipped about the x-axis, so that every slice's pins face the band.
set band_bottom [expr {$slice_height + 2 * $slice_halo}]
set band_top [expr {$core_height - $slice_height - 2 * $slice_halo}]
set band_height [expr {$band_top - $band_bottom}]
puts [format "floorplan: band %.2f um tall, from %.2f to %.2f um" $band_height $band_bottom $band_top]
for {set column 0} {$column < $slice_columns} {incr column} {
  set x [expr {[lindex $column_x $column] + $slice_halo}]
  put_macro [lindex $slices $column] $x [expr {$core_height - $slice_height - $slice_halo}] R0
  put_macro [lindex $slices [expr {$column + $slice_columns}]] $x $slice_halo MX
}

# Keep the cells thin along each slice's pin edge, where the slice's pins,
# their link registers and the band's routing meet. Stop short of the slice's
# sides, where the row-end caps stand.
set cap_clearance [expr {round(($slice_halo + 1.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] + $cap_clearance}]
  set right [expr {[$box xMax] - $cap_clearance}]
  if {[$inst getOrient] eq "MX"} {
    set bottom [expr {[$box yMax] + round($slice_halo * $dbu)}]
    set top [expr {$bottom + round($slice_pin_keepout * $dbu)}]
  } else {
    set top [expr {[$box yMin] - round($slice_halo * $dbu)}]
    set bottom [expr {$top - round($slice_pin_keepout * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setMaxDensity $slice_pin_density
}

# Put the heap's four SRAMs at the east end of the band in two mirrored
# pairs, each pair facing its own channel and the pairs back to back. The middle of the band carries the
# crossbar's east-west wiring and the pins of the middle slices, which the
# SRAMs' blocked lower layers would narrow.
set bank_width [expr {[[[lindex $heap_banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $heap_banks 0] getMaster] getHeight] / double($dbu)}]
if {$band_height < $bank_height + 2 * $macro_halo} {
  error [format "band of %.1f um cannot hold the %.1f um heap SRAMs" $band_height $bank_height]
}
set heap_width [expr {4 * $bank_width + 2 * $heap_channel + $heap_back_gap}]
set heap_x [expr {$core_width - $heap_width - $heap_edge_clearance}]
if {$heap_x < [lindex $bus_columns 1] + $bus_column_width + $heap_channel} {
  error [format "the heap SRAMs at %.1f um reach into the east bus channel" $heap_x]
}
set heap_y [expr {$band_bottom + ($band_height - $bank_height) / 2}]
set second_pair [expr {$heap_x + 2 * $bank_width + $heap_channel + $heap_back_gap}]
put_macro [lindex $heap_banks 0] $heap_x $heap_y MY
put_macro [lindex $heap_banks 1] [expr {$heap_x + $bank_width + $heap_channel}] $heap_y R0
put_macro [lindex $heap_banks 2] $second_pair $heap_y MY
put_macro [lindex $heap_banks 3] [expr {$second_pair + $bank_width + $heap_channel}] $heap_y R0
set macros [fix_macros]

# Stop on a macro in a bus channel
foreach column $bus_columns {
  set left [expr {($core_margin + $column) * $dbu}]
  set right [expr {$left + $bus_column_width * $dbu}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left} {
      error "macro [$inst getName] lies in the bus channel at [expr {$left / $dbu}] um"
    }
  }
}

# Fence each pass-through stage into its channel, first stage west, so that
# every bit runs straight across at its pin height.
set stage_members [dict create]
foreach inst [$block getInsts] {
  foreach pattern $bus_stages {
    if {[string match $pattern [$inst getName]]} {
      dict lappend stage_members $pattern $inst
    }
  }
}
foreach column $bus_columns pattern $bus_stages name {bus_stage_west bus_stage_east} {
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
  puts "floorplan: $name holds [llength $members] registers at [format %.2f [expr {$core_margin + $column}]] um"
}

# Fence the AXI address skid at the north edge, in the west half of the gap
# between the middle slices and below the port buffers. Left to the placer,
# it stood in the band, and its outputs crossed the north slice row on 184 um
# of wire, which left flat timing 5.4 ps short on axi_araddr (run R97). The
# east half stays free for the clock trunk from the pin at the centre.
set gap_left [expr {round(($core_margin + [lindex $column_x 1] + $pitch_width + $skid_fence_inset) * $dbu)}]
set gap_right [expr {$gap_left + round($skid_fence_width * $dbu)}]
set fence_top [expr {[[$block getCoreArea] yMax] - round($skid_fence_clearance * $dbu)}]
set fence_bottom [expr {$fence_top - round($skid_fence_height * $dbu)}]
set skid_members {}
foreach inst [$block getInsts] {
  if {[string match $skid_fence_pattern [$inst getName]]} {
    lappend skid_members $inst
  }
}
if {![llength $skid_members]} {
  error "no AXI address skid register matches $skid_fence_pattern"
}
set region [odb::dbRegion_create $block axi_address_skid]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $gap_left $fence_bottom $gap_right $fence_top
set group [odb::dbGroup_create $region axi_address_skid]
foreach inst $skid_members {
  $group addInst $inst
}
puts [format "floorplan: axi_address_skid holds %d registers in %.2f to %.2f um by %.2f to %.2f um" \
  [llength $skid_members] [expr {$gap_left / double($dbu)}] [expr {$gap_right / double($dbu)}] \
  [expr {$fence_bottom / double($dbu)}] [expr {$fence_top / double($dbu)}]]

# Pins
set edge_low [expr {$core_margin + 1.0}]

# West and east: the bus on M6 at matching heights over the whole edge, host
# updates on M4 at the band's middle
set bus_in [port_bits wbus_in]
set bus_out [port_bits wbus_out]
set bus_heights [spread [open_tracks M6 $edge_low [expr {$die_height - $edge_low}]] [llength $bus_in]]
place_pin_row $bus_in M6 west $bus_heights
place_pin_row $bus_out M6 east $bus_heights
set band_middle [expr {$core_margin + $band_bottom + $band_height / 2}]
set host [port_bits {hup_valid hup_ready hup_data}]
place_pin_row $host M4 west [track_run [open_tracks M4 $edge_low [expr {$die_height - $edge_low}]] $band_middle [llength $host] 4]

# North: clock at the centre, reset and AXI on both sides of it, APB east of
# them and scan west. The north and south pins are on M7, because their wires
# cross a slice row, which keeps M1 to M5 for itself. They stand four tracks
# apart, because at two the wires over the slices crowded M7 at the pins (run R32).
set north_tracks [open_tracks M7 $edge_low [expr {$die_width - $edge_low}]]
set centre [expr {$die_width / 2}]
set clock_position [track_run $north_tracks $centre 1 1]
place_pin_row clk M7 north $clock_position
set axi [port_bits {rst_n axi_arid axi_araddr axi_arlen axi_arvalid axi_arready axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready}]
set half [expr {[llength $axi] / 2}]
set axi_west [track_run $north_tracks [expr {$clock_position - 0.2}] $half 4 before]
set axi_east [track_run $north_tracks [expr {$clock_position + 0.2}] [expr {[llength $axi] - $half}] 4 after]
place_pin_row [lrange $axi 0 [expr {$half - 1}]] M7 north $axi_west
place_pin_row [lrange $axi $half end] M7 north $axi_east
set apb [port_bits {pclk presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_prdata apb_pready apb_pslverr}]
place_pin_row $apb M7 north [track_run $north_tracks [expr {[lindex $axi_east end] + 4.0}] [llength $apb] 4 after]
set scan [port_bits {scan_en scan_in scan_out}]
place_pin_row $scan M7 north [track_run $north_tracks [expr {[lindex $axi_west 0] - 4.0}] [llength $scan] 4 before]

# South: copy commands and completions at the centre
set links [port_bits {cpy_valid cpy_data cpy_credit cpy_link_up cmp_valid cmp_ready cmp_data}]
place_pin_row $links M7 south [track_run [open_tracks M7 $edge_low [expr {$die_width - $edge_low}]] $centre [llength $links] 4]
check_pins

# Cut rows around the macros and add taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source [file join [file dirname [info script]] grid.tcl]

swap_scan_flops
global_connect

# Leave out the repair's crosstalk cures, which no limit asks for and which
# filled the band with buffers for the nets into and over the slices
if {[info exists ::env(NOISE_CURES_HOOK)]} {
  source $::env(NOISE_CURES_HOOK)
}

save_design floorplan
