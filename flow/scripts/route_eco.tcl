# Antenna and timing repair on the routed database
# The router keeps the wiring of every net it reads back from the database
# and routes only nets without wiring in its first three passes. Called
# again in the session that routed, it would rip up every net instead.
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage $::env(ROUTE_ECO_INPUT)
source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
set block [ord::get_db_block]

# parasitics
# Each corner takes the kit's extraction rules for its side, as sign-off
# does. Before routing again they come from extract.tcl's own session.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/reports/route_eco_input_$corner.spef
}
report_slack "routed, before repair"
report_checks -corner slow -path_delay min -group_path_count 5 -format end
report_checks -corner slow -path_delay max -group_path_count 5 -format end
puts "route eco: before repair, [sta::max_slew_violation_count] max slew and\
  [sta::max_capacitance_violation_count] max capacitance violations"
set antenna_nets [check_antennas -report_file $flow_build/reports/route_eco_antennas_before.rpt]

# cells before repair
proc cell_places { } {
  set places {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc report_step { step before } {
  set added {}
  set resized 0
  set after [cell_places]
  dict for {name place} $after {
    if { ![dict exists $before $name] } {
      dict incr added [lindex $place 0]
    } elseif { [lindex [dict get $before $name] 0] ne [lindex $place 0] } {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if { ![dict exists $after $name] } {
      incr removed
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $added]]
  puts "route eco: $step added $count cells, resized $resized, removed $removed"
  foreach master [lsort [dict keys $added]] {
    puts "  [format %5d [dict get $added $master]] $master"
  }
  return $after
}

proc net_pins { } {
  set pins {}
  foreach net [$::block getNets] {
    if { [$net isSpecial] } continue
    set here {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [info exists ::wired_diodes] && [dict exists $::wired_diodes [$inst getName]] } continue
      lassign [$inst getLocation] x y
      lappend here [$iterm getName]@$x,$y,[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $here]
  }
  return $pins
}

set places_before [cell_places]
set pins_before [net_pins]
set um [$block getDbUnitsPerMicron]

# diodes
# Each pin that breaks a ratio gets one diode on a free site of its own row
# or the rows beside it, within 5 um of the pin, at the end of a gap where
# there is one so that the gap stays whole for the timing repair's cells.
# repair_antennas would legalize every cell of the block around its diodes.
# A pin without such a site is reported and left as it is.
global_route -start_incremental
proc violating_pins { report } {
  set pins {}
  set nets 0
  set pin ""
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> name] } {
      incr nets
      set pin ""
    } elseif { [regexp {^\s+Pin:\s+(\S+) \(} $line -> name] } {
      set pin $name
    } elseif { [string match "*(VIOLATED)*" $line] } {
      if { $pin eq "" } {
        utl::error FLW 83 "$report: violation outside a pin: $line"
      }
      dict set pins $pin 1
    }
  }
  close $file
  return [list $nets [dict keys $pins]]
}
lassign [violating_pins $flow_build/reports/route_eco_antennas_before.rpt] report_nets antenna_pins
if { $report_nets != $antenna_nets || ($antenna_nets > 0 && [llength $antenna_pins] == 0) } {
  utl::error FLW 84 "antenna report lists $report_nets nets and [llength $antenna_pins] pins,\
    check_antennas counted $antenna_nets nets"
}

# ROUTE_ECO_DIODES=0 leaves the antennas to a later stage.
if { [info exists ::env(ROUTE_ECO_DIODES)] && !$::env(ROUTE_ECO_DIODES) } {
  puts "route eco: antenna diodes off, [llength $antenna_pins] pins left as they are"
  set antenna_pins {}
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set xlo [$box xMin]
  set xhi [$box xMax]
  if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
    set xlo [expr {$xlo - $site_width}]
    set xhi [expr {$xhi + $site_width}]
  }
  if { [$box getDY] <= $row_height } {
    dict lappend occupied [$box yMin] [list $xlo $xhi]
    continue
  }
  foreach y [dict keys $rows] {
    if { $y + $row_height > [$box yMin] && $y < [$box yMax] } {
      dict lappend occupied $y [list $xlo $xhi]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] } continue
  dict for {y segments} $rows {
    if { $y + $row_height > [$box yMin] && $y < [$box yMax] } {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

# A diode in the pin's own row is wired by hand: a met1 stub from the pin's
# access via to a via on the diode, appended to the net's wiring. The net
# then keeps its wiring, which the router would otherwise route again from
# scratch, and antenna nets are the long ones. A diode in the row above or
# below, or a pin without a via of its own, releases the net instead.
proc pin_via { iterm } {
  set box [$iterm getBBox]
  set wire [[$iterm getNet] getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while { [set op [$decoder next]] != 12 } {
    if { $op == 4 || $op == 5 } {
      lassign [$decoder getPoint] x y
      continue
    }
    if { $op == 7 } {
      set via [$decoder getTechVia]
      set kind tech
    } elseif { $op == 6 } {
      set via [$decoder getVia]
      set kind block
    } else {
      continue
    }
    if { [[$via getBottomLayer] getName] eq "li1" && $x >= [$box xMin] && $x <= [$box xMax]
         && $y >= [$box yMin] && $y <= [$box yMax] } {
      return [list $x $y $kind $via]
    }
  }
  return {}
}

set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_width [$diode_master getWidth]
set diode_reach [expr {5 * $um}]
set met1 [[[ord::get_db] getTech] findLayer met1]
set diodes 0
set wired_diodes {}
set unplaced {}
foreach pin_name $antenna_pins {
  set iterm [$block findITerm $pin_name]
  if { $iterm eq "NULL" } {
    utl::error FLW 85 "antenna report names pin $pin_name, which the database does not have"
  }
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set cell_y [[[$iterm getInst] getBBox] yMin]
  set access [pin_via $iterm]
  set best {}
  foreach y [list $cell_y [expr {$cell_y - $row_height}] [expr {$cell_y + $row_height}]] {
    if { ![dict exists $rows $y] } continue
    set low [expr {$px - $diode_reach - $diode_width}]
    set high [expr {$px + $diode_reach + $diode_width}]
    set near {}
    if { [dict exists $occupied $y] } {
      foreach span [dict get $occupied $y] {
        lassign $span xlo xhi
        if { $xlo < $high && $xhi > $low } {
          lappend near $span
        }
      }
    }
    foreach segment [dict get $rows $y] {
      lassign $segment row_xlo row_xhi step orient
      set first [expr {max($row_xlo, $row_xlo + int(ceil(double($px - $diode_reach - $row_xlo) / $step)) * $step)}]
      for {set x $first} {$x + $diode_width <= $row_xhi && $x <= $px + $diode_reach} {incr x $step} {
        set free 1
        foreach span $near {
          if { [lindex $span 0] < $x + $diode_width && [lindex $span 1] > $x } {
            set free 0
            break
          }
        }
        if { !$free } continue
        set abut [expr {$x == $row_xlo || $x + $diode_width == $row_xhi}]
        foreach span $near {
          if { [lindex $span 1] == $x || [lindex $span 0] == $x + $diode_width } {
            set abut 1
          }
        }
        set distance [expr {abs($x + $diode_width / 2 - $px) + abs($y + $row_height / 2 - $py)}]
        set wired 0
        if { $y == $cell_y && $access ne {} } {
          set vy [lindex $access 1]
          if { $vy >= $y + 420 && $vy <= $y + 2300 } {
            set wired 1
            set distance [expr {abs($x + $diode_width / 2 - [lindex $access 0])}]
          }
        }
        if { !$wired } {
          set distance [expr {$distance + 10 * $diode_reach}]
        }
        if { !$abut } {
          set distance [expr {$distance + 2 * $diode_reach}]
        }
        if { $best eq {} || $distance < [lindex $best 0] } {
          set best [list $distance $x $y $orient $wired]
        }
      }
    }
  }
  if { $best eq {} } {
    lappend unplaced $pin_name
    continue
  }
  lassign $best distance x y orient wired
  set name eco_diode_$diodes
  incr diodes
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect [$iterm getNet]
  dict lappend occupied $y [list $x [expr {$x + $diode_width}]]
  if { $wired } {
    lassign $access vx vy kind via
    set encoder [odb::dbWireEncoder]
    $encoder append [[$iterm getNet] getWire]
    $encoder newPath $met1 ROUTED
    $encoder addPoint $vx $vy
    $encoder addPoint [expr {$x + $diode_width / 2}] $vy
    if { $kind eq "tech" } {
      $encoder addTechVia $via
    } else {
      $encoder addVia $via
    }
    $encoder end
    dict set wired_diodes $name 1
  }
}
global_connect
puts "route eco: $antenna_nets antenna nets, [llength $antenna_pins] pins, $diodes diodes placed\
  ([dict size $wired_diodes] wired by hand), [llength $unplaced] pins without a free site within 5 um"
foreach pin_name $unplaced {
  puts "  no diode site: $pin_name"
}
set places [report_step "antenna diodes" $places_before]

# timing
repair_design -verbose
set places [report_step "repair_design" $places]
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
set places [report_step "setup repair" $places]
repair_timing -hold -hold_margin 0.02 -verbose
set places [report_step "hold repair" $places]
global_connect

# ROUTE_ECO_RESIZE=0 keeps the buffers of repair_design and gives every
# resized cell its old master back.
if { [info exists ::env(ROUTE_ECO_RESIZE)] && !$::env(ROUTE_ECO_RESIZE) } {
  set undone 0
  dict for {name place} $places_before {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] getName] eq [lindex $place 0] } continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $place 0]]
    incr undone
  }
  puts "route eco: resizing off, $undone cells back on their old master"
}

