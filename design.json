{
  "top": "tufa_aclr",
  "files": [
    "rtl/aclr_accumulate.sv",
    "rtl/aclr_align.sv",
    "rtl/aclr_align_saturate.sv",
    "rtl/aclr_capture.sv",
    "rtl/aclr_core_interface.sv",
    "rtl/aclr_decibel.sv",
    "rtl/aclr_farrow.sv",
    "rtl/aclr_farrow_step.sv",
    "rtl/aclr_log2.sv",
    "rtl/aclr_memory_ports.sv",
    "rtl/aclr_reduce.sv",
    "rtl/aclr_registers.sv",
    "rtl/aclr_ripple_adder.sv",
    "rtl/aclr_segmented_adder.sv",
    "rtl/aclr_sequencer.sv",
    "rtl/aclr_transform.sv",
    "rtl/aclr_transform_butterfly.sv",
    "rtl/clock_gate.sv",
    "rtl/full_adder.sv",
    "rtl/half_adder.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/prefix_adder.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/tufa_aclr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.85,
      "target_ns": 10.85
    },
    {
      "port": "reg_clk",
      "period_ns": 21.7,
      "target_ns": 21.7
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tufa_aclr_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/tufa_aclr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=tracking +seed=2",
      "+test=limits +seed=3",
      "+test=registers +seed=4",
      "+test=collisions +seed=5",
      "+test=events +seed=6",
      "+test=overrun +seed=7",
      "+test=core_reset +seed=8",
      "+test=reg_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=completion +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aclr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
