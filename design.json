{
  "top": "wompoo_dpd",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_512x32.sv",
    "rtl/dpd_magnitude.sv",
    "rtl/dpd_segment.sv",
    "rtl/dpd_coef_store.sv",
    "rtl/dpd_actuator.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_gram_term_former.sv",
    "rtl/dpd_gram_complex_multiply.sv",
    "rtl/dpd_gram.sv",
    "rtl/dpd_apb_bridge.sv",
    "rtl/dpd_regs.sv",
    "rtl/wompoo_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.02, "target_ns": 13.02},
    {"port": "pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wompoo_dpd_tb",
    "files": ["tb/wompoo_dpd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=reset_alone +seed=1",
      "+test=reset_alone +seed=2",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=swap +seed=1",
      "+test=swap +seed=2",
      "+test=capture +seed=1",
      "+test=gram_edges +seed=1",
      "+test=gram_full",
      "+test=registers +seed=1",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wompoo_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
