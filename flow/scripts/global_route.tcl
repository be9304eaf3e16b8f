# Global route and antenna repair
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 8_clock_tree.odb

source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $flow_build/reports/congestion_first.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
proc guide_list { net } {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  return [lsort $guides]
}
# Wire of a net on the given layers: a guide that spans k gcells holds
# k - 1 gcells of wire, and the one-gcell guides at pins and vias none.
proc guide_wire { guides layers } {
  set gcell 1e12
  foreach guide $guides {
    lassign $guide layer via left bottom right top
    set gcell [expr { min($gcell, $right - $left, $top - $bottom) }]
  }
  set wire 0
  foreach guide $guides {
    lassign $guide layer via left bottom right top
    if { $layer in $layers } {
      incr wire [expr { max($right - $left, $top - $bottom) - $gcell }]
    }
  }
  return $wire
}
# Whether every pin of a net touches one of the guides (a pin that
# straddles two gcells has its guide in one of them)
proc pins_inside { object guides } {
  set iterms [expr { [string match "*dbNet*" $object] ? [$object getITerms] : [list $object] }]
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set inside 0
    foreach guide $guides {
      lassign $guide layer via left bottom right top
      if { [$box xMin] <= $right && [$box xMax] >= $left && [$box yMin] <= $top && [$box yMax] >= $bottom } {
        set inside 1
        break
      }
    }
    if { !$inside } {
      return 0
    }
  }
  return 1
}

proc guide_root { parent i } {
  while { [lindex $parent $i] != $i } {
    set i [lindex $parent $i]
  }
  return $i
}

# Whether a net's guides form one piece and hold its pins, as the detailed
# router needs (DRT-0218 stops it otherwise): guides on one layer join
# where they touch, guides on neighbouring layers where they overlap.
proc guides_connected { net guides } {
  set count [llength $guides]
  if { !$count } {
    return 0
  }
  set levels {}
  foreach guide $guides {
    lappend levels [[$::tech findLayer [lindex $guide 0]] getRoutingLevel]
  }
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $guides $i] layer via left bottom right top
    set level [lindex $levels $i]
    for {set j [expr { $i + 1 }]} {$j < $count} {incr j} {
      set step [expr { abs([lindex $levels $j] - $level) }]
      if { $step > 1 } continue
      lassign [lindex $guides $j] other via2 left2 bottom2 right2 top2
      if { $left2 > $right || $left > $right2 || $bottom2 > $top || $bottom > $top2 } continue
      if { $step == 1 && ($left2 == $right || $left == $right2 || $bottom2 == $top || $bottom == $top2) } continue
      set a [guide_root $parent $i]
      set b [guide_root $parent $j]
      if { $a != $b } {
        lset parent $a $b
      }
    }
  }
  set first [guide_root $parent 0]
  for {set i 1} {$i < $count} {incr i} {
    if { [guide_root $parent $i] != $first } {
      return 0
    }
  }
  return [pins_inside $net $guides]
}

# A net's earlier guides with each pin that they miss joined to them: a
# stack at the pin's gcell and at the nearest gcell of the guides, and a
# met3 run along the pin's row and a met4 run along the target's column
# between them. Returns nothing where a pin lies more than five gcells away.
proc join_missing_pins { net guides } {
  set gcell 1e12
  foreach guide $guides {
    lassign $guide layer via left bottom right top
    set gcell [expr { min($gcell, $right - $left, $top - $bottom) }]
  }
  set gcell [expr { int($gcell) }]
  set joined $guides
  foreach iterm [$net getITerms] {
    if { [pins_inside $iterm $joined] } continue
    set box [$iterm getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2 / $gcell * $gcell }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2 / $gcell * $gcell }]
    set best {}
    set best_gap 1e12
    foreach guide $guides {
      lassign $guide layer via left bottom right top
      set tx [expr { min(max($cx, $left), $right - $gcell) }]
      set ty [expr { min(max($cy, $bottom), $top - $gcell) }]
      set gap [expr { abs($tx - $cx) + abs($ty - $cy) }]
      if { $gap < $best_gap } {
        set best_gap $gap
        set best [list $tx $ty]
      }
    }
    if { $best_gap > 5 * $gcell } {
      return {}
    }
    lassign $best tx ty
    lappend joined [list li1 met1 $cx $cy [expr { $cx + $gcell }] [expr { $cy + $gcell }] 1]
    foreach {layer via} {met1 met2 met2 met3 met3 met4 met4 met4} {
      lappend joined [list $layer $via $cx $cy [expr { $cx + $gcell }] [expr { $cy + $gcell }] 0]
      lappend joined [list $layer $via $tx $ty [expr { $tx + $gcell }] [expr { $ty + $gcell }] 0]
    }
    lappend joined [list met3 met3 [expr { min($cx, $tx) }] $cy [expr { max($cx, $tx) + $gcell }] [expr { $cy + $gcell }] 0]
    lappend joined [list met4 met4 $tx [expr { min($cy, $ty) }] [expr { $tx + $gcell }] [expr { max($cy, $ty) + $gcell }] 0]
  }
  return [lsort -unique $joined]
}