# legalization
# Cells that were placed before the repair and kept their master are locked,
# so that only new and resized cells move. The placer takes the nearest free
# site, so the limit binds only where the rows are full.
set locked {}
dict for {name place} $places_before {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $place 0] } continue
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name [dict keys $wired_diodes] {
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc legalize { limit } {
  utl::teeStringBegin
  set failed [catch {detailed_placement -max_displacement $limit} message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    return {}
  }
  set names {}
  foreach line [split $log "\n"] {
    if { [regexp {DPL-0035\]\s+(\S+)} $line -> name] } {
      lappend names $name
    }
  }
  if { ![llength $names] } {
    utl::error FLW 88 "detailed placement stopped without a cell list: $message"
  }
  return $names
}

# A cell that the placer fails on can be left far beyond its limit, so the
# distance is checked as well. A resized cell that finds no site within
# 20 um gets its old master back on its old site. A new cell may then go up
# to 100 um, or else is removed again.
set movable {}
dict for {name place} $places {
  if { ![dict exists $places_before $name] } {
    dict set movable $name [lrange $place 1 2]
  } elseif { [lindex [dict get $places_before $name] 0] ne [lindex $place 0] } {
    dict set movable $name [lrange [dict get $places_before $name] 1 2]
  }
}
proc far_cells { limit } {
  lassign $limit dx dy
  set far {}
  dict for {name place} $::movable {
    set inst [$::block findInst $name]
    if { $inst eq "NULL" } continue
    lassign [$inst getLocation] x y
    lassign $place x0 y0
    if { abs($x - $x0) > $dx * $::um || abs($y - $y0) > $dy * $::um } {
      lappend far $name
    }
  }
  return $far
}

