# Rev B: changes 1 and 2 on rev A's routed database. The front end is the
# copy that `make eco_revb_rtl` stages, the synthesis that of `make
# eco_revb_synth`, the layout that of `make eco_revb_layout`. -D start=
# points [frozen] at another rev A database, -D layout= at another layout.
include = ["signoff/tufa_aclr.limits.toml", "signoff/tufa_aclr_power.toml"]
design = "build/eco/revb/design.json"
patience = 2

[vars]
start = "build/flow/final.odb"
layout = "build/eco/revb_layout"
synth = "build/eco/revb_synth"

[files]
synth = "$synth/1_synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Metal only: every cell of rev A, fill included, where rev A has it, and
# the clock tree, ports, pins and outline as they were.
[frozen]
start = "$start"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan ports keep the tester's share of the period in functional mode too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = "build/eco/revb/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = "build/eco/revb/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"

[[timing.macro_pin]]
name = ["u_*u_macro/addr0", "u_*u_macro/addr1", "u_*u_macro/wmask0"]
reason = "the kit characterised these SRAM inputs only up to a 0.04 ns edge, which no cell of the library gives at the slow corner; they are held to the SDC's 1.0 ns limit like every other pin"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the spare flops that both changes take stay in them; the RTL has the scan ports with the outputs tied low"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the raw reset port drives each domain's reset past reset_sync, and the tester holds it steady through the shift"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken into both clock domains through the two flops of its own reset_sync"
