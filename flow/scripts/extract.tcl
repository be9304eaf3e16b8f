# Parasitics of a routed database at the slow and fast corners
# Extraction rewrites the order of the routed wires, and the router then
# reads some of them back as diagonal segments (DRT-1010). A database that
# will be routed again is therefore extracted in a session of its own.
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
read_db $flow_build/$::env(EXTRACT_INPUT)
set rule_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rule_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $flow_build/reports/$::env(EXTRACT_NAME)_$corner.spef
}
