{
  "top": "srch_top",
  "files": [
    "rtl/common/srch_pkg.sv",
    "rtl/common/srch_sync.sv",
    "rtl/common/srch_reset_sync.sv",
    "rtl/common/srch_clock_gate.sv",
    "rtl/common/srch_sram_1p.sv",
    "rtl/common/srch_sram_2p.sv",
    "rtl/engine/pn_gen.sv",
    "rtl/engine/delay_line.sv",
    "rtl/engine/lane.sv",
    "rtl/engine/energy.sv",
    "rtl/engine/srch_engine.sv",
    "rtl/top/smp_capture.sv",
    "rtl/top/smp_fifo.sv",
    "rtl/top/smp_writer.sv",
    "rtl/top/xbar.sv",
    "rtl/top/mask_unit.sv",
    "rtl/top/scheduler.sv",
    "rtl/top/axi_slave.sv",
    "rtl/top/regfile.sv",
    "rtl/top/peak_sort.sv",
    "rtl/top/res_stream.sv",
    "rtl/top/srch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "axi_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "smp_clk",
      "period_ns": 101.725,
      "target_ns": 101.725
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srch_top_tb",
    "files": [
      "tb/srch_tb_pkg.sv",
      "tb/srch_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=axi",
      "+test=coherent",
      "+test=deal",
      "+test=insertion",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=smp_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=crossing",
      "+test=misc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srch_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "srch_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
