{
  "top": "ginan_gc",
  "files": [
    "rtl/ginan_sync2.v",
    "rtl/ginan_apb_bridge.v",
    "rtl/ginan_clock_gate.v",
    "rtl/ginan_fifo.v",
    "rtl/ginan_port_register.v",
    "rtl/ginan_link_send.v",
    "rtl/ginan_link_receive.v",
    "rtl/ginan_completion_router.v",
    "rtl/ginan_round_robin.v",
    "rtl/ginan_copy_issue.v",
    "rtl/ginan_crossbar_hash.v",
    "rtl/ginan_weighted_round_robin.v",
    "rtl/ginan_crossbar_stop.v",
    "rtl/ginan_crossbar.v",
    "rtl/ginan_deferred_queue.v",
    "rtl/ginan_skid_buffer.v",
    "rtl/ginan_fill_engine.v",
    "rtl/ginan_host_ingress.v",
    "rtl/ginan_lane_blocks.v",
    "rtl/ginan_lane_fill.v",
    "rtl/ginan_lane_scan.v",
    "rtl/ginan_lane_tracker.v",
    "rtl/ginan_sram_256x32.v",
    "rtl/ginan_sram_64x256.v",
    "rtl/ginan_lane.v",
    "rtl/ginan_secded_decode.v",
    "rtl/ginan_secded_encode.v",
    "rtl/ginan_sram_256x64.v",
    "rtl/ginan_map_bank.v",
    "rtl/ginan_pass_bus.v",
    "rtl/ginan_register_file.v",
    "rtl/ginan_reset_sync.v",
    "rtl/ginan_heap_compare.v",
    "rtl/ginan_victim_selector.v",
    "rtl/ginan_slice.v",
    "rtl/ginan_gc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ginan_gc_tb",
    "files": [
      "tb/ginan_gc_model.sv",
      "tb/ginan_gc_tb_apb.sv",
      "tb/ginan_gc_tb_backend.sv",
      "tb/ginan_gc_tb_dram.sv",
      "tb/ginan_gc_tb_host.sv",
      "tb/ginan_gc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scattered",
      "+test=race",
      "+test=ecc",
      "+test=credit",
      "+test=reset_sweep",
      "+test=reset_traffic",
      "+test=apb",
      "+test=workload +latency_min=200 +latency_max=200 +min_rate=2.0",
      "+test=workload +latency_min=20 +latency_max=200 +round_trip_min=196 +round_trip_max=199 +min_rate=2.0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ginan_gc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "ginan_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ginan_gc/setup.tcl",
    "sdc": [
      "constraints/ginan_gc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retired_pages_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
