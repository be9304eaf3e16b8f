# Global route
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 7_detail_place.odb

source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
global_route -congestion_iterations 100 -verbose \
  -guide_file $flow_build/8_global_route.guide \
  -congestion_report_file $flow_build/reports/congestion.rpt

estimate_parasitics -global_routing
report_slack "after global route"

save_stage 8_global_route.odb
write_def $flow_build/8_global_route.def
