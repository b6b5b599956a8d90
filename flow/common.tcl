# Ginan-GC layout library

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

# Hardened partitions that a level instantiates, each with the views that
# its own run wrote into build/NAME/views
if {![info exists block_masters]} {
  set block_masters {}
}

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
  foreach master $block_masters {
    lappend files build/$master/views/${master}_[string tolower $process].lib
  }
  set liberty_files($corner) $files
}

# Rows and sites
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_depth 0.4
set pin_clearance 0.1

# Scan flops
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set synchronizer_first_stage {*stage1*}

# Spare kits
# ASAP7 has no two-input mux, so the kit's mux is an AO22 whose select
# complement comes from the kit's inverter.
set spare_kit {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_share 0.02
set spare_growth 1.10
set spare_reach 30.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L DFFLQ* DFFASRHQN* DHLx* DLLx* ICG*}

# Clock tree cells
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_gate ICGx8DC_ASAP7_75t_L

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
  global design build_dir tech_lef cell_lefs macro_masters block_masters platform liberty_files dont_use_cells corners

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
    foreach master $block_masters {
      read_lef build/$master/views/$master.lef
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
