# Ginan-GC floorplan check

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/ports.tcl

# Targets of each level
# The utilization range allows for the cells that placement repair adds after
# the floorplan has sized the core, and for the outline snapped to rows and sites.
set target_tap_distance 30.0
set target_slvt_share 0.25
set target_spare_share 0.02
set target_spare_reach 30.0
set target_spare_kinds {NAND2 NOR2 INV AO22 SDFH}
switch $design {
  ginan_slice {
    set target_utilization 0.68
    set utilization_low 0.67
    set utilization_high 0.74
    set target_top_layer M5
    set target_chains 3
    set target_clocks {clk}
    set target_pin_sides [dict create south *]
    set target_pin_layers [dict create * {M3 M5}]
    set target_centre_pins {clk rst scan_en scan_in scan_out}
    set centre_window 0.1
    set target_port_reach 10.0
    set minimum_channel 10.0
  }
  ginan_gc {
    set target_utilization 0.62
    set utilization_low 0.61
    set utilization_high 0.66
    set target_aspect 1.25
    set aspect_tolerance 0.005
    set target_top_layer M7
    set target_chains 32
    set target_slice_chains 24
    set target_clocks {clk pclk}
    set target_chain_balance 0.15
    set target_column_centres {0.25 0.75}
    set column_tolerance 0.05
    set target_pin_sides [dict create \
      west  {wbus_in hup_valid hup_ready hup_data} \
      east  {wbus_out} \
      south {cpy_valid cpy_data cpy_credit cpy_link_up cmp_valid cmp_ready cmp_data} \
      north {clk rst_n axi_arid axi_araddr axi_arlen axi_arvalid axi_arready axi_rid axi_rdata
             axi_rresp axi_rlast axi_rvalid axi_rready pclk presetn apb_paddr apb_psel apb_penable
             apb_pwrite apb_pwdata apb_prdata apb_pready apb_pslverr scan_en scan_in scan_out}]
    set target_pin_layers [dict create wbus_* M6 hup_* M4 * M7]
    set target_slices 8
    set slice_columns_target 4
    set minimum_channel 10.0
    set slice_record build/ginan_slice/place/scan_chains.txt
    set slice_outline build/ginan_slice/floorplan/outline.txt
  }
  default {
    puts "FAIL design: no floorplan targets for $design"
    exit 1
  }
}

set database_file [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/place/$design.odb"}]
if {![file exists $database_file]} {
  puts "FAIL database: $database_file is missing"
  exit 1
}
read_db $database_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
if {[$block getName] ne $design} {
  puts "FAIL database: $database_file holds [$block getName], not $design"
  exit 1
}

# Print one verdict and count failures
# A miss listed in signoff/pending as floorplan-LEVEL-CHECK is printed as
# open and does not fail the check.
set pending_keys {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^(floorplan-\S+)\s+\S} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $file
}
proc verdict {name passed detail} {
  global failures pending_keys design
  if {$passed} {
    puts "pass $name: $detail"
  } elseif {"floorplan-$design-$name" in $pending_keys} {
    puts "open $name: $detail (listed in signoff/pending)"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Print a check that this level does not have
proc not_applicable {name reason} {
  puts "n/a  $name: $reason"
}

puts "checking $database_file ($design)"

# Flow settings against the targets
verdict settings.utilization [expr {$core_utilization == $target_utilization}] "core_utilization $core_utilization, target $target_utilization"
if {$design eq "ginan_gc"} {
  verdict settings.aspect [expr {$aspect_ratio == $target_aspect}] "aspect_ratio $aspect_ratio, target $target_aspect"
} else {
  not_applicable settings.aspect "the slice's width is fixed by the top's columns and its height follows from the area"
}
set highest [lindex [split $signal_layers -] end]
verdict settings.signal_layers [expr {$highest eq $target_top_layer && $top_layer eq $target_top_layer}] "signal layers $signal_layers, top layer $top_layer"
verdict settings.clock_layers [expr {[lindex [split $clock_layers -] end] eq $target_top_layer}] "clock layers $clock_layers"
verdict settings.chains [expr {$scan_chains == $target_chains}] "$scan_chains chains, target $target_chains"
verdict settings.taps [expr {$tap_distance <= $target_tap_distance}] "tap distance $tap_distance um"
verdict settings.spares [expr {$spare_share >= $target_spare_share && $spare_reach <= $target_spare_reach}] "share $spare_share, reach $spare_reach um"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_width / $die_height}]
if {$design eq "ginan_gc"} {
  verdict outline.aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "die %.3f x %.3f um, %.4f:1" $die_width $die_height $aspect]
} else {
  not_applicable outline.aspect [format "die %.3f x %.3f um, no aspect target for the slice" $die_width $die_height]
}

