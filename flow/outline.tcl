# Ginan-GC outline arithmetic

# Sum what the core must hold: synthesized cells, the scan flops' extra width,
# spare kits, taps and macros, in um2
proc placed_areas {tap_rows tap_row_length} {
  global scan_swap spare_kit spare_tie spare_share spare_growth tap_master tap_distance
  set block [ord::get_db_block]
  set database [ord::get_db]
  set dbu [$block getDefUnits]

  # Add up cells and macros
  set cells 0.0
  set macros 0.0
  set count 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
      dict incr masters [$master getName]
    }
  }

  # Widen the flops that become scan flops
  set scan 0.0
  foreach {plain scan_name} $scan_swap {
    if {![dict exists $masters $plain]} {
      continue
    }
    set plain_master [$database findMaster $plain]
    set scan_master [$database findMaster $scan_name]
    set extra [expr {([$scan_master getWidth] - [$plain_master getWidth]) * [$plain_master getHeight] / double($dbu * $dbu)}]
    set scan [expr {$scan + $extra * [dict get $masters $plain]}]
  }

  # Add the spare kits, 2% of the instances after the growth that layout adds
  set kit_area 0.0
  foreach name [concat $spare_kit $spare_tie] {
    set master [$database findMaster $name]
    set kit_area [expr {$kit_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set kits [expr {int(ceil($spare_share * $count * $spare_growth / [llength $spare_kit]))}]
  set spares [expr {$kits * $kit_area}]

  # Add a tap per tap distance in every row, and the row ends beside macros
  set tap [$database findMaster $tap_master]
  set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
  set taps [expr {$tap_rows * ($tap_row_length / $tap_distance + 8) * $tap_area}]

  puts [format "outline: cells %.0f um2 (%d), scan growth %.0f, spares %.0f (%d kits), taps %.0f, macros %.0f" \
    $cells $count $scan $spares $kits $taps $macros]
  return [dict create cells $cells count $count scan $scan spares $spares kits $kits taps $taps macros $macros \
    total [expr {$cells + $scan + $spares + $taps + $macros}]]
}
