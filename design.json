{
  "top": "isaba_xcs",
  "files": [
    "rtl/cfg_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_gen.sv",
    "rtl/fabric_read.sv",
    "rtl/isaba_xcs.sv",
    "rtl/page_flip.sv",
    "rtl/page_writer.sv",
    "rtl/recolor_engine.sv",
    "rtl/req_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sched_ctrl.sv",
    "rtl/slot_search.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "fab_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_isaba_xcs",
    "files": [
      "tb/xcs_reference.sv",
      "tb/tb_isaba_xcs.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=flip",
      "+test=ring",
      "+test=watchdog",
      "+test=multiframe",
      "+test=reset_phase +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xcs_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_request_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
