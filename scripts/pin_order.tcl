# Ginan-GC pin order

source [file join [file dirname [info script]] .. flow $::env(DESIGN) setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set output $::env(PIN_ORDER)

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

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Find each pin's edge and position along it
set rows {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[$box getTechLayer] getName]
      set distances [list \
        [list west [expr {$x - [$die xMin] / double($dbu)}] $y] \
        [list east [expr {[$die xMax] / double($dbu) - $x}] $y] \
        [list south [expr {$y - [$die yMin] / double($dbu)}] $x] \
        [list north [expr {[$die yMax] / double($dbu) - $y}] $x]]
      set nearest [lindex [lsort -real -index 1 $distances] 0]
      lappend rows [list [lindex $nearest 0] [lindex $nearest 2] [$term getName] $layer $x $y]
    }
  }
}

# Write the pins edge by edge, west and east from south to north, north and south from west to east
set file [open $output w]
puts $file "# Pin order of $design, written by scripts/pin_order.tcl from the $stage layout"
puts $file "edge,order,pin,layer,x_um,y_um"
foreach edge {west east north south} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row side position name layer x y
    puts $file [format "%s,%d,%s,%s,%.3f,%.3f" $edge $order $name $layer $x $y]
    incr order
  }
}
close $file
puts "pin order: [llength $rows] pins in $output"