# Sort the instances: macros, slices, and the placed area without fill
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set own_area 0.0
set macros {}
set srams {}
set slices {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $filler_cells} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] in $block_masters} {
      lappend slices $inst
      continue
    }
    lappend srams $inst
  }
  set own_area [expr {$own_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
verdict placement.placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Utilization: cells, taps, spares and SRAMs over the core, without fill.
# The top counts flat, each slice by the content that its floorplan recorded.
if {$design eq "ginan_gc"} {
  set slice_total ""
  if {[file readable $slice_outline]} {
    set record [open $slice_outline]
    set slice_areas [dict create {*}[read $record]]
    close $record
    if {[dict exists $slice_areas total]} {
      set slice_total [dict get $slice_areas total]
    }
  }
  if {$slice_total eq ""} {
    verdict placement.utilization 0 "no slice total in $slice_outline"
  } else {
    set flat_area [expr {$own_area + [llength $slices] * $slice_total}]
    set utilization [expr {$flat_area / $core_area}]
    verdict placement.utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
      [format "flat %.1f%% of %.0f um2: top's own %.0f um2 and %d slices of %.0f um2 (%.0f%% to %.0f%% allowed)" \
        [expr {100 * $utilization}] $core_area $own_area [llength $slices] $slice_total \
        [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
  }
} else {
  set utilization [expr {$own_area / $core_area}]
  verdict placement.utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.1f%% of %.0f um2 (%.0f%% to %.0f%% allowed)" [expr {100 * $utilization}] $core_area \
      [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}

# Standard cells by threshold voltage, spare kits and the cells they serve,
# leaving out macros, taps and fill
set standard_cells 0
set vt_counts [dict create L 0 R 0 SL 0 other 0]
set kits [dict create]
set served {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || $master_name eq $tap_master || $master_name in $filler_cells
      || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr standard_cells
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    set vt other
  }
  dict incr vt_counts $vt

  set box [$inst getBBox]
  set point [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> kit]} {
    dict lappend kits $kit [list $master_name {*}$point]
  } elseif {[$inst isPlaced]} {
    lappend served $point
  }
}

# SLVT share
set slvt_share [expr {$standard_cells ? [dict get $vt_counts SL] / double($standard_cells) : 1.0}]
verdict cells.slvt_share [expr {$standard_cells > 0 && $slvt_share <= $target_slvt_share}] \
  [format "%d of %d standard cells are SLVT (%.1f%%, at most %.0f%%), with %d LVT, %d RVT and %d other, macros, taps and fill not counted" \
    [dict get $vt_counts SL] $standard_cells [expr {100 * $slvt_share}] [expr {100 * $target_slvt_share}] \
    [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts other]]

# Spare share and kit contents
set spare_cells 0
set incomplete {}
dict for {kit cells} $kits {
  incr spare_cells [llength $cells]
  set missing {}
  foreach kind $target_spare_kinds {
    if {[lsearch -glob -index 0 $cells "${kind}x*"] < 0} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    lappend incomplete "kit $kit lacks [join $missing {, }]"
  }
}
set spare_fraction [expr {$standard_cells ? $spare_cells / double($standard_cells) : 0.0}]
set detail [format "%d spare_* cells in %d kits, %.2f%% of %d standard cells (at least %.0f%%)" \
  $spare_cells [dict size $kits] [expr {100 * $spare_fraction}] $standard_cells [expr {100 * $target_spare_share}]]
if {[llength $incomplete]} {
  append detail ", [llength $incomplete] incomplete: [join [lrange $incomplete 0 4] {, }]"
} else {
  append detail ", every kit with [join $target_spare_kinds {, }]"
}
verdict spares.share [expr {[dict size $kits] > 0 && $spare_fraction >= $target_spare_share && [llength $incomplete] == 0}] $detail

# Spare reach, from each placed cell centre to the nearest kit centre (the
# mean of its cell centres). A kit in range is always in one of the nine bins
# around the cell, and a cell out of range is measured against every kit so
# that the detail gives its true distance.
set bins [dict create]
set kit_centres {}
dict for {kit cells} $kits {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set x [expr {$x + [lindex $cell 1]}]
    set y [expr {$y + [lindex $cell 2]}]
  }
  set centre [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
  lappend kit_centres $centre
  dict lappend bins [expr {int([lindex $centre 0] / $target_spare_reach)}],[expr {int([lindex $centre 1] / $target_spare_reach)}] $centre
}
set worst 0.0
set worst_point {0 0}
set out_of_reach 0
foreach point $served {
  lassign $point x y
  set column [expr {int($x / $target_spare_reach)}]
  set row [expr {int($y / $target_spare_reach)}]
  set nearest 1e9
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {[dict exists $bins $key]} {
        foreach centre [dict get $bins $key] {
          set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
      }
    }
  }
  if {$nearest > $target_spare_reach} {
    incr out_of_reach
    foreach centre $kit_centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_point $point
  }
}
verdict spares.reach [expr {[llength $served] > 0 && [llength $kit_centres] > 0 && $out_of_reach == 0}] \
  [format "the farthest of %d placed cells, at (%.1f, %.1f) um, is %.1f um from a kit centre, %d cells beyond %.0f um" \
    [llength $served] {*}$worst_point $worst $out_of_reach $target_spare_reach]

# Bus columns: full-height strips free of macros near a quarter and three
# quarters of the core width
if {$design eq "ginan_gc"} {
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_width [expr {[$core dx] / double($dbu)}]
  set spans {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
  set gaps {}
  set cursor $core_left
  foreach span [lsort -real -index 0 $spans] {
    lassign $span left right
    if {$left - $cursor >= $bus_column_width} {
      lappend gaps [list $cursor $left]
    }
    set cursor [expr {max($cursor, $right)}]
  }
  if {$core_left + $core_width - $cursor >= $bus_column_width} {
    lappend gaps [list $cursor [expr {$core_left + $core_width}]]
  }
  foreach fraction $target_column_centres {
    set found ""
    foreach gap $gaps {
      lassign $gap left right
      set centre [expr {($left + $right) / 2.0}]
      if {abs(($centre - $core_left) / $core_width - $fraction) <= $column_tolerance} {
        set found [format "%.2f to %.2f um" $left $right]
      }
    }
    verdict keepout.column_$fraction [expr {$found ne ""}] \
      [expr {$found ne "" ? "macro-free from $found" : "no macro-free strip of $bus_column_width um within $column_tolerance of the width"}]
  }
} else {
  not_applicable keepout.columns "the pass-through bus channels belong to the top"
}

# Keep-outs: no standard cell inside a macro halo, the slice halo around a slice
set intruders 0
set first_intruder ""
set macro_boxes {}
foreach inst $macros {
  set halo_width [expr {$inst in $slices ? $slice_halo : $macro_halo}]
  set halo [expr {round($halo_width * $dbu) - 1}]
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $halo_width]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro_box $macro_boxes {
    lassign $macro_box left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      incr intruders
      if {$first_intruder eq ""} {
        set first_intruder ", such as [$inst getName]"
      }
      break
    }
  }
}
set halo_note [expr {[llength $slices] ? "$macro_halo um SRAM or $slice_halo um slice halo" : "$macro_halo um macro halo"}]
verdict keepout.halo [expr {$intruders == 0}] "$intruders cells inside a $halo_note$first_intruder"

# SRAM orientation: no rotation, and the signal pin edge faces a channel of
# at least the minimum width inside the core, clear of other macros
set blocked {}
foreach inst $srams {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY MX R180}} {
    lappend blocked "[$inst getName] is rotated ($orientation)"
    continue
  }
  set box [$inst getBBox]
  set pin_x {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend pin_x [expr {[$geometry xMin] + [$geometry xMax]}]
      }
    }
  }
  set master_width [[$inst getMaster] getWidth]
  set pins_west [expr {[lindex [lsort -integer $pin_x] end] < $master_width}]
  if {$orientation in {MY R180}} {
    set pins_west [expr {!$pins_west}]
  }
  set reach [expr {round($minimum_channel * $dbu)}]
  if {$pins_west} {
    set channel [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  lassign $channel left bottom right top
  if {$left < [$core xMin] || $right > [$core xMax]} {
    lappend blocked "[$inst getName] faces the core edge"
    continue
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $left && [$other_box xMin] < $right && [$other_box yMax] > $bottom && [$other_box yMin] < $top} {
      set gap [expr {($pins_west ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]) / double($dbu)}]
      lappend blocked [format "%s faces %s at %.2f um" [$inst getName] [$other getName] $gap]
      break
    }
  }
}
verdict macros.orientation [expr {[llength $srams] > 0 && [llength $blocked] == 0}] \
  [expr {[llength $blocked] ? [join $blocked "; "] : "[llength $srams] SRAMs face channels of $minimum_channel um or more"}]

