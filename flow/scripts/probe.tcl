# Floorplan probe: global route on the detailed placement, ideal clocks
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 7_detail_place.odb

estimate_parasitics -placement
report_slack "placed, ideal clocks"

source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $flow_build/reports/probe_congestion.rpt

estimate_parasitics -global_routing
report_slack "global route, ideal clocks"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_design_area
save_stage 7p_probe.odb
