# Detailed placement with repair at both corners
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 6b_scan_stitch.odb

set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement
report_slack "after global placement"

# ports and electrical rules
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -verbose

# face rows
# Global placement puts the capture flops under their dout pins without
# regard to the tap cells, so most of them sit on a tap. Legalization
# places the larger repair buffers first, and left to it those flops go to
# the nearest free sites, some across a channel, and push the face-row
# spares far along the rows. Before each legalization the capture flops,
# then the face-row spares, go to free sites near where they are, and they
# are held while the rest is legalized. The spare ties stay free for their
# padding.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set room_width [[[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_4] getWidth]
set capture_flops {}
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } continue
  foreach port {dout0 dout1} {
    set flops {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![string match $port* [[$iterm getMTerm] getName]] } continue
      foreach load [$net getITerms] {
        if { [[$load getMTerm] getName] eq "D" && [[$load getInst] getPlacementStatus] eq "PLACED" } {
          lappend flops [$load getInst]
        }
      }
    }
    if { [llength $flops] == 0 } continue
    # Each face is taken from its middle outwards.
    set middle [expr { [tcl::mathop::+ {*}[lmap flop $flops { [$flop getBBox] xMin }]] / [llength $flops] }]
    foreach flop $flops {
      lappend capture_flops [list [expr { abs([[$flop getBBox] xMin] - $middle) }] $flop]
    }
  }
}
set capture_flops [lmap entry [lsort -integer -index 0 $capture_flops] { lindex $entry 1 }]
set face_spares {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" } {
    lappend face_spares $inst
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The free site nearest to x in the rows at y, as {x distance orient}, on
# either side of x or only left (side -1) or right (side 1) of it
proc nearest_free { y x width {side 0} } {
  set best {}
  set intervals [lsort -integer -index 0 $::taken($y)]
  foreach span $::row_spans($y) {
    lassign $span low high orient
    set cursor $low
    foreach interval [concat $intervals [list [list $high $high]]] {
      lassign $interval begin end
      if { $end <= $cursor } continue
      set first [expr { $low + (($cursor - $low + $::site_width - 1) / $::site_width) * $::site_width }]
      set last [expr { $low + ((min($begin, $high) - $width - $low) / $::site_width) * $::site_width }]
      if { $first <= $last } {
        set start [expr { max($first, min($x, $last)) }]
        set distance [expr { abs($start - $x) }]
        if { ($side < 0 && $start > $x) || ($side > 0 && $start < $x) } {
          set distance -1
        }
        if { $distance >= 0 && ($best eq "" || $distance < [lindex $best 1]) } {
          set best [list $start $distance $orient]
        }
      }
      set cursor [expr { max($cursor, $end) }]
      if { $cursor >= $high } break
    }
  }
  return $best
}

proc place_held { inst width {group {}} } {
  set box [$inst getBBox]
  set x [$box xMin]
  set row [$box yMin]
  set site [nearest_free $row $x $width]
  if { $site ne "" && [lindex $site 1] == 0 } {
    lappend ::taken($row) [list $x [expr { $x + $width }]]
    $inst setPlacementStatus FIRM
    return 0
  }

  # A spare cell that must move takes the nearest free site on the side that
  # keeps the centre of its group where it was.
  set sides [expr { $group eq "" ? 0 : {-1 1} }]
  set best {}
  foreach offset {0 -1 1 -2 2} {
    set y [expr { $row + $offset * $::row_height }]
    if { ![info exists ::taken($y)] } continue
    foreach side $sides {
      set site [nearest_free $y $x $width $side]
      if { $site eq "" } continue
      set cost [expr { [lindex $site 1] + abs($offset) * $::row_height }]
      if { $group ne "" } {
        set cost [expr { abs($::group_shift($group) + [lindex $site 0] - $x) }]
      }
      if { $best eq "" || $cost < [lindex $best 3] } {
        set best [list [lindex $site 0] $y [lindex $site 2] $cost]
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 43 "no free site near [$inst getName]"
  }

  lassign $best x y orient
  if { $group ne "" } {
    set ::group_shift($group) [expr { $::group_shift($group) + $x - [$box xMin] }]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  lappend ::taken($y) [list $x [expr { $x + $width }]]
  $inst setPlacementStatus FIRM
  return 1
}

proc hold_face_cells {} {
  array unset ::taken
  foreach y [array names ::row_spans] {
    set ::taken($y) {}
  }
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED} } continue
    set box [$inst getBBox]
    if { [info exists ::taken([$box yMin])] } {
      lappend ::taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
  set flops_moved 0
  foreach inst $::capture_flops {
    incr flops_moved [place_held $inst [[$inst getBBox] getDX]]
  }
  set spares_moved 0
  array unset ::group_shift
  foreach inst $::face_spares {
    set ::group_shift([lindex [split [$inst getName] _] 1]) 0
  }
  # A spare flop keeps room for sdfxtp_4, because repair may size it up.
  foreach inst $::face_spares {
    set width [[$inst getBBox] getDX]
    if { [string match *sdfxtp* [[$inst getMaster] getName]] } {
      set width [expr { max($width, $::room_width) }]
    }
    incr spares_moved [place_held $inst $width [lindex [split [$inst getName] _] 1]]
  }
  puts "Face cells held: [llength $::capture_flops] capture flops ($flops_moved moved), [llength $::face_spares] spare cells ($spares_moved moved)"
}

proc release_face_cells {} {
  foreach inst [concat $::capture_flops $::face_spares] {
    $inst setPlacementStatus PLACED
  }
}

# SPEC_NOISE's south rows
# SPEC_NOISE stands on the south edge, and the rows between its write face
# and the edge hold its capture flops and face spares. The south pins end
# at its west corner, and the legalizations of the clock tree stage pushed
# port buffers and register cells from the crowded corner into those rows,
# whose nets then turned round the macro's corner. Those rows become an
# exclusive region that holds the cells placed there now, port buffers
# excepted, so that every later legalization keeps new and other cells
# out of them.
set spec_noise_box [[find_macro u_spec_noise] getBBox]
set core_box [$block getCoreArea]
if { [$spec_noise_box yMin] - [$core_box yMin] > 30 * [$block getDbUnitsPerMicron] } {
  utl::error FLW 68 "SPEC_NOISE does not stand on the south edge"
}
set south_region [odb::dbRegion_create $block spec_noise_south]
$south_region setRegionType EXCLUSIVE
odb::dbBox_create $south_region [$spec_noise_box xMin] [$core_box yMin] [$spec_noise_box xMax] \
  [$spec_noise_box yMin]
set south_group [odb::dbGroup_create $south_region spec_noise_south]
set south_members 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } continue
  if { [string match input* [$inst getName]] || [string match output* [$inst getName]] } continue
  set box [$inst getBBox]
  if { [$box xMin] >= [$spec_noise_box xMin] && [$box xMax] <= [$spec_noise_box xMax]
       && [$box yMin] >= [$core_box yMin] && [$box yMax] <= [$spec_noise_box yMin] } {
    $south_group addInst $inst
    incr south_members
  }
}
puts "SPEC_NOISE's south rows: $south_members cells"

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -instances [get_cells u_registers/*] -left 1 -right 1

# Where the pins sit over a routing channel (the reference pins in g), the
# nearest rows are up to 420 um down the channel, so the port buffers may
# move that far.
hold_face_cells
detailed_placement -max_displacement {600 500}
release_face_cells
estimate_parasitics -placement
report_slack "after repair_design"

# timing
repair_timing -setup -setup_margin 0.05 -repair_tns 50 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
hold_face_cells
detailed_placement
release_face_cells
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_slack "after repair_timing"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_design_area

save_stage 7_detail_place.odb