# Slices: two rows facing the band, the north row (0 to 3) as drawn and the
# south row (4 to 7) flipped, each column holding slices i and i + 4, and
# every slice's pins on its band side
if {$design eq "ginan_gc"} {
  set slice_faults {}
  set by_index [dict create]
  foreach inst $slices {
    if {[regexp {g_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      dict set by_index $index $inst
    } else {
      lappend slice_faults "[$inst getName] has no index"
    }
  }
  if {[dict size $by_index] != $target_slices} {
    lappend slice_faults "[dict size $by_index] slices, not $target_slices"
  } else {
    set north_bottom {}
    set south_top {}
    for {set index 0} {$index < $target_slices} {incr index} {
      set inst [dict get $by_index $index]
      set box [$inst getBBox]
      set north [expr {$index < $slice_columns_target}]
      set wanted [expr {$north ? "R0" : "MX"}]
      if {[$inst getOrient] ne $wanted} {
        lappend slice_faults "slice $index is [$inst getOrient], not $wanted"
      }
      if {$north} {
        lappend north_bottom [$box yMin]
      } else {
        lappend south_top [$box yMax]
        set partner [[dict get $by_index [expr {$index - $slice_columns_target}]] getBBox]
        if {[$partner xMin] != [$box xMin]} {
          lappend slice_faults "slice $index is not under slice [expr {$index - $slice_columns_target}]"
        }
      }

      # Mean height of the slice's signal pins within its own box
      set sum 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin yCenter] - [$box yMin]) / double([$box dy])}]
        incr count
      }
      set height [expr {$count ? $sum / $count : 0.5}]
      if {($north && $height > 0.1) || (!$north && $height < 0.9)} {
        lappend slice_faults [format "slice %d has its pins at %.2f of its height, away from the band" $index $height]
      }
    }
    if {[llength $north_bottom] && [llength $south_top]} {
      set band [expr {([tcl::mathfunc::min {*}$north_bottom] - [tcl::mathfunc::max {*}$south_top]) / double($dbu)}]
      if {[llength [lsort -unique $north_bottom]] != 1 || [llength [lsort -unique $south_top]] != 1} {
        lappend slice_faults "the slices of a row do not line up"
      }
      if {$band <= 0} {
        lappend slice_faults "the rows overlap or swap"
      }
    }
  }
  verdict slices.rows [expr {[llength $slices] == $target_slices && [llength $slice_faults] == 0}] \
    [expr {[llength $slice_faults] ? [join [lrange $slice_faults 0 5] "; "] :
      [format "%d slices in two rows about a %.1f um band, north R0, south MX, pins facing the band" [llength $slices] $band]}]
} else {
  not_applicable slices.rows "the slice holds no partitions"
}