set reverted {}
set removed_cells {}
set limit {20 10}
for {set round 1} {$round <= 10} {incr round} {
  set unplaced_cells [lsort -unique [concat [legalize $limit] [far_cells $limit]]]
  if { ![llength $unplaced_cells] } break
  set new_cells {}
  foreach name $unplaced_cells {
    if { ![dict exists $places_before $name] } {
      lappend new_cells $name
      continue
    }
    lassign [dict get $places_before $name] master x y orient
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    lappend reverted $name
    dict unset movable $name
  }
  if { [llength $new_cells] == [llength $unplaced_cells] } {
    if { $limit eq {20 10} } {
      puts "route eco: [llength $new_cells] new cells without a site within 20 um"
      foreach name $new_cells {
        lassign [dict get $places $name] master x y
        puts [format "  %s %s at (%.2f, %.2f)" $name $master [expr {double($x) / $um}] [expr {double($y) / $um}]]
      }
      set limit {100 40}
    } else {
      puts "route eco: [llength $new_cells] new cells without a site within 100 um are removed: $new_cells"
      foreach name $new_cells {
        set inst [$block findInst $name]
        if { [[$inst getMaster] getName] eq [$diode_master getName] } {
          odb::dbInst_destroy $inst
        } else {
          remove_buffers $name
        }
        dict unset movable $name
        lappend removed_cells $name
      }
    }
  }
}
puts "route eco: [llength $reverted] resized cells without a site within 20 um are back on their old master"
foreach name $reverted {
  puts "  old master: $name"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { [llength $unplaced_cells] > 0 } {
  utl::error FLW 89 "[llength $unplaced_cells] cells still without a site: $unplaced_cells"
}
check_placement -verbose

report_slack "repaired, before routing"
puts "route eco: after repair, [sta::max_slew_violation_count] max slew and\
  [sta::max_capacitance_violation_count] max capacitance violations"

set changed {}
set moved_old {}
set moved_resized 0
set resized 0
set added 0
set new_shift 0
set resized_shift 0
set far 0
dict for {name place} [cell_places] {
  lassign $place master x y orient
  if { ![dict exists $places_before $name] } {
    dict set changed $name 1
    incr added
    lassign [dict get $places $name] - x0 y0
    set shift [expr {abs($x - $x0) + abs($y - $y0)}]
    set new_shift [expr {max($new_shift, $shift)}]
    if { $shift > 20 * $um } {
      incr far
    }
    continue
  }
  lassign [dict get $places_before $name] master0 x0 y0 orient0
  if { $master ne $master0 } {
    dict set changed $name 1
    incr resized
    if { $x != $x0 || $y != $y0 || $orient ne $orient0 } {
      incr moved_resized
      set shift [expr {abs($x - $x0) + abs($y - $y0)}]
      set resized_shift [expr {max($resized_shift, $shift)}]
      if { $shift > 20 * $um } {
        incr far
      }
    }
  } elseif { $x != $x0 || $y != $y0 || $orient ne $orient0 } {
    lappend moved_old $name
  }
}
puts [format "route eco: legalization moved %d of %d resized cells up to %.2f um, new cells up to %.2f um,\
  %d cells over 20 um, %d unchanged cells" $moved_resized $resized [expr {double($resized_shift) / $um}] \
  [expr {double($new_shift) / $um}] $far [llength $moved_old]]
if { [llength $moved_old] > 0 } {
  utl::error FLW 86 "legalization moved [llength $moved_old] cells that the repair kept,\
    first [lrange $moved_old 0 9]"
}

# resized cells that keep their wiring
# A cell resized in place keeps the wiring of its nets where each pin's old
# access via still lies wholly on the new master's pin, so that the router
# does not route those nets again from scratch.
proc via_on_pin { iterm access } {
  lassign $access x y kind via
  set inst [$iterm getInst]
  set orient [$inst getOrient]
  if { $orient ni {R0 MX} } {
    return 0
  }
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "li1" } {
      set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  if { ![info exists pad] } {
    return 0
  }
  lassign $pad pad_xlo pad_ylo pad_xhi pad_yhi
  lassign [$inst getLocation] ox oy
  set height [[$inst getMaster] getHeight]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "li1" } continue
      set xlo [expr {$ox + [$box xMin]}]
      set xhi [expr {$ox + [$box xMax]}]
      if { $orient eq "MX" } {
        set ylo [expr {$oy + $height - [$box yMax]}]
        set yhi [expr {$oy + $height - [$box yMin]}]
      } else {
        set ylo [expr {$oy + [$box yMin]}]
        set yhi [expr {$oy + [$box yMax]}]
      }
      if { $pad_xlo >= $xlo && $pad_xhi <= $xhi && $pad_ylo >= $ylo && $pad_yhi <= $yhi } {
        return 1
      }
    }
  }
  return 0
}
set kept_resized 0
foreach name [dict keys $changed] {
  if { ![dict exists $places_before $name] } continue
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign [dict get $places_before $name] - x0 y0 orient0
  if { $x != $x0 || $y != $y0 || [$inst getOrient] ne $orient0 } continue
  set keep 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } continue
    set access [pin_via $iterm]
    if { $access eq {} || ![via_on_pin $iterm $access] } {
      set keep 0
      break
    }
  }
  if { $keep } {
    dict unset changed $name
    incr kept_resized
  }
}
puts "route eco: $kept_resized of $resized resized cells keep their wiring"

