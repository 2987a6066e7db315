{
  "top": "pdcch_scorer",
  "files": [
    "rtl/pdcch_pkg.sv",
    "rtl/pdcch_scorer_noise.sv",
    "rtl/pdcch_sram.sv",
    "rtl/pdcch_scorer_hash.sv",
    "rtl/pdcch_scorer_walk.sv",
    "rtl/pdcch_scorer_metric.sv",
    "rtl/pdcch_rank_list.sv",
    "rtl/pdcch_scorer.sv"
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
    "sync": true
  },
  "bench": {
    "top": "pdcch_tb",
    "files": [
      "rtl/pdcch_fe_gold_pkg.sv",
      "rtl/pdcch_addr_gen.sv",
      "rtl/pdcch_axi_slave.sv",
      "rtl/pdcch_divider.sv",
      "rtl/pdcch_cfg_derive.sv",
      "rtl/pdcch_gather.sv",
      "rtl/pdcch_squarer.sv",
      "rtl/pdcch_combiner.sv",
      "rtl/pdcch_fe_slot.sv",
      "rtl/pdcch_fe_ingress.sv",
      "rtl/pdcch_fe_power_parts.sv",
      "rtl/pdcch_fe_energy.sv",
      "rtl/pdcch_fe_index.sv",
      "rtl/pdcch_fe_gold.sv",
      "rtl/pdcch_fe_delay.sv",
      "rtl/pdcch_fe_correlate.sv",
      "rtl/pdcch_fe.sv",
      "rtl/pdcch_perf.sv",
      "rtl/pdcch_regfile.sv",
      "rtl/pdcch_reset_sync.sv",
      "rtl/pdcch_slot_ctrl.sv",
      "rtl/pdcch.sv",
      "tb/pdcch_tb_case_pkg.sv",
      "tb/pdcch_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_scorer",
    "plusargs": [
      "+test=workload",
      "+test=combine",
      "+test=banks",
      "+test=slots +seed=1",
      "+test=slots +seed=2",
      "+test=empty,overlap",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi,axi_reset_handshake",
      "+test=reset_min +seed=3",
      "+test=reset_sweep",
      "+test=tags,tag_start"
    ]
  },
  "spec": "doc/integration.rst",
  "model": "model/pdcch_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdcch_scorer/config.mk",
    "sdc": [
      "flow/constraints/pdcch_scorer_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