proc set_guides { net guides } {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via left bottom right top term
    set made [odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via] \
      [odb::Rect guide_rect $left $bottom $right $top] 0]
    if { $term } {
      $made setIsConnectedToTerm 1
    }
  }
}

# clock guides of the first route
# The second, whole route below takes some clock nets far round the
# crowded middle on met3 and met4, their only layers, where the first
# route did not: on the first run of gr_c5 the capture clock of region 3
# then arrived 2.9 ns after the launch and hold at ss read -1.45 ns on the
# guides, against +0.22 ns after the repair on the first route. Each clock
# net keeps the shorter of its two routes (below), with the pins that the
# first misses after the repair joined to it.
set first_clock {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [llength [$net getGuides]] } {
    dict set first_clock [$net getName] [guide_list $net]
  }
}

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
# Most of rev A's slew misses at sign-off were nets at 0.8 to 1.0 ns on the
# global route, which extraction then read 5 to 20% higher (extract_more_c2),
# so the rules are repaired 20% inside their limits here.
repair_design -slew_margin 20 -cap_margin 20 -verbose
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

# clock nets back on the first route
set clock_back {}
set clock_longer {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ne "CLOCK" || ![dict exists $first_clock $name] } continue
  set first [dict get $first_clock $name]
  set second [guide_list $net]
  set first_wire [guide_wire $first {met3 met4}]
  set second_wire [guide_wire $second {met3 met4}]
  if { $second_wire <= $first_wire + 100 * $dbu } continue
  if { ![guides_connected $net $first] } {
    set first [join_missing_pins $net $first]
  }
  if { [llength $first] && [guides_connected $net $first] } {
    set_guides $net $first
    lappend clock_back [format "%s (%.0f um for %.0f um)" $name [expr { double($first_wire) / $dbu }] \
      [expr { double($second_wire) / $dbu }]]
  } else {
    lappend clock_longer [format "%s (%.0f um for %.0f um)" $name [expr { double($first_wire) / $dbu }] \
      [expr { double($second_wire) / $dbu }]]
  }
}
puts "clock nets longer on the whole route whose first guides miss a pin: [llength $clock_longer]: [join $clock_longer {, }]"
puts "clock nets back on the first route: [llength $clock_back]: [join $clock_back {, }]"
estimate_parasitics -global_routing
report_slack "after the whole route"

# clock guides before the antenna repair
# The repair reroutes every net that gets a diode, clock nets too. On gr_c6
# the net of core_clk_group_0_0 went from 552 to 2,284 um of met3 and met4
# round the SRAMs, with 1.2 ns of slew at ss, and hold at ss fell from
# +0.26 to -0.45 ns. Its diode sat one gcell beside the old guides.
# A clock net that the repair made longer by more than 100 um gets its
# guides from before the repair back, with any diode that they miss joined
# to them.
set whole_clock {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [llength [$net getGuides]] } {
    dict set whole_clock [$net getName] [guide_list $net]
  }
}

