{
  "top": "tufa_aclr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10.85, "target_ns": 10.85},
    {"port": "reg_clk", "period_ns": 21.7, "target_ns": 21.7}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tufa_aclr_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/tufa_aclr_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=registers",
      "+test=collisions",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=overrun",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aclr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
