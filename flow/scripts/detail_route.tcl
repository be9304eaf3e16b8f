# Decaps and detailed route
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 9_global_route.odb
set block [ord::get_db_block]

# decaps
# Decaps go in ahead of routing, because decap cells added after routing can
# break spacing to the router's wires. Every gap is filled first, then each
# decap that abuts a cell and every fill cell of this pass is taken out again,
# so that antenna repair still finds free sites beside each cell.
filler_placement -prefix DECAP_ {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

set cell_edges {}
foreach inst [$block getInsts] {
  if { [string match DECAP_* [$inst getName]] } continue
  set box [$inst getBBox]
  dict set cell_edges [$box yMin],[$box xMin] 1
  dict set cell_edges [$box yMin],[$box xMax] 1
}
set decaps 0
set decap_area 0
foreach inst [$block getInsts] {
  if { ![string match DECAP_* [$inst getName]] } continue
  set box [$inst getBBox]
  if { [string match *__fill_* [[$inst getMaster] getName]]
       || [dict exists $cell_edges [$box yMin],[$box xMin]]
       || [dict exists $cell_edges [$box yMin],[$box xMax]] } {
    odb::dbInst_destroy $inst
  } else {
    incr decaps
    set decap_area [expr { $decap_area + [$box getDX] * [$box getDY] }]
  }
}
unset cell_edges
global_connect
set um [$block getDbUnitsPerMicron]
puts [format "decaps: %d cells, %.0f um2" $decaps [expr { $decap_area / $um / $um }]]

# route
set route_iterations 64
if { [info exists ::env(DETAIL_ROUTE_ITERATIONS)] } {
  set route_iterations $::env(DETAIL_ROUTE_ITERATIONS)
}
set drc_report $flow_build/reports/route_drc.rpt
# The layers come from set_routing_layers; the router's own layer flags
# stop with DRT-0509 in a session that has set them.
source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
set route_arguments [list \
  -droute_end_iter $route_iterations \
  -output_drc $drc_report -verbose 1]
detailed_route {*}$route_arguments

# results
set antenna_nets [check_antennas -report_file $flow_build/reports/route_antennas.rpt]
set violations [detailed_route_num_drvs]
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } continue
  if { [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
puts "detailed route: $violations violations, $antenna_nets antenna nets, $unrouted unrouted nets"
report_design_area

# A database with open nets is kept under another name for debugging.
if { $unrouted > 0 } {
  save_stage 10_detail_route_open.odb
  utl::error FLW 64 "$unrouted nets have no wiring"
}
save_stage 10_detail_route.odb
