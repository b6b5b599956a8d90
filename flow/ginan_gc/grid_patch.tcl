# Ginan-GC top level supply patch

proc patch_box {wire layer x0 y0 x1 y1} {
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
}

proc patch_via {wire via x y} {
  odb::dbSBox_create $wire $via $x $y STRIPE
}

proc supply_wire {net} {
  set wires [$net getSWires]
  if {[llength $wires] == 0} {
    error "grid patch: [$net getName] has no special wires"
  }
  return [lindex $wires 0]
}

proc block_via {name} {
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    error "grid patch: the grid has no via $name"
  }
  return $via
}

# Every box of a net's special wires: {kind name layer-or-via x0 y0 x1 y1}
proc supply_boxes {net} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] x y
        lappend boxes [list via [$via getName] $via $x $y $x $y]
      } else {
        lappend boxes [list wire [[$box getTechLayer] getName] [$box getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# The keep-out of every new shape, for the signal wires that must move
set ::grid_patch_keepouts {}
proc keep_out {layers x0 y0 x1 y1} {
  foreach layer $layers {
    lappend ::grid_patch_keepouts [list $layer $x0 $y0 $x1 $y1]
  }
}

# Add M6 straps across each slice's middle, with cuts to its pins and to M7
# The drop analysis feeds a block's current into each of its supply pins at
# the pin's middle, and the slice's pins are full-height M5 straps, so each
# slice draws through the few cuts nearest that row. The whole sign-off of R57
# (run R59) read 3.1% of drop over the north slices, whose nearest M6 pair of
# the grid lies 2 um from that row, and up to 2.2% over the south ones, with a
# pair 0.19 um from it, against the top's share of 2%. The straps keep the
# grid's width, spacing and order of nets, and fill the free slots within four
# pairs of the middle, so that each pin meets several cuts near its middle.
# Signal wires that they cross are taken off, and the ECO routes those nets
# again with the others that it changes.

# Slots for M6 straps on each side of a slice's middle
if {![info exists ::grid_patch_slots]} {
  set ::grid_patch_slots 4
}

proc grid_patch {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set um [expr {double($dbu)}]
  set m6 [$tech findLayer M6]
  set via56 [block_via via5_6_120_288_1_2_58_322]
  set via67 [block_via via6_7_544_288_3_7_80_80]
  set m6_width [expr {round(0.288 * $dbu)}]
  set ::grid_patch_keepouts {}

  # M6 straps across every slice's middle, VDD and VSS by turns from the
  # middle out, on the grid's own width and spacing, in the slots that the
  # grid leaves free
  set slot [expr {$m6_width + round(0.096 * $dbu)}]
  set straps_added 0
  # The grid's M6 and M7 straps, as they stand before the patch
  set grid_straps [dict create]
  foreach name {VDD VSS} {
    foreach layer {M6 M7} {
      dict set grid_straps $name,$layer {}
    }
    foreach item [supply_boxes [$block findNet $name]] {
      lassign $item kind layer object sx0 sy0 sx1 sy1
      if {$kind eq "wire" && $layer in {M6 M7}} {
        dict lappend grid_straps $name,$layer [list $sx0 $sy0 $sx1 $sy1]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "ginan_slice"} {
      continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      error "grid patch: [$inst getName] stands in $orient, R0 or MX expected"
    }
    set box [$inst getBBox]
    set height [$master getHeight]
    set pins [dict create]
    set middle {}
    foreach name {VDD VSS} {
      set rects {}
      foreach mpin [[$master findMTerm $name] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M5"} {
            continue
          }
          set px0 [expr {[$box xMin] + [$geometry xMin]}]
          set px1 [expr {[$box xMin] + [$geometry xMax]}]
          if {$orient eq "R0"} {
            set py0 [expr {[$box yMin] + [$geometry yMin]}]
            set py1 [expr {[$box yMin] + [$geometry yMax]}]
          } else {
            set py0 [expr {[$box yMin] + $height - [$geometry yMax]}]
            set py1 [expr {[$box yMin] + $height - [$geometry yMin]}]
          }
          lappend rects [list $px0 $py0 $px1 $py1]
          lappend middle [expr {($py0 + $py1) / 2}]
        }
      }
      if {[llength $rects] == 0} {
        error "grid patch: [$inst getName] has no $name pins on M5"
      }
      dict set pins $name $rects
    }
    # The analysis feeds each pin at its middle, the same for every pin
    set middle [lsort -unique -integer $middle]
    if {[lindex $middle end] - [lindex $middle 0] > $slot / 2} {
      error "grid patch: the pins of [$inst getName] have their middles at $middle"
    }
    set middle [lindex $middle 0]

    # The grid's own M6 shapes over the slice, and its VDD strap nearest the
    # middle, from which the new straps keep the grid's pitch of a pair
    set taken {}
    set anchor {}
    foreach name {VDD VSS} {
      foreach strap [dict get $grid_straps $name,M6] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 > [$box xMin] && $sx0 < [$box xMax]} {
          lappend taken [list $sy0 $sy1]
          set centre [expr {($sy0 + $sy1) / 2}]
          if {$name eq "VDD" && ($anchor eq "" || abs($centre - $middle) < abs($anchor - $middle))} {
            set anchor $centre
          }
        }
      }
    }
    if {$anchor eq ""} {
      error "grid patch: no VDD strap of the grid crosses [$inst getName]"
    }
    set first [expr {round(double($middle - $anchor) / $slot) - $::grid_patch_slots}]
    for {set j $first} {$j <= $first + 2 * $::grid_patch_slots} {incr j} {
      set name [expr {$j % 2 ? "VSS" : "VDD"}]
      set centre [expr {$anchor + $j * $slot}]
      set y0 [expr {$centre - $m6_width / 2}]
      set y1 [expr {$y0 + $m6_width}]
      set free 1
      foreach range $taken {
        lassign $range ty0 ty1
        if {$ty1 > $y0 - ($slot - $m6_width) && $ty0 < $y1 + ($slot - $m6_width)} {
          set free 0
        }
      }
      if {!$free} {
        continue
      }
      set net [$block findNet $name]
      set wire [supply_wire $net]
      patch_box $wire $m6 [$box xMin] $y0 [$box xMax] $y1
      keep_out {M6} [$box xMin] $y0 [$box xMax] $y1
      set cuts 0
      foreach pin [dict get $pins $name] {
        lassign $pin px0 py0 px1 py1
        if {$py0 > $y0 || $py1 < $y1} {
          continue
        }
        patch_via $wire $via56 [expr {($px0 + $px1) / 2}] $centre
        incr cuts
      }
      # Cuts to the M7 straps of the net that cross the slice
      set m7_cuts 0
      foreach strap [dict get $grid_straps $name,M7] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 < [$box xMin] || $sx1 > [$box xMax] || $sy0 > $y0 || $sy1 < $y1} {
          continue
        }
        patch_via $wire $via67 [expr {($sx0 + $sx1) / 2}] $centre
        incr m7_cuts
      }
      if {$cuts == 0 || $m7_cuts == 0} {
        error "grid patch: the $name strap over [$inst getName] joins nothing"
      }
      incr straps_added
    }
    puts [format "grid patch: %s middle at %.3f um" [$inst getName] [expr {$middle / $um}]]
  }
  set pairs $straps_added

  puts "grid patch: $pairs M6 straps added"
}

