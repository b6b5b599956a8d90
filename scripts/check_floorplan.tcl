# Ginan-GC floorplan check

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/scan.tcl

# Targets of the specification
set target_utilization 0.62
set target_aspect 1.25
set target_top_layer M7
set target_chains 32
set target_tap_distance 30.0
set target_slvt_share 0.25
set target_spare_share 0.02
set target_spare_reach 30.0
set target_spare_kinds {NAND2 NOR2 INV AO22 SDFH}
set target_column_centres {0.25 0.75}
set target_pin_sides {
  west  {wbus_in hup_valid hup_ready hup_data}
  east  {wbus_out}
  south {cpy_valid cpy_data cpy_credit cpy_link_up cmp_valid cmp_ready cmp_data}
  north {clk rst_n axi_arid axi_araddr axi_arlen axi_arvalid axi_arready axi_rid axi_rdata
         axi_rresp axi_rlast axi_rvalid axi_rready pclk presetn apb_paddr apb_psel apb_penable
         apb_pwrite apb_pwdata apb_prdata apb_pready apb_pslverr scan_en scan_in scan_out}
}

# Allow for the cells that placement repair adds after the floorplan has
# sized the core, and for the outline snapped to rows and sites
set utilization_low 0.61
set utilization_high 0.66
set aspect_tolerance 0.005
set column_tolerance 0.05
set minimum_channel 10.0

set database_file [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/place/$design.odb"}]
if {![file exists $database_file]} {
  puts "FAIL database: $database_file is missing"
  exit 1
}
read_db $database_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

# Print one verdict and count failures
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

puts "checking $database_file"

# Flow settings against the targets
verdict settings.utilization [expr {$core_utilization == $target_utilization}] "core_utilization $core_utilization, target $target_utilization"
verdict settings.aspect [expr {$aspect_ratio == $target_aspect}] "aspect_ratio $aspect_ratio, target $target_aspect"
set highest [lindex [split $signal_layers -] end]
verdict settings.signal_layers [expr {$highest eq $target_top_layer && $top_layer eq $target_top_layer}] "signal layers $signal_layers, top layer $top_layer"
verdict settings.clock_layers [expr {[lindex [split $clock_layers -] end] eq $target_top_layer}] "clock layers $clock_layers"
verdict settings.chains [expr {$scan_chains == $target_chains}] "$scan_chains chains"
verdict settings.taps [expr {$tap_distance <= $target_tap_distance}] "tap distance $tap_distance um"
verdict settings.spares [expr {$spare_share >= $target_spare_share && $spare_reach <= $target_spare_reach}] "share $spare_share, reach $spare_reach um"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_width / $die_height}]
verdict outline.aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "die %.3f x %.3f um, %.4f:1" $die_width $die_height $aspect]

# Utilization: cells, taps, spares and macros over the core, without fill
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set placed_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $filler_cells} {
    continue
  }
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {$placed_area / $core_area}]
verdict placement.placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
verdict placement.utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f%% of %.0f um2 (%.0f%% to %.0f%% allowed)" [expr {100 * $utilization}] $core_area [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]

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

# Keep-outs: no standard cell inside a macro halo
set intruders 0
set halo [expr {round($macro_halo * $dbu) - 1}]
set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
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
      break
    }
  }
}
verdict keepout.halo [expr {$intruders == 0}] "$intruders cells inside a $macro_halo um macro halo"

# Macro orientation: no rotation, and the signal pin edge faces a channel
# of at least the minimum width inside the core, clear of other macros
set blocked {}
foreach inst $macros {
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
      lappend blocked "[$inst getName] faces [$other getName]"
      break
    }
  }
}
verdict macros.orientation [expr {[llength $blocked] == 0}] \
  [expr {[llength $blocked] ? [join $blocked "; "] : "[llength $macros] macros face channels of $minimum_channel um or more"}]

