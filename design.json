{
  "top": "sgm_top",
  "files": [
    "rtl/sgm_pkg.sv",
    "rtl/sgm_skid_slice.sv",
    "rtl/sgm_clock_gate.sv",
    "rtl/sgm_sram_64x256.sv",
    "rtl/sgm_sram_128x64.sv",
    "rtl/sgm_engine_ctrl.sv",
    "rtl/sgm_landing_fifo.sv",
    "rtl/sgm_luma_pool.sv",
    "rtl/sgm_landing.sv",
    "rtl/sgm_line_buffer.sv",
    "rtl/sgm_census.sv",
    "rtl/sgm_path.sv",
    "rtl/sgm_path_store.sv",
    "rtl/sgm_winner.sv",
    "rtl/sgm_aggregation.sv",
    "rtl/sgm_fill.sv",
    "rtl/sgm_engine.sv",
    "rtl/sgm_sync.sv",
    "rtl/sgm_reset_sync.sv",
    "rtl/sgm_ahb_regs.sv",
    "rtl/sgm_scheduler.sv",
    "rtl/sgm_read_dma.sv",
    "rtl/sgm_write_merge.sv",
    "rtl/sgm_axi_port.sv",
    "rtl/sgm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgm_tb",
    "files": [
      "tb/sgm_tb_axi_memory.sv",
      "tb/sgm_tb_axi_checker.sv",
      "tb/sgm_tb_ahb_checker.sv",
      "tb/sgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=thin",
      "+test=borders",
      "+test=errors",
      "+test=core_reset",
      "+test=ahb_reset +verilator+rand+reset+2 +seed=4",
      "+test=reset_sweep +verilator+rand+reset+2 +seed=1",
      "+test=reset_sweep +verilator+rand+reset+2 +seed=2 +hclk_phase_ns=1.07",
      "+test=start_rules",
      "+test=burst",
      "+test=late",
      "+test=stress +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sgm_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "sgm_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sgm_top.mk",
    "sdc": [
      "flow/sdc/sgm_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
