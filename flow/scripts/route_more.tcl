# Antenna repair and more detailed-route passes on the finished route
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

# antennas
# The diodes of the global route were chosen for its guides, and detailed
# routing leaves some nets off them (133 nets over the rule on rev A's
# route). One round of repair on the routed wires puts diodes at free sites
# beside the pins, moves no cell and releases only the nets it repairs, so
# the passes below route those again. On rev A's route that took the
# antenna nets from 133 to 16 with 371 diodes (run antenna_ce).
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set cells [llength [$block getInsts]]
set antenna_before [check_antennas]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_antennas -iterations 1 -ratio_margin 10
global_connect

# diode legalization
# On a routed database the repair puts each diode at a free site beside its
# pin without the placement padding that keeps conb_1 clear of npc.2. The
# diodes are legalized again with every other cell locked, and a diode that
# moves loses its wiring so that the passes below route it.
set diodes {}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $places [$inst getName]] } {
    lappend diodes $inst [$inst getLocation]
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach limit {{40 20} {100 40} {200 60}} {
  utl::teeStringBegin
  set failed [catch {detailed_placement -max_displacement $limit} message]
  set log [utl::teeStringEnd]
  if { !$failed } break
  if { ![regexp {DPL-0035\]} $log] || $limit eq {200 60} } {
    utl::error FLW 73 "detailed placement of the diodes stopped: $message"
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set diodes_moved {}
foreach {inst location} $diodes {
  if { [$inst getLocation] eq $location } continue
  lappend diodes_moved [$inst getName]
  set wire [[[$inst findITerm DIODE] getNet] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "antenna repair: [llength $diodes_moved] diodes moved by legalization: $diodes_moved"
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [dict get $places $name] ne [$inst getLocation] } {
    lappend moved $name
  }
}
if { [llength $moved] } {
  utl::error FLW 67 "the antenna repair moved [llength $moved] cells: [lrange $moved 0 9]"
}
set wired_repair 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    incr wired_repair
  }
}
puts "antenna repair: $antenna_before nets over the rule, [expr { [llength [$block getInsts]] - $cells }] diodes,\
  [expr { $wired_after - $wired_repair }] nets released"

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
