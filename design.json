{
  "top": "tcspc_backend",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_reset.sv",
    "rtl/lane.sv",
    "rtl/ring_node.sv",
    "rtl/register_ring.sv",
    "rtl/ring_bridge.sv",
    "rtl/frame_control.sv",
    "rtl/serializer.sv",
    "rtl/correction_pipeline.sv",
    "rtl/gain_table.sv",
    "rtl/histogram_bank.sv",
    "rtl/drain.sv",
    "rtl/tcspc_backend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_main",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_cfg",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_main_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcspc_backend_tb",
    "files": [
      "model/tcspc_model.sv",
      "tb/tcspc_backend_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=coarse",
      "+test=sync_page",
      "+test=forwarding +seed=4",
      "+test=segments +seed=5",
      "+test=fold_window +seed=6",
      "+test=drain +seed=7",
      "+test=ring +seed=8",
      "+test=main_reset +seed=9",
      "+test=ring_reset +seed=10",
      "+test=both_resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=drain_status +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcspc_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
