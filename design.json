{
  "top": "huchen_vrs",
  "files": [
    "rtl/vrs_clock_gate.sv",
    "rtl/vrs_sync.sv",
    "rtl/vrs_block_fetch.sv",
    "rtl/vrs_tag_capture.sv",
    "rtl/vrs_pair_compare.sv",
    "rtl/vrs_group_elect.sv",
    "rtl/vrs_group_table.sv",
    "rtl/vrs_request_issue.sv",
    "rtl/vrs_writeback.sv",
    "rtl/vrs_tile.sv",
    "rtl/vrs_clock_ctrl.sv",
    "rtl/vrs_desc_in.sv",
    "rtl/vrs_rate_combine.sv",
    "rtl/vrs_dealer.sv",
    "rtl/vrs_axi_regs.sv",
    "rtl/vrs_counters.sv",
    "rtl/huchen_vrs.sv"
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
      "tb/huchen_vrs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=cases",
      "+test=shift_power",
      "+test=mixed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/vrs_model.py",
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
