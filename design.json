{
  "top": "qiu",
  "files": [
    "rtl/qiu_pkg.sv",
    "rtl/qiu_clock_gate.sv",
    "rtl/qiu_sync.sv",
    "rtl/qiu_reset_sync.sv",
    "rtl/qiu_imem_ram.sv",
    "rtl/qiu_dmem_ram.sv",
    "rtl/qiu_queue_ram.sv",
    "rtl/qiu_regfile.sv",
    "rtl/qiu_fetch.sv",
    "rtl/qiu_issue.sv",
    "rtl/qiu_exec.sv",
    "rtl/qiu_timestamp.sv",
    "rtl/qiu_queue.sv",
    "rtl/qiu_feedback.sv",
    "rtl/qiu_ahb.sv",
    "rtl/qiu_host.sv",
    "rtl/qiu.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qiu_tb",
    "files": [
      "tb/qiu_tb.sv"
    ],
    "inc": [],
    "defines": {
      "QIU_LEVEL_QUEUE_DEPTH": "256"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=feedback",
      "+test=branch",
      "+test=interlock",
      "+test=timeline",
      "+test=queues",
      "+test=random",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_race",
      "+test=ahb",
      "+cases=pair_hazards,queue_hold,readout_fill,predicate_order,predicate_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qiu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/qiu_func.sdc"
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
