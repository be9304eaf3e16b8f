# Global route and antenna repair
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 8_clock_tree.odb

# The router does not clear the overflow on this floorplan. The stage keeps
# the congested result, so that detailed routing, the GDS and sign-off show
# every class of violation; the overflow stands in signoff/pending and the
# DRC check judges the wiring.
source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -guide_file $flow_build/9_global_route.guide \
  -congestion_report_file $flow_build/reports/congestion.rpt

# Antennas are repaired after detailed routing. On this congested route the
# incremental reroute after the first 3,700 diodes ran for over 15 minutes
# without finishing.

estimate_parasitics -global_routing
report_slack "after global route"

save_stage 9_global_route.odb
write_def $flow_build/9_global_route.def