# antennas
# Diodes go in on the global route, also where it keeps its overflow, so
# that detailed routing wires them in its first pass. Diodes added after
# detailed routing disturbed the finished route. The kit's SRAM LEFs get an
# antenna gate area in the flow's copy, so nets into the macros are
# repaired too.
# Without -allow_congestion on a route that keeps overflow, the reroute of
# the repaired nets ran for 15 minutes without an end.
# One round at a 10% margin, as on the routed wires in route_more. Five
# rounds at 30% gave 2,138 of gr_rtl2's 3,226 diodes to 114 nets, up to 49
# on one net, piled where the route is most crowded, and two thirds of all
# diodes were not needed on the routed wires (run ce_c7p30).
#
# SPEC_NOISE's south rows stop being a region of their own here. A diode
# belongs beside its pin, and a diode for a capture flop in those rows
# finds no free site outside them within the legalizer's reach (DPL-0036
# on three diodes when the region stayed).
set south_region [[ord::get_db_block] findRegion spec_noise_south]
if { $south_region eq "NULL" } {
  utl::error FLW 69 "no region spec_noise_south from detailed placement"
}
foreach group [$south_region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $south_region
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set cells [llength [[ord::get_db_block] getInsts]]
set antenna_arguments {-iterations 1 -ratio_margin 10}
if { $::env(GLOBAL_ROUTE_ALLOW_CONGESTION) } {
  lappend antenna_arguments -allow_congestion
}
repair_antennas {*}$antenna_arguments
global_connect
puts "antenna repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells"

set clock_restored {}
set clock_grown {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ne "CLOCK" || ![dict exists $whole_clock $name] } continue
  set before [dict get $whole_clock $name]
  set after [guide_list $net]
  set before_wire [guide_wire $before {met3 met4}]
  set after_wire [guide_wire $after {met3 met4}]
  if { $after_wire <= $before_wire + 100 * $dbu } continue
  set entry [format "%s (%.0f um for %.0f um)" $name [expr { double($before_wire) / $dbu }] \
    [expr { double($after_wire) / $dbu }]]
  if { ![guides_connected $net $before] } {
    set before [join_missing_pins $net $before]
  }
  if { [llength $before] && [guides_connected $net $before] } {
    set_guides $net $before
    lappend clock_restored $entry
  } else {
    lappend clock_grown $entry
  }
}
puts "clock nets back on the route before the antenna repair: [llength $clock_restored]: [join $clock_restored {, }]"
puts "clock nets longer after the antenna repair whose earlier guides miss a pin: [llength $clock_grown]: [join $clock_grown {, }]"

# Slew and capacitance violators at each corner, counted from the report,
# with the slow corner's slews in three bands
proc electrical_violations { title } {
  puts "\n$title"
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    set text [sta::redirect_string_end]
    set section {}
    set counts [dict create slew 0 capacitance 0]
    set bands [dict create low 0 middle 0 high 0]
    foreach line [split $text "\n"] {
      if { [regexp {^max (slew|capacitance)$} [string trim $line] -> section] } {
        continue
      }
      if { ![string match "*(VIOLATED)*" $line] } {
        continue
      }
      if { $section eq "" || ![regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> limit value] } {
        utl::error FLW 72 "unparsed line in the $corner check report: $line"
      }
      dict incr counts $section
      if { $section eq "slew" } {
        dict incr bands [expr { $value <= 1.2 ? "low" : ($value <= 1.5 ? "middle" : "high") }]
      }
    }
    puts [format "%s: %d slew pins (%d to 1.2 ns, %d to 1.5 ns, %d over), %d capacitance pins" $corner \
      [dict get $counts slew] [dict get $bands low] [dict get $bands middle] [dict get $bands high] \
      [dict get $counts capacitance]]
  }
}

estimate_parasitics -global_routing
report_slack "after the antenna repair"
electrical_violations "after the antenna repair"

