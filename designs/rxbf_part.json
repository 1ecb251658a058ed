{
  "top": "rxbf_part",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/part_interp.sv",
    "rtl/part_channel.sv",
    "rtl/part_sum.sv",
    "rtl/rxbf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rxbf_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_stage.sv",
      "rtl/sram_1p_256x64.sv",
      "rtl/law_seq.sv",
      "rtl/law_load.sv",
      "rtl/apb_bridge.sv",
      "rtl/reg_group.sv",
      "rtl/reg_file.sv",
      "rtl/coherence.sv",
      "rtl/rxbf_top.sv",
      "model/rxbf_model.sv",
      "tb/rxbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=laws +seed=2",
      "+test=limits +seed=3",
      "+test=framing +seed=4",
      "+test=apb_rst +seed=5",
      "+test=apb_prst +seed=6",
      "+test=resets +seed=7",
      "+test=random +seed=8",
      "+test=testmode +seed=9",
      "+test=abandon +seed=10",
      "+test=lawend +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxbf_model.sv",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rxbf_part/config.mk", "sdc": ["constraints/rxbf_part/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