# nets to route again
# A net of an added, resized or moved cell loses its wiring, because the
# router keeps the old wires of a net that it reads back. A net that lost a
# removed buffer's pins is released as well.
set release {}
foreach name [dict keys $changed] {
  if { [dict exists $wired_diodes $name] } continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set release [$net getName] 1
    }
  }
}
set by_cells [dict size $release]
dict for {name pins} [net_pins] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins } continue
  dict set release $name 1
}
foreach name [dict keys $release] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# The incremental global route destroys the wiring of every net that it
# routes again, and it takes up far more nets than the repair touched
# (1,388 against 294 with the hold buffers alone). Every other net's wiring
# is detached around it and attached again after.
set kept_wires {}
foreach net [$block getNets] {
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
set open_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } continue
  if { [$net getWire] eq "NULL" } {
    incr open_nets
  }
}
puts "route eco: $added cells added, $resized resized, [dict size $release] nets to route again\
  ([expr {[dict size $release] - $by_cells}] of them only for a removed cell), $open_nets nets without wiring"
if { $open_nets > [dict size $release] } {
  utl::error FLW 92 "$open_nets nets without wiring after the global route, [dict size $release] released"
}

# wiring the router cannot read back
# The router's reader joins a segment to the next across a turn when the
# next point carries an end extension, and then stops on the diagonal
# (DRT-1010). Extraction writes wires in that form, so the check below
# reads every wire as the router does, and a net it would misread loses its
# wiring.
proc misread_nets { } {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    if { [$net isSpecial] } continue
    set wire [$net getWire]
    if { $wire eq "NULL" } continue
    $decoder begin $wire
    set op [$decoder next]
    set turn 0
    set bad 0
    set bx 0; set by 0; set ex 0; set ey 0; set nx 0; set ny 0
    while { $op != 12 && !$bad } {
      set has_begin $turn
      if { $turn } {
        set bx $ex
        set by $ey
      }
      set has_end 0
      set turn 0
      set done 0
      while { !$done } {
        if { $op == 4 || $op == 5 } {
          lassign [$decoder getPoint] x y
          if { !$has_begin } {
            set bx $x; set by $y; set has_begin 1
          } else {
            set ex $x; set ey $y; set has_end 1
          }
        } elseif { ($op == 6 || $op == 7) && !$has_begin } {
          set bx $nx; set by $ny; set has_begin 1
        }
        set op [$decoder next]
        if { $op == 4 && $has_end } {
          lassign [$decoder getPoint] x y
          set turn [expr {($bx == $ex) != ($ex == $x)}]
        }
        if { $op <= 3 || $op == 6 || $op == 7 || $op == 12 || $turn } {
          if { $has_end } {
            set nx $ex; set ny $ey
          } else {
            set nx $bx; set ny $by
          }
          set done 1
        }
      }
      if { $has_end && $bx != $ex && $by != $ey } {
        set bad 1
      }
    }
    if { $bad } {
      lappend found $net
    }
  }
  return $found
}
set misread [misread_nets]
foreach net $misread {
  odb::dbWire_destroy [$net getWire]
}
puts "route eco: [llength $misread] nets the router would misread lose their wiring"

