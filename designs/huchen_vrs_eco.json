{
  "top": "huchen_vrs",
  "files": [
    "build/eco_src/rtl/vrs_clock_gate.sv",
    "build/eco_src/rtl/vrs_sync.sv",
    "build/eco_src/rtl/vrs_block_fetch.sv",
    "build/eco_src/rtl/vrs_tag_capture.sv",
    "build/eco_src/rtl/vrs_pair_compare.sv",
    "build/eco_src/rtl/vrs_group_elect.sv",
    "build/eco_src/rtl/vrs_group_table.sv",
    "build/eco_src/rtl/vrs_request_issue.sv",
    "build/eco_src/rtl/vrs_writeback.sv",
    "build/eco_src/rtl/vrs_tile.sv",
    "build/eco_src/rtl/vrs_clock_ctrl.sv",
    "build/eco_src/rtl/vrs_desc_in.sv",
    "build/eco_src/rtl/vrs_rate_combine.sv",
    "build/eco_src/rtl/vrs_dealer.sv",
    "build/eco_src/rtl/vrs_axi_regs.sv",
    "build/eco_src/rtl/vrs_counters.sv",
    "build/eco_src/rtl/huchen_vrs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "huchen_vrs_tb",
    "files": [
      "build/eco_src/tb/huchen_vrs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pairs",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=registers",
      "+test=cases +cases=build/eco_src/tests/cases",
      "+test=shift_power",
      "+test=mixed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_src/model/vrs_model.py",
  "macros": [
    "vrs_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/huchen_vrs_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