# Pin sides and layers
proc side_target {name} {
  global target_pin_sides
  dict for {side names} $target_pin_sides {
    if {$names eq "*" || $name in $names} {
      return $side
    }
  }
  return ""
}
proc layer_target {name} {
  global target_pin_layers
  dict for {pattern layers} $target_pin_layers {
    if {[string match $pattern $name]} {
      return $layers
    }
  }
  return ""
}
set misplaced {}
set heights {}
set positions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base [regsub {\[[0-9]+\]$} $name {}]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {[$shape xMin] <= [$die xMin]} {
    set side west
  } elseif {[$shape xMax] >= [$die xMax]} {
    set side east
  } elseif {[$shape yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set wanted_side [side_target $base]
  if {$wanted_side eq ""} {
    lappend misplaced "$name has no side in the targets"
    continue
  }
  if {$wanted_side ne $side} {
    lappend misplaced "$name is on the $side edge"
  }
  if {$layer ni [layer_target $base]} {
    lappend misplaced "$name is on $layer"
  }
  dict set heights $name $y
  dict lappend positions $base [list $x $y]
}
verdict pins.sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "[dict size $heights] ports on their edges and layers"}]

# Mean x of a group of pins
proc mean_x {positions names} {
  set sum 0.0
  set count 0
  foreach name $names {
    if {![dict exists $positions $name]} {
      continue
    }
    foreach position [dict get $positions $name] {
      set sum [expr {$sum + [lindex $position 0]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : "NaN"}]
}
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]

if {$design eq "ginan_gc"} {
  set uneven 0
  for {set bit 0} {[dict exists $heights "wbus_in\[$bit\]"]} {incr bit} {
    if {![dict exists $heights "wbus_out\[$bit\]"] || [dict get $heights "wbus_in\[$bit\]"] != [dict get $heights "wbus_out\[$bit\]"]} {
      incr uneven
    }
  }
  verdict pins.bus_heights [expr {$bit > 0 && $uneven == 0}] "$bit bus bits, $uneven with wbus_in and wbus_out at different heights"

  # Pin groups along the north edge: clock and AXI about the centre, APB east, scan west
  set window [expr {0.1 * [$die dx]}]
  set axi [lsearch -all -inline [dict keys $positions] axi_*]
  set apb [lsearch -all -inline [dict keys $positions] apb_*]
  set scan [lsearch -all -inline [dict keys $positions] scan_*]
  set clock_x [mean_x $positions clk]
  set axi_x [mean_x $positions $axi]
  set apb_x [mean_x $positions $apb]
  set scan_x [mean_x $positions $scan]
  if {"NaN" in [list $clock_x $axi_x $apb_x $scan_x]} {
    verdict pins.north_order 0 "the clock, AXI, APB or scan pins are missing"
  } else {
    verdict pins.north_order [expr {abs($clock_x - $centre) <= $window && abs($axi_x - $centre) <= $window && $apb_x > $centre && $scan_x < $centre}] \
      [format "clock %.0f, AXI %.0f, APB %.0f, scan %.0f um against a centre of %.0f" \
        [expr {$clock_x / $dbu}] [expr {$axi_x / $dbu}] [expr {$apb_x / $dbu}] [expr {$scan_x / $dbu}] [expr {$centre / $dbu}]]
  }
  not_applicable pins.centre "the top's clock sits at the north centre, which pins.north_order checks"
} else {
  not_applicable pins.bus_heights "the slice has no pass-through bus"
  not_applicable pins.north_order "every slice pin is on the south edge"

  # Clock, reset and scan pins about the middle of the band edge
  set window [expr {$centre_window * [$die dx]}]
  set far {}
  set count 0
  foreach base $target_centre_pins {
    if {![dict exists $positions $base]} {
      lappend far "$base missing"
      continue
    }
    foreach position [dict get $positions $base] {
      incr count
      set offset [expr {([lindex $position 0] - $centre) / double($dbu)}]
      if {abs($offset) * $dbu > $window} {
        lappend far [format "%s at %+.1f um" $base $offset]
      }
    }
  }
  verdict pins.centre [expr {$count > 0 && [llength $far] == 0}] \
    [expr {[llength $far] ? [join [lrange $far 0 5] "; "] :
      [format "%d clock, reset and scan pins within %.1f um of the edge's centre" $count [expr {$window / $dbu}]]}]
}

# Routing layers: nothing above the top layer, in pins, supply or signal wiring
set top_level [[[[ord::get_db] getTech] findLayer $target_top_layer] getRoutingLevel]
set too_high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend too_high "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend too_high "supply [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
set routing_top [$block getMaxRoutingLayer]
if {$routing_top <= 0 || $routing_top > $top_level} {
  lappend too_high "routing layers set up to level $routing_top"
}
verdict layers.top [expr {[llength $too_high] == 0}] \
  [expr {[llength $too_high] ? [join [lrange [lsort -unique $too_high] 0 9] "; "] : "routing on levels [$block getMinRoutingLayer] to $routing_top, nothing above $target_top_layer"}]

# Port registers: the first or last register of every signal port within
# reach of its pin. A port that meets no register is unused if its net goes
# nowhere past buffers, and otherwise meets logic first.
if {$design eq "ginan_slice"} {
  set worst 0.0
  set worst_name ""
  set beyond {}
  set unused {}
  set unregistered {}
  set measured 0
  foreach entry [port_registers] {
    lassign $entry bterm flops
    if {![llength [$bterm getBPins]]} {
      continue
    }
    if {![llength $flops]} {
      set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
      set frontier [list [$bterm getNet]]
      set reaches 0
      set constant 0
      for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
          foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {($direction eq "input" && ![$iterm isInputSignal]) || ($direction eq "output" && ![$iterm isOutputSignal])} {
              continue
            }
            if {[string match TIE* [$master getName]]} {
              incr constant
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
              foreach other [[$iterm getInst] getITerms] {
                if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial] &&
                    (($direction eq "input" && [$other isOutputSignal]) || ($direction eq "output" && [$other isInputSignal]))} {
                  lappend next [$other getNet]
                }
              }
            } else {
              incr reaches
            }
          }
        }
        set frontier $next
      }
      if {$reaches} {
        lappend unregistered [$bterm getName]
      } else {
        lappend unused [$bterm getName]
      }
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst $flops {
      incr measured
      set box [$inst getBBox]
      set distance [expr {(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / double($dbu)}]
      if {$distance > $target_port_reach} {
        lappend beyond [format "%s %.1f um" [$bterm getName] $distance]
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_name "[$bterm getName] ([$inst getName])"
      }
    }
  }
  set detail [format "%d port registers, the farthest %.1f um from its pin (%s), %d beyond %.0f um, %d ports meet logic before a register" \
    $measured $worst $worst_name [llength $beyond] $target_port_reach [llength $unregistered]]
  if {[llength $beyond] || [llength $unregistered]} {
    append detail ": [join [lrange [concat $beyond $unregistered] 0 5] {, }]"
  }
  if {[llength $unused]} {
    append detail ", [llength $unused] unused or tied ports not counted ([join [lrange $unused 0 5] {, }])"
  }
  verdict ports.registers [expr {$measured > 0 && [llength $beyond] == 0 && [llength $unregistered] == 0}] $detail
} else {
  not_applicable ports.registers "the port register reach is a target of the slice, and the top's ports meet slices and bus stages"
}

