# Ginan-GC synthesis

lassign $argv out_dir top parameters sdc partitions
set sources [lrange $argv 5 end]
set platform /opt/orfs/flow/platforms/asap7

set_thread_count 4

# Read the slow corner, buffers first for the ps time unit
set cells $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $cells/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $cells/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Read flops and clock gates in LVT only
read_liberty $cells/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Read the SRAM macros and the hardened partitions last, because their
# Liberty is in ns
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $cells/$macro.lib
}
foreach partition $partitions {
  read_liberty build/$partition/views/${partition}_ss.lib
}

# Read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach partition $partitions {
  read_lef build/$partition/views/$partition.lef
}

# Bar cells without a scan twin, weak cells, latches and scan flops
# DFFHQx4 has no SDFH twin, so the scan swap after the floorplan could not replace it.
set_dont_use {
  DFFHQx4_ASAP7_75t_L DFFLQ*_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
  DHLx*_ASAP7_75t_L DLLx*_ASAP7_75t_L SDF*_ASAP7_75t_L
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register under its source name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design, with each hardened partition as a box of its views
set options [list -top $top]
foreach parameter $parameters {
  lappend options -parameter $parameter
}
foreach partition $partitions {
  lappend options -blackbox $partition
}
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Build the netlist
file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt
write_netlist -flat $out_dir/$top.v

# Count cells by kind and threshold voltage
set total 0
set flops 0
set macros 0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[get_property $cell is_macro] || [get_property $cell ref_name] in $partitions} {
    incr macros
    continue
  }
  if {[string match DFF* $master]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr by_vt($vt)
  }
}
set logic [expr {$by_vt(L) + $by_vt(R) + $by_vt(SL)}]
set report [open $out_dir/cell_counts.txt w]
puts $report "cells $total"
puts $report "flops $flops"
puts $report "macros $macros"
puts $report "lvt $by_vt(L)"
puts $report "rvt $by_vt(R)"
puts $report "slvt $by_vt(SL)"
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $by_vt(SL) / max($logic, 1)}]]
close $report
puts "cell counts in $out_dir/cell_counts.txt"
