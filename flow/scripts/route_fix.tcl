# Cells beside the router's last violations move apart, on the routed database

set flow_build $::env(FLOW_BUILD)
read_db $flow_build/$::env(ROUTE_FIX_INPUT)
source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set reach [expr { round($::env(ROUTE_FIX_REACH) * $um) }]
set padding $::env(ROUTE_FIX_PADDING)

proc micron { value } {
  return [format %.2f [expr { double($value) / $::um }]]
}

proc cell_places { } {
  set places {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $places
}

proc net_pins { } {
  set pins {}
  foreach net [$::block getNets] {
    if { [$net isSpecial] } continue
    set here {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend here [$iterm getName]@$x,$y,[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $here]
  }
  return $pins
}

# the timer's instance of a database name, with or without escapes
proc timer_cell { name } {
  set cell [get_cells -quiet $name]
  if { $cell eq "" } {
    set cell [get_cells -quiet [string map {\\ {}} $name]]
  }
  if { $cell eq "" } {
    utl::error FLW 156 "route fix: $name is not found by get_cells"
  }
  return $cell
}

proc open_nets { } {
  set count 0
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } continue
    if { [$net getWire] eq "NULL" } {
      incr count
    }
  }
  return $count
}

# detours
# The incremental global route takes some released nets the long way round
# (net413 came out at 990 fF on the first run of this stage). As in the
# closing ECO, a net whose guides reach more than ROUTE_FIX_DETOUR um past
# its pins gets guides over its pins' box, one gcell wider, on met1 to met4,
# with its pin guides kept. Nets on an SRAM pin keep their route, since
# boxes over a macro stop the router (DRT-0229).
proc straighten { release } {
  set tech [[ord::get_db] getTech]
  set die [$::block getDieArea]
  set straightened {}
  foreach name [dict keys $release] {
    set net [$::block findNet $name]
    set boxes {}
    set on_macro 0
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
      if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
        set on_macro 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if { $on_macro } continue
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach box $boxes {
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
    set reach 0
    set gcell 1e12
    set pin_guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set reach [expr { max($reach, $x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1) }]
      set gcell [expr { min($gcell, [$box dx], [$box dy]) }]
      if { [$guide isConnectedToTerm] } {
        lappend pin_guides [list [$guide getLayer] [$guide getViaLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { $reach <= $::env(ROUTE_FIX_DETOUR) * $::um } continue
    set gcell [expr { int($gcell) }]
    set x0 [expr { max([$die xMin], (int($x0) / $gcell - 1) * $gcell) }]
    set y0 [expr { max([$die yMin], (int($y0) / $gcell - 1) * $gcell) }]
    set x1 [expr { min([$die xMax], (int($x1) / $gcell + 2) * $gcell) }]
    set y1 [expr { min([$die yMax], (int($y1) / $gcell + 2) * $gcell) }]
    $net clearGuides
    foreach pin_guide $pin_guides {
      lassign $pin_guide layer via_layer left bottom right top
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect pin_rect $left $bottom $right $top] 0]
      $guide setIsConnectedToTerm 1
    }
    foreach layer_name {met1 met2 met3 met4} {
      set layer [$tech findLayer $layer_name]
      odb::dbGuide_create $net $layer $layer [odb::Rect box_rect $x0 $y0 $x1 $y1] 0
    }
    lappend straightened [format "%s (%s um beyond its pins)" $name [micron $reach]]
  }
  puts "route fix: [llength $straightened] released nets detoured and got straight guides: $straightened"
}

# A net's guides as a list of {layer via_layer x0 y0 x1 y1 connected}
proc guide_specs { net } {
  set specs {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend specs [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  return $specs
}
proc set_guides { net specs } {
  $net clearGuides
  foreach spec $specs {
    lassign $spec layer via_layer x0 y0 x1 y1 connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_rect $x0 $y0 $x1 $y1] 0]
    if { $connected } {
      $guide setIsConnectedToTerm 1
    }
  }
}

# The named nets lose their wiring and are routed again; every other net's
# wiring is detached around the incremental global route. The router can
# refuse the kept wiring of a few nets, with a diagonal step (DRT-1010) or
# a pin it cannot reach (DRT-1231); those nets lose their wiring too.
proc route_again { release name {restore {}} } {
  foreach net_name [dict keys $release] {
    set wire [[$::block findNet $net_name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set kept_wires {}
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [dict exists $release [$net getName]] } continue
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      $wire detach
      lappend kept_wires $wire $net
    }
  }
  global_route -end_incremental -allow_congestion
  foreach {wire net} $kept_wires {
    $wire attach $net
  }
  set rest {}
  foreach net_name [dict keys $release] {
    if { ![dict exists $restore $net_name] } {
      dict set rest $net_name 1
    }
  }
  dict for {net_name specs} $restore {
    set_guides [$::block findNet $net_name] $specs
  }
  straighten $rest
  if { [open_nets] != [dict size $release] } {
    utl::error FLW 152 "route fix: [open_nets] nets without wiring, [dict size $release] released"
  }
  set route_arguments [list -droute_end_iter $::env(ROUTE_FIX_ITERATIONS) \
    -output_drc $::flow_build/reports/${name}_drc.rpt -verbose 1]
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_arguments} message]
    set log [utl::teeStringEnd]
    if { !$failed } break
    set refused {}
    foreach line [split $log "\n"] {
      if { [regexp {DRT-(1010|1231)\].* on net (\S+)} $line -> code net_name] } {
        dict set refused $net_name 1
      }
    }
    if { ![dict size $refused] || $attempt == 10 } {
      utl::error FLW 153 "route fix: detailed route stopped: $message"
    }
    foreach net_name [dict keys $refused] {
      set wire [[$::block findNet $net_name] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    puts "route fix: attempt $attempt stopped on $message, [dict size $refused] nets lose their wiring"
  }
}