# Scan chains
# Each chain runs from scan_in to scan_out through scan flops, and at the top
# through slice chains, entering a slice at scan_in[j] and leaving at the same
# slice's scan_out[j]. Every scan flop and every slice chain is on exactly one
# chain, the pclk flops (if any) are alone on one chain, and no chain ends on
# a synchronizer's first stage.

# Find the flop whose SI a net reaches, the slice chain whose input it
# reaches, or the chain's output net, through any buffers and inverters that
# placement repair put on the way
proc scan_successor {net end_net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq $end_net} {
        return end
      }
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
          return [list slice $inst $chain]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Read the slice chain lengths from the slice's record
set slice_lengths [dict create]
if {[llength $slices]} {
  if {[file readable $slice_record]} {
    set record [open $slice_record]
    foreach line [split [read $record] \n] {
      if {[string trim $line] ne ""} {
        dict set slice_lengths [lindex $line 0] [expr {[llength $line] - 1}]
      }
    }
    close $record
  }
  puts "slice chain lengths from $slice_record: [expr {[dict size $slice_lengths] ? $slice_lengths : "none"}]"
}

set chained [dict create]
set chain_faults {}
set chain_lengths {}
set chain_domains {}
set through_slices 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    lappend chain_lengths 0
    lappend chain_domains none
    continue
  }
  set end_net [$output getNet]
  set net [$input getNet]
  set length 0
  set flops 0
  set clocks {}
  set last ""
  set passes 0
  while 1 {
    set next [scan_successor $net $end_net]
    if {$next eq "end"} {
      break
    }
    if {$next eq ""} {
      lappend chain_faults "chain $chain breaks after $length bits"
      break
    }
    lassign $next kind inst slice_chain
    if {$kind eq "slice"} {
      set key "[$inst getName]/$slice_chain"
      set out_net [[$inst findITerm "scan_out\[$slice_chain\]"] getNet]
      if {[dict exists $chained $key]} {
        lappend chain_faults "chain $chain enters $key, which chain [dict get $chained $key] holds"
        break
      }
      if {![dict exists $slice_lengths $slice_chain]} {
        lappend chain_faults "chain $chain enters $key, which the slice record lacks"
        break
      }
      if {$out_net eq "NULL"} {
        lappend chain_faults "chain $chain stops at the open output of $key"
        break
      }
      dict set chained $key $chain
      incr length [dict get $slice_lengths $slice_chain]
      incr passes
      lappend clocks [[[$inst findITerm clk] getNet] getName]
      set last ""
      set net $out_net
      continue
    }
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] again after $length bits"
      break
    }
    dict set chained [$inst getName] $chain
    if {[catch {lappend clocks [clock_port $inst]} message]} {
      lappend chain_faults "chain $chain: $message"
    }
    set last $inst
    set net [[$inst findITerm QN] getNet]
    incr length
    incr flops
  }
  if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} {
    lappend chain_faults "chain $chain ends on [$last getName]"
  }
  if {$passes} {
    incr through_slices
  }
  set kinds [lsort -unique $clocks]
  lappend chain_lengths $length
  lappend chain_domains [expr {[llength $kinds] == 1 ? $kinds : ([llength $kinds] ? "mixed" : "none")}]
}

