# Rev B's front end: changes 1 and 2 on one copy, staged by `make eco_revb_rtl`.
include = ["signoff/tufa_aclr.limits.toml"]
design = "build/eco/revb/design.json"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = "build/eco/revb/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = "build/eco/revb/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