# Pin sides and layers
set side_of {}
foreach {side names} $target_pin_sides {
  foreach name $names {
    dict set side_of $name $side
  }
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
  if {![dict exists $side_of $base]} {
    lappend misplaced "$name has no side in the targets"
    continue
  }
  if {[dict get $side_of $base] ne $side} {
    lappend misplaced "$name is on the $side edge"
  }
  set layers [expr {$side in {west east} ? {M4 M6} : {M5 M7}}]
  if {$layer ni $layers} {
    lappend misplaced "$name is on $layer"
  }
  dict set heights $name $y
  dict lappend positions $base [list $x $y]
}
verdict pins.sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "[dict size $heights] ports on their edges and layers"}]

set uneven 0
for {set bit 0} {[dict exists $heights "wbus_in\[$bit\]"]} {incr bit} {
  if {![dict exists $heights "wbus_out\[$bit\]"] || [dict get $heights "wbus_in\[$bit\]"] != [dict get $heights "wbus_out\[$bit\]"]} {
    incr uneven
  }
}
verdict pins.bus_heights [expr {$bit > 0 && $uneven == 0}] "$bit bus bits, $uneven with wbus_in and wbus_out at different heights"

# Pin groups along the north edge: clock and AXI about the centre, APB east, scan west
proc mean_x {positions names} {
  set sum 0.0
  set count 0
  foreach name $names {
    foreach position [dict get $positions $name] {
      set sum [expr {$sum + [lindex $position 0]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set window [expr {0.1 * [$die dx]}]
set axi [lsearch -all -inline [dict keys $positions] axi_*]
set apb [lsearch -all -inline [dict keys $positions] apb_*]
set scan [lsearch -all -inline [dict keys $positions] scan_*]
set clock_x [mean_x $positions clk]
set axi_x [mean_x $positions $axi]
set apb_x [mean_x $positions $apb]
set scan_x [mean_x $positions $scan]
verdict pins.north_order [expr {abs($clock_x - $centre) <= $window && abs($axi_x - $centre) <= $window && $apb_x > $centre && $scan_x < $centre}] \
  [format "clock %.0f, AXI %.0f, APB %.0f, scan %.0f um against a centre of %.0f" \
    [expr {$clock_x / $dbu}] [expr {$axi_x / $dbu}] [expr {$apb_x / $dbu}] [expr {$scan_x / $dbu}] [expr {$centre / $dbu}]]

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
        set layer [[$shape getBlockVia] getTopLayer]
        if {$layer eq "NULL"} {
          set layer [[$shape getTechVia] getTopLayer]
        }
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

# Scan chains: each from scan_in to scan_out through scan flops only, every
# scan flop in exactly one chain, the pclk flops alone in one chain, and no
# chain ending on a synchronizer's first stage
# Find the flop whose SI a net reaches, or the chain's output net, searching
# through any buffers and inverters that placement repair put on the way
proc scan_successor {net end_net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq $end_net} {
        return end
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          foreach output [[$iterm getInst] getITerms] {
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

set chained [dict create]
set chain_faults {}
set apb_chains 0
set mixed_chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set end_net [$output getNet]
  set net [$input getNet]
  set length 0
  set clocks {}
  set last ""
  while 1 {
    set next [scan_successor $net $end_net]
    if {$next eq "end"} {
      break
    }
    if {$next eq "" || [dict exists $chained [$next getName]]} {
      lappend chain_faults "chain $chain breaks after $length flops"
      break
    }
    dict set chained [$next getName] $chain
    lappend clocks [clock_port $next]
    set last $next
    set net [[$next findITerm QN] getNet]
    incr length
  }
  if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} {
    lappend chain_faults "chain $chain ends on [$last getName]"
  }
  set kinds [lsort -unique $clocks]
  if {$kinds eq "pclk"} {
    incr apb_chains
  } elseif {[llength $kinds] > 1} {
    incr mixed_chains
  }
}
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![string match spare_* [$inst getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
  if {[string match DFF* $master]} {
    incr loose
  }
}
verdict scan.chains [expr {[llength $chain_faults] == 0 && $loose == 0}] \
  [expr {[llength $chain_faults] || $loose ? "[join [lrange $chain_faults 0 4] {; }]; $loose flops outside the chains" : "[dict size $chained] flops in $target_chains chains"}]
verdict scan.domains [expr {$apb_chains == 1 && $mixed_chains == 0}] "$apb_chains pclk chain, $mixed_chains chains that mix clocks"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
exit 0