# Flops outside the chains, and slice chains that no chain passes
set loose 0
set loose_name ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match SDFH* $master] && ![string match spare_* [$inst getName]] && ![dict exists $chained [$inst getName]])
      || [string match DFF* $master]} {
    incr loose
    if {$loose_name eq ""} {
      set loose_name " ([$inst getName])"
    }
  }
}
set skipped {}
foreach inst $slices {
  dict for {slice_chain length} $slice_lengths {
    if {![dict exists $chained "[$inst getName]/$slice_chain"]} {
      lappend skipped "[$inst getName]/$slice_chain"
    }
  }
}
set detail "[dict size $chained] flops and slice chains in $target_chains chains"
if {[llength $slices]} {
  append detail ", $through_slices through slices"
}
if {[llength $chain_faults] || $loose || [llength $skipped]} {
  set detail "[join [lrange $chain_faults 0 4] {; }]; $loose flops outside the chains$loose_name"
  if {[llength $skipped]} {
    append detail "; [llength $skipped] slice chains on no chain ([join [lrange $skipped 0 3] {, }])"
  }
}
set passes_ok 1
if {[llength $slices]} {
  set passes_ok [expr {$through_slices == $target_slice_chains && [llength $skipped] == 0}]
  if {!$passes_ok && ![llength $chain_faults]} {
    append detail ", $through_slices chains through slices where $target_slice_chains must"
  }
}
verdict scan.chains [expr {[llength $chain_faults] == 0 && $loose == 0 && $passes_ok}] $detail