# Both legalizations below (the padded cells and the diodes) keep the tie
# cells' padding: a conb_1 beside some cells breaks npc.2, and on a routed
# database only this session's padding keeps a moved cell or a new diode
# out of it. check_placement after each then checks it too.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# violations of the last route
set report $flow_build/$::env(ROUTE_FIX_REPORT)
set stream [open $report]
set violations {}
set shorted {}
while { [gets $stream line] >= 0 } {
  if { [regexp {^violation type: (.+)$} $line -> kind] } continue
  if { [regexp {^\s+srcs: (.*)$} $line -> sources] } {
    foreach source [regexp -all -inline {\S+} $sources] {
      if { ![regexp {^net:(.+)$} $source -> name] } continue
      if { [$block findNet $name] eq "NULL" } {
        set name [string map {\\ {}} $name]
      }
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        utl::error FLW 151 "route fix: net $name of the report is not in the database"
      }
      if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        dict set shorted $name 1
      }
    }
    continue
  }
  if { [regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer] } {
    lappend violations [list [expr { round($x0 * $um) }] [expr { round($y0 * $um) }] \
      [expr { round($x1 * $um) }] [expr { round($y1 * $um) }] $layer]
    continue
  }
  if { [string trim $line] ne "" } {
    utl::error FLW 150 "route fix: unparsed line in $report: $line"
  }
}
close $stream
puts "route fix: [llength $violations] violations in $report"

# cells within reach of a violation
set movable {}
foreach violation $violations {
  lassign $violation x0 y0 x1 y1 layer
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE" } continue
    set box [$inst getBBox]
    if { [$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach \
      || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach } continue
    if { [regexp {__(fill|tap|decap)} [[$inst getMaster] getName]] } continue
    if { [lsearch -exact $movable $inst] < 0 } {
      lappend movable $inst
    }
  }
}
puts "route fix: [llength $movable] cells within [micron $reach] um: [lsort [lmap inst $movable {$inst getName}]]"

set places_before [cell_places]
set pins_before [net_pins]
global_route -start_incremental

