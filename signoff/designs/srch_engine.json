{
  "top": "srch_engine",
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
    "rtl/engine/srch_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "srch_top_tb",
    "files": [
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
      "rtl/top/srch_top.sv",
      "tb/srch_tb_pkg.sv",
      "tb/srch_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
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
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/engine/config.tcl",
    "sdc": [
      "constraints/engine/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
