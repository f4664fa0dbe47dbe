{
  "top": "maribo_cabac",
  "files": [
    "rtl/cabac_beat_queue.sv",
    "rtl/cabac_binarizer.sv",
    "rtl/cabac_bypass.sv",
    "rtl/cabac_coder.sv",
    "rtl/cabac_csr.sv",
    "rtl/cabac_ctx_update.sv",
    "rtl/cabac_ctx_update_pair.sv",
    "rtl/cabac_distributor.sv",
    "rtl/cabac_engine.sv",
    "rtl/cabac_group_read.sv",
    "rtl/cabac_init_table.sv",
    "rtl/cabac_last_position.sv",
    "rtl/cabac_low.sv",
    "rtl/cabac_lps_table.sv",
    "rtl/cabac_mbist.sv",
    "rtl/cabac_merger.sv",
    "rtl/cabac_packer.sv",
    "rtl/cabac_range_step.sv",
    "rtl/cabac_scheduler.sv",
    "rtl/cabac_tap.sv",
    "rtl/clock_gate.sv",
    "rtl/maribo_cabac.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_buffer.sv",
    "rtl/sram_regfile.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_bit_clear.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maribo_cabac_tb",
    "files": [
      "tb/models/fakeregfile_64x64.v",
      "tb/models/fakeram_256x64.v",
      "tb/bench_pkg.sv",
      "tb/bench_tap_monitor.sv",
      "tb/maribo_cabac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=2",
      "+test=extreme",
      "+test=budget",
      "+test=wavefront",
      "+test=final_group",
      "+test=resets +seed=3",
      "+test=reset_min +seed=4",
      "+test=bist_pass",
      "+test=bist_fault +mbist_fault",
      "+test=dr6",
      "+test=dr7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cabac/block.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/maribo_cabac.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