# The padded cells move to the nearest sites with room beside them.
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $movable $inst] >= 0 } continue
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { [llength $movable] } {
  set cells [lmap inst $movable {timer_cell [$inst getName]}]
  set_placement_padding -instances $cells -left $padding -right $padding
  # The limit widens until every padded cell has a site. A cell that finds
  # none at the widest limit loses its padding and tries once more: 3 of
  # 60 padded cells, two of them register-block flops by the ports at the
  # south edge, found no site within 100 um (run ce_slew3).
  set unpadded {}
  foreach limit {{20 10} {40 20} {100 40} {100 40}} {
    utl::teeStringBegin
    set failed [catch {detailed_placement -max_displacement $limit} message]
    set log [utl::teeStringEnd]
    if { !$failed } break
    if { ![regexp {DPL-0035\]} $log] || [llength $unpadded] } {
      utl::error FLW 157 "route fix: detailed placement stopped: $message"
    }
    if { $limit eq {100 40} } {
      foreach line [split $log "\n"] {
        if { [regexp {DPL-0035\]\s+(\S+)} $line -> name] && [lsearch -exact $unpadded $name] < 0 } {
          lappend unpadded $name
        }
      }
      set_placement_padding -instances [lmap name $unpadded {timer_cell $name}] -left 0 -right 0
      puts "route fix: [llength $unpadded] cells without a site lose their padding: $unpadded"
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
dict for {name place} [cell_places] {
  if { [dict get $places_before $name] ne $place } {
    lassign [dict get $places_before $name] master x y
    lassign $place master nx ny
    lappend moved "$name ([micron [expr { $nx - $x }]], [micron [expr { $ny - $y }]])"
  }
}
puts "route fix: [llength $moved] cells moved: $moved"

# Nets whose pins moved and the nets of each short lose their wiring.
set release $shorted
dict for {name pins} [net_pins] {
  if { [dict get $pins_before $name] ne $pins } {
    dict set release $name 1
  }
}
puts "route fix: [dict size $release] nets to route again: [lsort [dict keys $release]]"
route_again $release route_fix
write_db $flow_build/route_fix_moved.odb
set antenna_nets [check_antennas -report_file $flow_build/reports/route_fix_antennas.rpt]

# diodes
# Each pin over the antenna rule gets a diode beside it, and its net is
# routed once more, at most twice.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
for {set round 1} {$round <= 2 && $antenna_nets > 0} {incr round} {
  set pins {}
  set stream [open $flow_build/reports/route_fix_antennas.rpt]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net_name] } continue
    if { [regexp {^\s+Pin:\s+(\S+)} $line -> pin_name] } continue
    if { [string match *VIOLATED* $line] } {
      dict set pins $pin_name 1
    }
  }
  close $stream
  # An SRAM pin gets no diode: beside the macro one fixed none of the five
  # SRAM address nets in two rounds, and the legalization took one to the
  # far side of the next macro, 1,212 um from its pin (run rf_c7p30c).
  set cell_pins {}
  set sram_pins {}
  foreach pin_name [lsort [dict keys $pins]] {
    set iterm [$block findITerm $pin_name]
    if { $iterm eq "NULL" } {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if { $iterm eq "NULL" } {
      utl::error FLW 158 "route fix: antenna pin $pin_name is not in the database"
    }
    if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
      lappend sram_pins $pin_name
    } else {
      lappend cell_pins $iterm
    }
  }
  puts "route fix: antenna round $round, [llength $sram_pins] SRAM pins left without a diode: $sram_pins"
  if { [llength $cell_pins] == 0 } break
  global_route -start_incremental
  set diodes {}
  set again {}
  set protected {}
  foreach iterm $cell_pins {
    set index 0
    while { [$block findInst route_fix_diode_$index] ne "NULL" } {
      incr index
    }
    set diode [odb::dbInst_create $block $diode_master route_fix_diode_$index]
    [$diode findITerm DIODE] connect [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    lappend protected $diode $iterm
    set net_name [[$iterm getNet] getName]
    if { ![dict exists $again $net_name] } {
      dict set again $net_name [guide_specs [$iterm getNet]]
    }
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $diodes $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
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
      utl::error FLW 159 "route fix: detailed placement of the diodes stopped: $message"
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "route fix: antenna round $round, [llength $diodes] diodes on [dict size $again] nets: [lsort [dict keys $again]]"
  # A net with a new diode keeps the guides of its last route, and a box
  # over the diode and the pin it protects, one gcell wider, joins them on
  # met1 and met2. The incremental global route had taken such nets up to
  # 974 um past their pins, and the straight boxes that replaced those
  # routes made the router's guide-tile passes take 23 minutes each on one
  # thread (run rf_c7p30b).
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set grid_x [[$block getGCellGrid] getGridX]
  set gcell [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]
  # A diode that the legalization put more than 100 um from its pin is
  # taken out again, since its box would reach over other cells' nets.
  set dropped {}
  foreach {diode iterm} $protected {
    set net_name [[$iterm getNet] getName]
    set specs [dict get $again $net_name]
    set a [$diode getBBox]
    set b [$iterm getBBox]
    set reach [expr { abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2 \
      + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2 }]
    if { $reach > 100 * $um } {
      lappend dropped "[$diode getName] ([micron $reach] um from [[$iterm getInst] getName]/[[$iterm getMTerm] getName])"
      odb::dbInst_destroy $diode
      continue
    }
    set x0 [expr { max([$die xMin], (min([$a xMin], [$b xMin]) / $gcell - 1) * $gcell) }]
    set y0 [expr { max([$die yMin], (min([$a yMin], [$b yMin]) / $gcell - 1) * $gcell) }]
    set x1 [expr { min([$die xMax], (max([$a xMax], [$b xMax]) / $gcell + 2) * $gcell) }]
    set y1 [expr { min([$die yMax], (max([$a yMax], [$b yMax]) / $gcell + 2) * $gcell) }]
    lappend specs [list [$tech findLayer met1] [$tech findLayer met1] $x0 $y0 $x1 $y1 1]
    lappend specs [list [$tech findLayer met2] [$tech findLayer met2] $x0 $y0 $x1 $y1 0]
    dict set again $net_name $specs
  }
  puts "route fix: antenna round $round, [llength $dropped] diodes taken out again: $dropped"
  route_again $again route_fix_antenna$round $again
  set antenna_nets [check_antennas -report_file $flow_build/reports/route_fix_antennas.rpt]
}

set unrouted [open_nets]
puts "route fix: [detailed_route_num_drvs] violations, $antenna_nets antenna nets, $unrouted unrouted nets"
if { $unrouted > 0 } {
  utl::error FLW 154 "route fix: $unrouted nets have no wiring"
}
write_db $flow_build/$::env(ROUTE_FIX_OUTPUT)
