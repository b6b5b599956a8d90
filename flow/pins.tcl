# Ginan-GC pin placement

# List a layer's tracks between two die coordinates that miss its supply straps.
# Each entry of strap_layers is a layer and its strap width, spacing, pitch and
# offset from the core edge.
proc open_tracks {layer_name low high} {
  global core_margin pin_clearance strap_layers
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set straps {}
  if {[dict exists $strap_layers $layer_name]} {
    set straps [dict get $strap_layers $layer_name]
  }
  set tracks {}
  foreach coordinate $coordinates {
    set position [expr {$coordinate / double($dbu)}]
    if {$position < $low || $position > $high} {
      continue
    }
    if {[llength $straps]} {
      lassign $straps width spacing pitch offset
      set start [expr {$core_margin + $offset}]
      set span [expr {2 * $width + $spacing}]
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

# Check that every port has a pin
proc check_pins {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin"
    }
  }
}

# Place a macro in core coordinates, snapped to the row and site grid
proc put_macro {inst x y orientation} {
  global core_margin site_width row_height
  set x [expr {$core_margin + $site_width * floor($x / $site_width + 1e-6)}]
  set y [expr {$core_margin + $row_height * floor($y / $row_height + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Fix the macros and stop on any two that overlap
proc fix_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
      lappend macros $inst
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
  return $macros
}
