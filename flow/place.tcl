# Ginan-GC placement

source [file join [file dirname [info script]] $::env(DESIGN) setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] ports.tcl]
load_design floorplan

# Pad the registers of dense register files, whose read muxes the router
# could not wire when they were packed at the density of the rest
if {[info exists padded_registers]} {
  set_placement_padding -instances [get_cells $padded_registers] -left $register_padding -right $register_padding
  puts "placement: [llength [get_cells $padded_registers]] registers padded by $register_padding sites a side"
}

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Release the thin strips along the slices' pin edges once the cells are
# spread, because the row taps stand in them
if {[info exists slice_pin_density]} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] == $slice_pin_density} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# Port registers beside their pins
pull_port_registers

# Scan chains and enable tree
stitch_scan_chains
build_scan_enable_tree

# Spare kits
insert_spare_kits

# Put each SRAM clock gate at its SRAM's clock pin, in a size that drives
# the 25 fF pin alone, because the tree leaves the gated net unbuffered.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gap [expr {round(($macro_halo + 0.2) * $dbu)}]
set gate_master [[ord::get_db] findMaster $sram_clock_gate]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set macro_inst [$iterm getInst]
    if {![[$macro_inst getMaster] isBlock] || [[$macro_inst getMaster] getName] ni $macro_masters} {
      continue
    }
    $inst swapMaster $gate_master
    set pin [$iterm getBBox]
    set macro [$macro_inst getBBox]
    if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
      set x [expr {[$macro xMin] - $gap - [[$inst getMaster] getWidth]}]
    } else {
      set x [expr {[$macro xMax] + $gap}]
    }
    $inst setLocation $x [$pin yMin]
  }
}

# Buffer every port, because a port that meets logic directly takes the
# outside load into that logic. Hold the nets between port and buffer, because
# timing repair otherwise removes some of the buffers again.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}

# Electrical repair
estimate_parasitics -placement
repair_design

# Legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
report_spare_reach
report_port_registers

# Timing, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
file mkdir $build_dir/place
set timing_report $build_dir/place/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $timing_report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts "timing paths in $timing_report"

save_design place
