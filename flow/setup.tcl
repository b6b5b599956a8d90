# Ginan-GC layout setup

set design ginan_gc
set platform /opt/orfs/flow/platforms/asap7
set build_dir $::env(BUILD_DIR)

set_thread_count 4

# Libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_256x32}

# Read the cell Liberty ahead of the macros, because the SDC is in ps and the
# first library read sets the unit. The SRAMs have a typical view only, which
# serves both corners.
set corners {slow SS fast FF}
foreach {corner process} $corners {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  }
  lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
  foreach master $macro_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  set liberty_files($corner) $files
}

# Floorplan
set core_utilization 0.62
set aspect_ratio 1.25
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_halo 1.0
set lane_channel 12.0
set heap_channel 12.0
set bank_channel 12.0
set bank_tier_gap 10.0
set heap_clearance 4.0
set group_gap 2.0
set bus_column_width 8.0
set bus_column_fraction 0.25
set bus_stages {*u_pass_bus.wbus_stage* *u_pass_bus.wbus_out*}

# Area that the floorplan reserves beyond the synthesized cells
set spare_share 0.02
set spare_growth 1.10
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_depth 0.4
set pin_clearance 0.1

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set m7_cut_pitch {0.08 0.08}
set macro_strap_width 0.216
set macro_strap_pitch 2.7
set macro_strap_offset 1.0

# Scan
set scan_chains 32
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set synchronizer_first_stage {*stage1*}

# Placement
set place_density 0.65
set spare_kit {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_reach 30.0
set spare_anchors {*u_copy_issue*credit* *u_register_file*sticky*}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L DFFLQ* DFFASRHQN* DHLx* DLLx* ICG*}

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 20
set setup_margin 15
set hold_margin 12
set sram_clock_lead 30
set sram_clock_levels 0
set sram_clock_gate ICGx8DC_ASAP7_75t_L
set clock_ports {clk pclk}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set routing_adjustment 0.25
set slew_margin 15
set eco_setup_margin 12
set eco_hold_margin 6
set eco_route_rounds 3
set pass_bus_layer M6
set pass_bus_span 10.0

# Fill each threshold voltage with its own fillers, because the implant
# layers differ and a row needs a filler of its neighbours' kind.
set filler_cells {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${name}_ASAP7_75t_$vt
  }
}

# Load a stage
proc load_design {stage} {
  global design build_dir tech_lef cell_lefs macro_masters platform liberty_files dont_use_cells corners

  define_corners {*}[dict keys $corners]
  foreach corner [dict keys $corners] {
    foreach file $liberty_files($corner) {
      read_liberty -corner $corner $file
    }
  }

  if {$stage eq "netlist"} {
    read_lef $tech_lef
    foreach file $cell_lefs {
      read_lef $file
    }
    foreach master $macro_masters {
      read_lef $platform/lef/$master.lef
    }
    read_verilog $::env(NETLIST)
    link_design $design
  } else {
    read_db $build_dir/$stage/$design.odb
  }

  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# Save a stage
proc save_design {stage} {
  global design build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design.odb
  write_def $build_dir/$stage/$design.def
  puts "saved $build_dir/$stage/$design.odb and .def"
}