# detours
# The whole route itself takes some clock nets far round the crowded
# middle of the die on met3 and met4, their only layers: on gr_c5 the net
# of core_clk_centre_3 had 2,159 um of wire on those layers for a half
# perimeter of 789 um, the capture clock of region 3 arrived 2.9 ns after
# the launch, and hold at ss read -1.45 ns on the guides (10 clock nets
# over the rule below, against 3 on rev A's route gr_c2). A clock net whose
# met3 and met4 wire exceeds 1.5 times its pins' half perimeter plus
# 150 um, and a signal net whose
# guides reach more than 200 um beyond its pins' box or exceed three times
# its half perimeter plus 500 um, gets guides over that box, one gcell
# wider, on its routing layers (met3 and met4 for a clock net, met1 to met4
# otherwise), with its pin guides kept. The detailed router then finds room
# inside the box. A box that reaches more than two gcells into an SRAM
# (met1 to met4 blocked) keeps the global route.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set die [$block getDieArea]
set straightened {}
set kept_detours {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getGuides]] == 0 } continue
  set clock [expr { [$net getSigType] eq "CLOCK" }]
  set length 0
  set gcell 1e12
  # Guides kept under the box: a signal net's pin guides, and a clock
  # net's whole stacks below met3 from its pins up to its layers.
  set pin_guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr { max([$box dx], [$box dy]) }]
    set gcell [expr { min($gcell, [$box dx], [$box dy]) }]
    set layer_name [[$guide getLayer] getName]
    if { $clock ? $layer_name ni {met3 met4} : [$guide isConnectedToTerm] } {
      lappend pin_guides [list $layer_name [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    }
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set perimeter [expr { ($x1 - $x0) + ($y1 - $y0) }]
  if { $clock } {
    # A clock net's wire is its met3 and met4 segments: each guide
    # spanning k gcells holds k - 1 gcells of wire, and the one-gcell
    # guides at its pins and vias hold none.
    set wire 0
    foreach guide [$net getGuides] {
      if { [[$guide getLayer] getName] ni {met3 met4} } continue
      set box [$guide getBox]
      incr wire [expr { max([$box dx], [$box dy]) - int($gcell) }]
    }
    set length $wire
    if { $wire <= 1.5 * $perimeter + 150 * $dbu } continue
  } else {
    set reach 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set reach [expr { max($reach, $x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1) }]
    }
    if { $reach <= 200 * $dbu && $length <= 3 * $perimeter + 500 * $dbu } continue
  }
  set gcell [expr { int($gcell) }]
  set bx0 [expr { max([$die xMin], (int($x0) / $gcell - 1) * $gcell) }]
  set by0 [expr { max([$die yMin], (int($y0) / $gcell - 1) * $gcell) }]
  set bx1 [expr { min([$die xMax], (int($x1) / $gcell + 2) * $gcell) }]
  set by1 [expr { min([$die yMax], (int($y1) / $gcell + 2) * $gcell) }]
  set entry [format "%s (%.0f um of guides, half perimeter %.0f um)" [$net getName] \
    [expr { double($length) / $dbu }] [expr { double($perimeter) / $dbu }]]
  set blocked 0
  foreach macro $macros {
    set width [expr { min([$macro xMax], $bx1) - max([$macro xMin], $bx0) }]
    set height [expr { min([$macro yMax], $by1) - max([$macro yMin], $by0) }]
    if { $width > 2 * $gcell && $height > 2 * $gcell } {
      set blocked 1
    }
  }
  if { $blocked } {
    lappend kept_detours $entry
    continue
  }
  set straight $pin_guides
  foreach layer_name [expr { $clock ? {met3 met4} : {met1 met2 met3 met4} }] {
    lappend straight [list $layer_name $layer_name $bx0 $by0 $bx1 $by1 0]
  }
  if { ![guides_connected $net $straight] } {
    lappend kept_detours "$entry, whose straight guides would not join its pins"
    continue
  }
  set_guides $net $straight
  lappend straightened $entry
}
puts "detours: [llength $straightened] nets got straight guides: [join $straightened {, }]"
puts "detours: [llength $kept_detours] nets keep their guides, their box reaches into an SRAM: [join $kept_detours {, }]"

# Every net's guides must form one piece that holds its pins, or the
# detailed router stops (DRT-0218 on a straightened clock net whose pin
# stacks were cut below met3, in an earlier form of the lines above).
set broken {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || ![llength [$net getGuides]] } continue
  if { ![guides_connected $net [guide_list $net]] } {
    lappend broken [$net getName]
  }
}
if { [llength $broken] } {
  utl::error FLW 76 "[llength $broken] nets whose guides do not join their pins: [lrange $broken 0 19]"
}

# The router's own routes still hold the detours of the straightened
# nets, so these figures are a little pessimistic.
estimate_parasitics -global_routing
report_slack "after global route"
electrical_violations "after global route"
report_design_area

save_stage 9_global_route.odb
write_def $flow_build/9_global_route.def
