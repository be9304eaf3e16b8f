include = ["signoff/tufa_aclr.limits.toml", "signoff/tufa_aclr_power.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/flow/1_synth.v"
# The routed database and GDS of the flow's last stage are named here once
# that stage exists.
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
model = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"

[[timing.macro_pin]]
name = ["u_*u_macro/addr0", "u_*u_macro/addr1", "u_*u_macro/wmask0"]
reason = "the kit characterised these SRAM inputs only up to a 0.04 ns edge, which no cell of the library gives at the slow corner; they are held to the SDC's 1.0 ns limit like every other pin"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL has the scan ports with the outputs tied low"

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