# Take the wires off every signal net that comes within reach of a new shape
proc clear_patched_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.1 * $dbu)}]
  # Bounds of all keep-outs, to skip most nets by their bounding box
  set all {}
  foreach keep $::grid_patch_keepouts {
    lassign $keep layer x0 y0 x1 y1
    lappend all [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}] $layer]
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set nb [$wire getBBox]
    set near {}
    foreach keep $all {
      lassign $keep x0 y0 x1 y1 layer
      if {[$nb xMax] >= $x0 && [$nb xMin] <= $x1 && [$nb yMax] >= $y0 && [$nb yMin] <= $y1} {
        lappend near $keep
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    if {[wire_meets $wire $near]} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "grid patch: $cleared signal nets taken off for rerouting"
  return $cleared
}

# Whether any segment or via of a wire meets one of the keep-outs
proc wire_meets {wire keeps} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set half 40
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous {}
      continue
    }
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} {
      continue
    }
    set name [$layer getName]
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $previous] == 3 && [lindex $previous 2] eq $name} {
        lassign $previous px py
        set box [list [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
                   [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]
      } else {
        set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      }
      set previous [list $x $y $name]
      foreach keep $keeps {
        lassign $keep kx0 ky0 kx1 ky1 klayer
        lassign $box bx0 by0 bx1 by1
        if {$klayer eq $name && $bx1 >= $kx0 && $bx0 <= $kx1 && $by1 >= $ky0 && $by0 <= $ky1} {
          return 1
        }
      }
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      # A via joins its layer to the next; the points around it are checked
      # on both layers
      if {[llength $previous] == 3} {
        lassign $previous x y
        foreach keep $keeps {
          lassign $keep kx0 ky0 kx1 ky1 klayer
          if {$x + $half >= $kx0 && $x - $half <= $kx1 && $y + $half >= $ky0 && $y - $half <= $ky1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
