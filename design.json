{
  "top": "txp_top",
  "files": [
    "rtl/txp_sync.sv",
    "rtl/txp_clock_gate.sv",
    "rtl/txp_iso_clamp.sv",
    "rtl/txp_sram_64x256.sv",
    "rtl/txp_sram_64x64.sv",
    "rtl/txp_sram_128x64.sv",
    "rtl/txp_fill_queue.sv",
    "rtl/txp_lane_map.sv",
    "rtl/txp_xbar.sv",
    "rtl/txp_bank_arb.sv",
    "rtl/txp_tbuf.sv",
    "rtl/txp_drain_out.sv",
    "rtl/txp_slice.sv",
    "rtl/txp_cmd_rx.sv",
    "rtl/txp_desc_store.sv",
    "rtl/txp_sched.sv",
    "rtl/txp_pwr_seq.sv",
    "rtl/txp_agen.sv",
    "rtl/txp_rd_port.sv",
    "rtl/txp_coalescer.sv",
    "rtl/txp_wr_port.sv",
    "rtl/txp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txp_tb",
    "files": [
      "model/txp_model_pkg.sv",
      "tb/txp_bench_pkg.sv",
      "tb/txp_mem_axi.sv",
      "tb/txp_pwr_mgr.sv",
      "tb/txp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=layouts +seed=11",
      "+test=fp32 +seed=12",
      "+test=edges +seed=13",
      "+test=reset +seed=14",
      "+test=reset +seed=15",
      "+test=power +seed=16",
      "+test=stall +seed=17",
      "+test=stall +seed=20",
      "+test=ordering +seed=18",
      "+test=queue +seed=19",
      "+test=poweron +seed=21 +verilator+rand+reset+2 +verilator+seed+115"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/txp_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "txp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txp_top/config.mk",
    "sdc": [
      "constraints/txp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}