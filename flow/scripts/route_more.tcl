# More detailed-route passes on the finished route
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 10_detail_route.odb
set block [ord::get_db_block]

# guides
# The router needs guides for the nets it rips up. A global route in this
# session gives them and leaves every wire in place.
source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
set wired_before 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    incr wired_before
  }
}
global_route -congestion_iterations 30 -allow_congestion
set wired_after 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    incr wired_after
  }
}
if { $wired_after != $wired_before } {
  utl::error FLW 65 "the global route left $wired_after of $wired_before nets with wiring"
}

# route
# Read back from the database, every wire counts as routed, so the router
# starts from the last pass's violations and repairs only round them.
detailed_route -droute_end_iter $::env(ROUTE_MORE_ITERATIONS) \
  -output_drc $flow_build/reports/route_more_drc.rpt -verbose 1

# results
set antenna_nets [check_antennas -report_file $flow_build/reports/route_more_antennas.rpt]
set violations [detailed_route_num_drvs]
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } continue
  if { [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
puts "more passes: $violations violations, $antenna_nets antenna nets, $unrouted unrouted nets"
if { $unrouted > 0 } {
  save_stage 10a_route_more_open.odb
  utl::error FLW 66 "$unrouted nets have no wiring"
}
save_stage 10a_route_more.odb
