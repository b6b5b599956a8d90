# Ginan-GC spare cells

# Add one kit at a point: its cells side by side, inputs and clock on a tie cell
proc add_spare_kit {number x y} {
  global spare_kit spare_tie
  set block [ord::get_db_block]
  set database [ord::get_db]
  set dbu [$block getDefUnits]

  set tie [odb::dbInst_create $block [$database findMaster $spare_tie] "spare_${number}_tie"]
  set low [odb::dbNet_create $block "spare_${number}_low"]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach name $spare_kit {
    set kind [string tolower [lindex [split $name _] 0]]
    set inst [odb::dbInst_create $block [$database findMaster $name] "spare_${number}_$kind"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $low
      }
    }
    lappend cells $inst
  }

  # Join the fence that holds the point
  set group [fence_at $x $y]
  if {$group ne ""} {
    foreach inst $cells {
      $group addInst $inst
    }
  }

  # Line the cells up around the point for detailed placement to legalize
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {round($x * $dbu) - $width / 2}]
  foreach inst $cells {
    $inst setLocation $left [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]

    # Leave the spare flop free, because the clock tree builder stops on a
    # dont_touch flop.
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Tell whether a point lies clear of every macro and its halo, and of every
# fence unless fences are allowed
proc in_free_row {x y macro_boxes {fences_allowed 0}} {
  global macro_halo
  set margin [expr {$macro_halo + 2.0}]
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
      return 0
    }
  }
  if {!$fences_allowed && [fence_at $x $y] ne ""} {
    return 0
  }
  return 1
}

# Find the fence group that holds a point, if any
proc fence_at {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] / double($dbu) && $x <= [$box xMax] / double($dbu) &&
          $y >= [$box yMin] / double($dbu) && $y <= [$box yMax] / double($dbu)} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

# Find the nearest point to a given one that is clear of macros, stepping out
# sideways first
proc free_point {x y macro_boxes} {
  foreach step {0 2 4 6 8 10 12 14 16 18 20} {
    foreach dx [list $step -$step 0 0] dy [list 0 0 $step -$step] {
      if {[in_free_row [expr {$x + $dx}] [expr {$y + $dy}] $macro_boxes 1]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return [list $x $y]
}

# Find the distance from a point to the nearest kit in the neighbouring bins
proc nearest_kit {bins x y} {
  global spare_reach
  set column [expr {int($x / $spare_reach)}]
  set row [expr {int($y / $spare_reach)}]
  set nearest 1e9
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach kit [dict get $bins $key] {
        set nearest [expr {min($nearest, hypot($x - [lindex $kit 0], $y - [lindex $kit 1]))}]
      }
    }
  }
  return $nearest
}

# Spread the kits on a square grid over the free core, with one kit beside
# each anchor register, then add kits where a cell is still out of reach.
proc insert_spare_kits {} {
  global spare_share spare_growth spare_kit spare_reach spare_anchors tap_master
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_width [expr {[$core dx] / double($dbu)}]
  set core_height [expr {[$core dy] / double($dbu)}]

  set logic {}
  set macro_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    } elseif {[$master getName] ne $tap_master} {
      set box [$inst getBBox]
      lappend logic [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
  }
  set target [expr {int(ceil($spare_share * [llength $logic] * $spare_growth / [llength $spare_kit]))}]

  # Anchor kits
  set kits {}
  foreach pattern $spare_anchors {
    set anchor {}
    foreach entry $logic {
      if {[string match $pattern [[lindex $entry 0] getName]]} {
        set anchor [lrange $entry 1 2]
        break
      }
    }
    if {![llength $anchor]} {
      error "no register matches spare anchor $pattern"
    }
    lappend kits $anchor
  }

  # Refine the grid until it holds the kit count
  set pitch [expr {$spare_reach * sqrt(2.0)}]
  while 1 {
    set points {}
    set columns [expr {int(ceil($core_width / $pitch))}]
    set rows [expr {int(ceil($core_height / $pitch))}]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$core_left + ($column + 0.5) * $core_width / $columns}]
        set y [expr {$core_bottom + ($row + 0.5) * $core_height / $rows}]
        if {[in_free_row $x $y $macro_boxes]} {
          lappend points [list $x $y]
        }
      }
    }
    if {[llength $points] + [llength $kits] >= $target} {
      break
    }
    set pitch [expr {$pitch * 0.95}]
  }
  set kits [concat $kits $points]

  # Line every fence with kits at the reach, because its cells spread along
  # it only at legalization, after the cover below is measured
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      for {set y [expr {$bottom + $spare_reach / 2}]} {$y < $top} {set y [expr {$y + $spare_reach}]} {
        lappend kits [list $x $y]
      }
    }
  }
  set bins [dict create]
  foreach kit $kits {
    dict lappend bins [expr {int([lindex $kit 0] / $spare_reach)}],[expr {int([lindex $kit 1] / $spare_reach)}] $kit
  }

  # Cover cells that the grid leaves out of reach, such as those deep in a
  # macro channel, a fence or a narrow strip at the core edge, keeping 40% of
  # the reach for legalization, which stacks a kit's cells in a strip
  # narrower than the kit.
  # Move such a kit off any macro that its cell sits against, and put it in
  # the fence of its cell, because legalization would otherwise carry it far
  # off.
  set added 0
  foreach entry $logic {
    lassign $entry inst x y
    if {[nearest_kit $bins $x $y] > 0.6 * $spare_reach} {
      set point [free_point $x $y $macro_boxes]
      lappend kits $point
      dict lappend bins [expr {int([lindex $point 0] / $spare_reach)}],[expr {int([lindex $point 1] / $spare_reach)}] $point
      incr added
    }
  }

  set number 0
  foreach kit $kits {
    add_spare_kit $number {*}$kit
    incr number
  }
  puts [format "spares: %d kits of %d cells, %d on a %.1f um grid and %d added for reach (target %d kits, %d logic cells)" \
    $number [expr {[llength $spare_kit] + 1}] [llength $points] $pitch $added $target [llength $logic]]
}

# Measure the farthest placed cell from its nearest kit
proc report_spare_reach {} {
  global spare_reach tap_master
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set bins [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
      continue
    }
    set box [$inst getBBox]
    set point [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    if {[string match spare_*_tie [$inst getName]]} {
      dict lappend bins [expr {int([lindex $point 0] / $spare_reach)}],[expr {int([lindex $point 1] / $spare_reach)}] $point
    } elseif {![string match spare_* [$inst getName]]} {
      lappend cells $point
    }
  }
  set worst 0.0
  set worst_point {0 0}
  foreach point $cells {
    set distance [nearest_kit $bins {*}$point]
    if {$distance > $worst} {
      set worst $distance
      set worst_point $point
    }
  }
  puts [format "spares: farthest cell %.1f um from a kit, at (%.1f, %.1f) um (limit %.1f)" $worst {*}$worst_point $spare_reach]
  if {$worst > $spare_reach} {
    error "a cell lies [format %.1f $worst] um from the nearest spare kit"
  }
}
