{
  "top": "prml_top",
  "files": [
    "rtl/lib/*.v",
    "rtl/part/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prml_top_tb",
    "files": [
      "tb/prml_top_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=deskew",
      "+test=stall",
      "+test=ahb",
      "+test=reset_sample",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=bist",
      "+test=bist_fault +memory_fault=part[2].u_part.survivor1,165,21,1",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prml_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "prml_part"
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
