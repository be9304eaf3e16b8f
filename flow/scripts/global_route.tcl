# Global route and antenna repair
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 8_clock_tree.odb

source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
set route_arguments [list -congestion_iterations 100 -verbose \
  -guide_file $flow_build/9_global_route.guide \
  -congestion_report_file $flow_build/reports/congestion.rpt]
if { $::env(GLOBAL_ROUTE_ALLOW_CONGESTION) } {
  lappend route_arguments -allow_congestion
}
global_route {*}$route_arguments

# antennas
# Diodes go in on the global route, so that detailed routing wires them in
# its first pass. The kit's SRAM LEFs get an antenna gate area in the
# flow's copy, so nets into the macros are repaired too.
if { !$::env(GLOBAL_ROUTE_ALLOW_CONGESTION) } {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  repair_antennas -iterations 5 -ratio_margin 30
  global_connect
}

estimate_parasitics -global_routing
report_slack "after global route"

save_stage 9_global_route.odb
write_def $flow_build/9_global_route.def
