# Stepping B, change 2, as built on rev A's layout from spare cells. The
# layout's netlist is proved against the patched RTL as the flow synthesises
# it, and every cell must stand where rev A has it. -D layout=FOLDER and
# -D start=DATABASE point it at another ECO output and its input.
include = ["eco/change2/tufa_aclr_change2.toml"]

[vars]
layout = "build/eco/change2_layout"
synth = "build/eco/change2_synth"
start = "build/flow/final.odb"

[files]
synth = "$synth/1_synth.v"
odb = "$layout/final.odb"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the spare flops of the change stay in them; the RTL has the scan ports with the outputs tied low"

[frozen]
start = "$start"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "outline"]
