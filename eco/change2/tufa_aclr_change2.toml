# Stepping B, change 2, on the patched copy that `make eco_change2_rtl` stages.
# -D copy=NAME points it at another staged copy under build/eco.
include = ["signoff/tufa_aclr.limits.toml"]
design = "build/eco/$copy/design.json"

[vars]
copy = "change2"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = "build/eco/$copy/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = "build/eco/$copy/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
