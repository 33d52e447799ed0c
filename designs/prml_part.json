{
  "top": "prml_part",
  "files": [
    "rtl/lib/prml_sram_1p256x32.v",
    "rtl/lib/prml_sram_2p256x32.v",
    "rtl/part/prml_square.v",
    "rtl/part/prml_branch_metrics.v",
    "rtl/part/prml_acs.v",
    "rtl/part/prml_best_state.v",
    "rtl/part/prml_lms.v",
    "rtl/part/prml_channel.v",
    "rtl/part/prml_traceback.v",
    "rtl/part/prml_packer.v",
    "rtl/part/prml_table_control.v",
    "rtl/part/prml_memory_bist.v",
    "rtl/part/prml_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prml_part_tb",
    "files": [
      "tb/prml_part_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=dropout",
      "+test=lms",
      "+test=static",
      "+test=noise",
      "+test=table",
      "+test=reset",
      "+test=bist",
      "+test=credit",
      "+test=abort",
      "+test=bist_fault +memory_fault=survivor1,165,21,1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prml_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
