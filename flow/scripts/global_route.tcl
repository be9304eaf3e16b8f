# Global route and antenna repair
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 8_clock_tree.odb

source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $flow_build/reports/congestion_first.rpt

# repair on the routed estimate
# Nets that detour round the macros are longer than placement estimated
# them, so design rules and timing are repaired again on the global
# route's parasitics, and the design is routed again. The router's
# incremental mode after repair ran for over 18 minutes without an end
# on this design, so the second route is a whole one.
# The face rows of floorplan g fill up, so legalization may move the
# repair buffers as far as in the placement stage.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -global_routing
report_slack "global route, before repair"
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 50 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement -max_displacement {600 500}
report_slack "global route, after repair on its estimate"

file delete -force $flow_build/reports/congestion.rpt
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $flow_build/reports/congestion.rpt

# Detailed routing starts only from a route without overflow, unless a
# probe asks to keep a congested one. The router writes the report only
# where it congests, so an empty or absent report means no overflow.
proc overflow { report } {
  if { ![file exists $report] || [file size $report] == 0 } {
    return 0
  }
  set total 0
  set entries 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {overflow:(\d+)} $line -> count] } {
      incr total $count
      incr entries
    }
  }
  close $file
  if { $entries == 0 } {
    utl::error FLW 71 "no overflow entry in the non-empty report $report"
  }
  return $total
}
set overflow [overflow $flow_build/reports/congestion.rpt]
puts "global route overflow: $overflow"
if { $overflow > 0 && !$::env(GLOBAL_ROUTE_ALLOW_CONGESTION) } {
  utl::error FLW 70 "global route overflows by $overflow after repair"
}

# antennas
# Diodes go in on the global route, also where it keeps its overflow, so
# that detailed routing wires them in its first pass. Diodes added after
# detailed routing disturbed the finished route. The kit's SRAM LEFs get an
# antenna gate area in the flow's copy, so nets into the macros are
# repaired too.
# Without -allow_congestion on a route that keeps overflow, the reroute of
# the repaired nets ran for 15 minutes without an end.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set cells [llength [[ord::get_db_block] getInsts]]
set antenna_arguments {-iterations 5 -ratio_margin 30}
if { $::env(GLOBAL_ROUTE_ALLOW_CONGESTION) } {
  lappend antenna_arguments -allow_congestion
}
repair_antennas {*}$antenna_arguments
global_connect
puts "antenna repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells"

estimate_parasitics -global_routing
report_slack "after global route"

save_stage 9_global_route.odb
write_def $flow_build/9_global_route.def
