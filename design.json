{
  "top": "fre",
  "files": [
    "rtl/fre_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/egress.sv",
    "rtl/emitter.sv",
    "rtl/sram_free.sv",
    "rtl/free_list.sv",
    "rtl/hole_merge.sv",
    "rtl/sram_context.sv",
    "rtl/sram_hole.sv",
    "rtl/sram_key.sv",
    "rtl/lookup.sv",
    "rtl/parse.sv",
    "rtl/scanner.sv",
    "rtl/sram_chunk.sv",
    "rtl/sram_link.sv",
    "rtl/writer.sv",
    "rtl/fre_core.sv",
    "rtl/sync_bits.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_rx.sv",
    "rtl/merge.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/fre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_fclk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_fclk2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_fclk3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fre_tb",
    "files": [
      "model/fre_model_pkg.sv",
      "tb/fre_tb_pkg.sv",
      "tb/fre_bench_pkg.sv",
      "tb/fre_cluster.sv",
      "tb/fre_egress_sink.sv",
      "tb/fre_tb_if.sv",
      "tb/fre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +stalls=long +policy=2",
      "+test=random +seed=3 +stalls=none +policy=0",
      "+test=lanes",
      "+test=pipeline",
      "+test=evict",
      "+test=chunks",
      "+test=rules",
      "+test=registers",
      "+test=reset_chip +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_lane +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fre_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fre.mk",
    "sdc": [
      "constraints/fre_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