# The router can refuse the kept wiring of a few untouched nets, with a
# diagonal step (DRT-1010) or a pin it cannot reach (DRT-1231). Those nets
# lose their wiring too and the route starts again.
set route_arguments [list -droute_end_iter $::env(REPAIR_ROUTE_ITERATIONS) \
  -output_drc $flow_build/reports/route_eco_drc.rpt -verbose 1]
proc route_again { } {
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::route_arguments} message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set refused {}
    foreach line [split $log "\n"] {
      if { [regexp {DRT-(1010|1231)\].* on net (\S+)} $line -> code name] } {
        dict set refused $name 1
      }
    }
    if { ![dict size $refused] } {
      utl::error FLW 80 "detailed route stopped: $message"
    }
    foreach name [dict keys $refused] {
      set net [$::block findNet $name]
      if { $net eq "NULL" } {
        utl::error FLW 81 "the router refused net $name, which the database does not have"
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    puts "route eco: attempt $attempt stopped on $message, [dict size $refused] nets lose their wiring"
  }
  utl::error FLW 82 "detailed route still stops after ten attempts"
}
route_again
set antenna_after [check_antennas -report_file $flow_build/reports/route_eco_antennas_after.rpt]
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } continue
  if { [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
puts "route eco: [detailed_route_num_drvs] violations, $antenna_after antenna nets, $unrouted unrouted nets"
save_stage $::env(ROUTE_ECO_OUTPUT)
if { $unrouted > 0 } {
  utl::error FLW 87 "$unrouted nets have no wiring"
}

# results
foreach {corner rules} {slow max fast min} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $flow_build/reports/route_eco_output_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/reports/route_eco_output_$corner.spef
}
report_slack "routed, after repair"
report_checks -corner slow -path_delay min -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_checks -corner slow -path_delay max -group_path_count 5 -format end
puts "route eco: after routing, [sta::max_slew_violation_count] max slew and\
  [sta::max_capacitance_violation_count] max capacitance violations"