# Clock domains of the chains, and the balance of the clk chains
set pclk_chains [llength [lsearch -all -exact $chain_domains pclk]]
set mixed_chains [llength [lsearch -all -exact $chain_domains mixed]]
set clk_lengths {}
foreach length $chain_lengths domain $chain_domains {
  if {$domain eq "clk"} {
    lappend clk_lengths $length
  }
}
if {"pclk" in $target_clocks} {
  verdict scan.domains [expr {$pclk_chains == 1 && $mixed_chains == 0}] "$pclk_chains pclk chain, $mixed_chains chains that mix clocks"
} else {
  verdict scan.domains [expr {$pclk_chains == 0 && $mixed_chains == 0 && [llength $clk_lengths] == $target_chains}] \
    "[llength $clk_lengths] of $target_chains chains on clk alone, $pclk_chains on pclk, $mixed_chains mixed"
}
if {[info exists target_chain_balance]} {
  set wanted [expr {$target_chains - 1}]
  if {[llength $clk_lengths] != $wanted} {
    verdict scan.balance 0 "[llength $clk_lengths] clk chains, not $wanted"
  } else {
    set shortest [tcl::mathfunc::min {*}$clk_lengths]
    set longest [tcl::mathfunc::max {*}$clk_lengths]
    set spread [expr {$shortest ? ($longest - $shortest) / double($shortest) : 1.0}]
    verdict scan.balance [expr {$spread <= $target_chain_balance}] \
      [format "%d clk chains of %d to %d bits, the longest %.1f%% over the shortest (at most %.0f%%)" \
        [llength $clk_lengths] $shortest $longest [expr {100 * $spread}] [expr {100 * $target_chain_balance}]]
  }
} else {
  puts "info scan.balance: chains of [join $chain_lengths {, }] bits"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
exit 0
