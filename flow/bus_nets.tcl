# Ginan-GC pass-through bus nets

# Collect the pass-through bus nets from each port through buffers to the
# stage registers and on to the output ports
set frontier {}
foreach bterm [$block getBTerms] {
  if {[string match {wbus_in*} [$bterm getName]]} {
    lappend frontier [$bterm getNet]
  }
}
set bus_nets {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $bus_nets [$net getName]]} {
      continue
    }
    dict set bus_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set passes [regexp {^(BUF|HB|INV)} $master]
      foreach pattern $bus_stages {
        if {[string match $pattern [$inst getName]]} {
          set passes 1
        }
      }
      if {![$iterm isInputSignal] || !$passes} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# Keep the long spans on one layer, because each bit must run straight at its
# pin height. Short nets, such as those between hold buffers, route freely.
set dbu [$block getDefUnits]
foreach name [dict keys $bus_nets] {
  set net [$block findNet $name]
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [[$iterm getBBox] xCenter]
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xCenter]
  }
  if {[llength $xs] < 2 || ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) < $pass_bus_span * $dbu} {
    dict unset bus_nets $name
  }
}
puts "route: [dict size $bus_nets] pass-through bus nets span $pass_bus_span um or more"
set bus_layer $pass_bus_layer
source $::env(BUS_LAYER_HOOK)
