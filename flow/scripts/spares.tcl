# Spare cell groups between global placement and scan stitching
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 6_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 2.72
set site_width 0.46

# rows
# The rows already stop at the SRAMs and the keep-out, so they are the
# standard-cell area. Each row is sampled every 5 um and at both ends, so
# a point between two samples lies at most 2.5 um farther from a group.
set row_step [expr { round($row_height * $dbu) }]
set core_ly [[$block getCoreArea] yMin]
set sample_x {}
set sample_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr { ([$box yMin] - $core_ly) / $row_step }]
  lappend row_spans($index) [list [$box xMin] [$box xMax] [$row getOrient]]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  for { set x [$box xMin] } { $x < [$box xMax] } { incr x [expr { 5 * $dbu }] } {
    lappend sample_x [expr { $x / double($dbu) }]
    lappend sample_y $y
  }
  lappend sample_x [expr { [$box xMax] / double($dbu) }]
  lappend sample_y $y
}
set samples [llength $sample_x]

proc row_span { index x } {
  if { ![info exists ::row_spans($index)] } {
    return {}
  }
  foreach span $::row_spans($index) {
    if { [lindex $span 0] <= $x && $x <= [lindex $span 1] } {
      return $span
    }
  }
  return {}
}

proc in_rows { x y } {
  set index [expr { int(floor(($y * $::dbu - $::core_ly) / $::row_step)) }]
  return [expr { [llength [row_span $index [expr { round($x * $::dbu) }]]] > 0 }]
}

# grid
# A staggered grid of 125 um leaves at most 72 um to the nearest point.
# Points on an SRAM or the keep-out are dropped.
set pitch 125.0
set grid_row [expr { $pitch * sqrt(3) / 2 }]
set limit 72.0
set core [$block getCoreArea]
set groups {}
set line 0
for { set y [expr { [$core yMin] / double($dbu) }] } { $y < [$core yMax] / double($dbu) } { set y [expr { $y + $grid_row }] } {
  set x [expr { [$core xMin] / double($dbu) + ($line % 2) * $pitch / 2 }]
  for {} { $x < [$core xMax] / double($dbu) } { set x [expr { $x + $pitch }] } {
    if { [in_rows $x $y] } {
      lappend groups [list $x $y]
    }
  }
  incr line
}
set grid_groups [llength $groups]

# obstacles
# Taps and the registers that global placement put in the face rows are
# already legal, and the spares keep clear of them. A sample point within
# 8 um of a face register takes no group, because its cells would go far
# along the row.
set gap [expr { round($site_width * $dbu) }]
set face_boxes {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    lappend face_boxes [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  set held [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach face $face_boxes {
    if { [$face xMin] <= $x && $x <= [$face xMax] && [$face yMin] <= $y && $y <= [$face yMax] } {
      set held 1
    }
  }
  if { $held } {
    set index [expr { ([$box yMin] - $core_ly) / $row_step }]
    lappend occupied($index) [list [$box xMin] [$box xMax]]
    if { ![string match *tap* [[$inst getMaster] getName]] } {
      lappend registers($index) [list [$box xMin] [$box xMax]]
    }
  }
}
set open_sample {}
for { set i 0 } { $i < $samples } { incr i } {
  set x [expr { round([lindex $sample_x $i] * $dbu) }]
  set index [expr { int(floor(([lindex $sample_y $i] * $dbu - $core_ly) / $row_step)) }]
  set open 1
  if { [info exists registers($index)] } {
    foreach interval $registers($index) {
      if { [lindex $interval 0] < $x + 8 * $dbu && [lindex $interval 1] > $x - 8 * $dbu } {
        set open 0
        break
      }
    }
  }
  lappend open_sample $open
}


# channels
# The grid misses the channels between SRAMs, the face rows and the strips
# at their ends. The uncovered sample nearest to a group is covered next,
# by the sample point within the limit of it that covers the most uncovered
# samples, and of those the one nearest to the farthest of them. Along a
# face row that steps the groups out by twice the limit, and across a
# channel one group serves the face rows on both sides.
proc cover { gx gy } {
  for { set i 0 } { $i < $::samples } { incr i } {
    set d [expr { hypot([lindex $::sample_x $i] - $gx, [lindex $::sample_y $i] - $gy) }]
    if { $d < [lindex $::distance $i] } {
      lset ::distance $i $d
    }
  }
}

proc cover_rows { limit } {
  while { 1 } {
    set next -1
    set next_distance 1e9
    for { set i 0 } { $i < $::samples } { incr i } {
      set d [lindex $::distance $i]
      if { $d > $limit && $d < $next_distance } {
        set next $i
        set next_distance $d
      }
    }
    if { $next < 0 } {
      return
    }
    set nx [lindex $::sample_x $next]
    set ny [lindex $::sample_y $next]
    set uncovered {}
    array unset candidates
    set candidates(0) {}
    set candidates(1) {}
    for { set i 0 } { $i < $::samples } { incr i } {
      set x [lindex $::sample_x $i]
      set y [lindex $::sample_y $i]
      set open [lindex $::open_sample $i]
      set d [expr { hypot($x - $nx, $y - $ny) }]
      if { $d <= $limit } {
        lappend candidates($open) $x $y
      }
      if { $d <= 2 * $limit && [lindex $::distance $i] > $limit } {
        lappend uncovered $x $y
      }
    }
    # Where face registers fill the rows on both sides, a register's point is taken.
    set open [expr { [llength $candidates(1)] > 0 }]
    set best_count -1
    foreach { cx cy } $candidates($open) {
      set count 0
      set farthest 0.0
      foreach { x y } $uncovered {
        set d [expr { hypot($x - $cx, $y - $cy) }]
        if { $d <= $limit } {
          incr count
          set farthest [expr { max($farthest, $d) }]
        }
      }
      if { $count > $best_count || ($count == $best_count && $farthest < $best_farthest) } {
        set best_count $count
        set best_farthest $farthest
        set best [list $cx $cy]
      }
    }
    lappend ::groups $best
    cover {*}$best
  }
}

set distance [lrepeat $samples 1e9]
foreach group $groups {
  cover {*}$group
}
cover_rows $limit
set groups [lsort -real -index 1 [lsort -real -index 0 $groups]]
set point_groups [llength $groups]

# scan flops and clocks
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    set box [$inst getBBox]
    lappend flops [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] [[$inst findITerm CLK] getNet] [$inst getName]]
  }
}
set core_clock [[$block findBTerm core_clk] getNet]
set register_clock [[$block findBTerm reg_clk] getNet]
set align_gate [$block findInst u_align_clock_gate/u_cell]
if { $align_gate eq "NULL" } {
  utl::error FLW 40 "no u_align_clock_gate/u_cell"
}
set align_clock [[$align_gate findITerm GCLK] getNet]

# ECO regions
# Stepping B builds its two changes from spares only, so the two groups
# nearest each anchor register get more gates and a second flop. At align's
# subtraction stage they add XOR gates and both flops take align's gated
# clock. At reduce and the register block one flop takes reg_clk and the
# other core_clk, because the sticky bit's domain is left to the ECO.
set anchors {
  align {u_align/*subtract_update_enable* u_align/*subtract_obs_i* u_align/*subtract_obs_q*}
  register {u_reduce/*clamp_strobe_lower* u_reduce/*clamp_strobe_upper* *reduce_status* u_registers/s_axil_rdata*}
}
foreach { region patterns } $anchors {
  foreach pattern $patterns {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach flop $flops {
      if { [string match $pattern [lindex $flop 3]] } {
        set sx [expr { $sx + [lindex $flop 0] }]
        set sy [expr { $sy + [lindex $flop 1] }]
        incr count
      }
    }
    if { $count == 0 } {
      utl::error FLW 41 "no scan flop matches $pattern"
    }
    set ranked {}
    for { set g 0 } { $g < [llength $groups] } { incr g } {
      lassign [lindex $groups $g] gx gy
      lappend ranked [list $g [expr { hypot($gx - $sx / $count, $gy - $sy / $count) }]]
    }
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 1] {
      set eco_region([lindex $entry 0]) $region
    }
  }
}

# contents
set base_cells {
  tie conb_1 flop sdfxtp_1 mux mux2_2 buf buf_4
  nand2a nand2_2 nand2b nand2_2 nor2a nor2_2 nor2b nor2_2
  inva inv_2 invb inv_2 nand3a nand3_1 nor3a nor3_1
}
set region_cells(align) {
  xor2a xor2_1 xor2b xor2_1 xnor2a xnor2_1 xnor2b xnor2_1
  nand3b nand3_1 nor3b nor3_1 flop2 sdfxtp_1
}
set region_cells(register) {
  nand2c nand2_2 nand2d nand2_2 nor2c nor2_2 nor2d nor2_2 invc inv_2 flop2 sdfxtp_1
}

# free sites
# A cell goes to the free site nearest to its group's point, within five
# rows and 160 um, with a site to spare on either side.
set window [expr { 160 * $dbu }]
proc nearest_free { index target width } {
  global occupied gap window
  set near {}
  if { [info exists occupied($index)] } {
    foreach interval $occupied($index) {
      if { [lindex $interval 1] > $target - $window && [lindex $interval 0] < $target + $window } {
        lappend near $interval
      }
    }
  }
  set best {}
  foreach span $::row_spans($index) {
    lassign $span span_lx span_ux
    set starts [list [expr { $target - $width / 2 }]]
    foreach interval $near {
      lassign $interval low high
      lappend starts [expr { $high + $gap }] [expr { $low - $gap - $width }]
    }
    foreach x $starts {
      set x [expr { max($span_lx, min($x, $span_ux - $width)) }]
      foreach x [list [expr { $span_lx + (($x - $span_lx) / $gap) * $gap }] \
          [expr { $span_lx + (($x - $span_lx + $gap - 1) / $gap) * $gap }]] {
        if { $x < $span_lx || $x + $width > $span_ux } continue
        set d [expr { abs($x + $width / 2.0 - $target) }]
        if { $d > $window || ($best ne "" && $d >= [lindex $best 1]) } continue
        set free 1
        foreach interval $near {
          if { $x < [lindex $interval 1] + $gap && $x + $width + $gap > [lindex $interval 0] } {
            set free 0
            break
          }
        }
        if { $free } {
          set best [list $x $d [lindex $span 2]]
        }
      }
    }
  }
  return $best
}

# groups
# Outside the face rows every cell but the tie is FIRM, so detailed
# placement legalizes the other cells around them. The tie stays PLACED so
# that legalization keeps its padding. In the face rows the spares stay
# PLACED as well, because FIRM spares there pushed capture flops out of
# reach of their dout pins. Legalization can still move them along a full
# face row.
set scan_enable [$block findNet scan_en]
set cell_count 0
set spare_area 0
set report [open $flow_build/reports/spare_groups.txt w]
puts $report [format "%-10s %8s %8s %8s %8s %-8s %5s %7s %s" group x_um y_um centre_x centre_y region cells area_um2 \
  flop_clocks]

proc place_group { g } {
  global block db dbu core_ly row_step face_boxes flops base_cells region_cells \
    eco_region align_clock register_clock core_clock scan_enable occupied cell_count spare_area masters \
    flop_clock_names regions report
  lassign [lindex $::groups $g] gx gy
  set prefix [format spare_g%03d $g]
  set contents $base_cells
  set region none
  if { [info exists eco_region($g)] } {
    set region $eco_region($g)
    lappend contents {*}$region_cells($region)
  }

  # The flop takes the clock of most flops within 60 um, or of the nearest one.
  set votes [dict create]
  set nearest_distance 1e9
  foreach flop $flops {
    lassign $flop fx fy net
    set d [expr { hypot($fx - $gx, $fy - $gy) }]
    if { $d < 60 } {
      dict incr votes $net
    }
    if { $d < $nearest_distance } {
      set nearest_distance $d
      set nearest_clock $net
    }
  }
  set clock $nearest_clock
  set most 0
  dict for { net count } $votes {
    if { $count > $most } {
      set most $count
      set clock $net
    }
  }
  set flop_clocks(flop) $clock
  set flop_clocks(flop2) $clock
  if { $region eq "align" } {
    set flop_clocks(flop) $align_clock
    set flop_clocks(flop2) $align_clock
  } elseif { $region eq "register" } {
    # The clock tree stage knows these groups by their pair of clocks, and
    # hangs the core_clk flops near the reduce status registers on the
    # status registers' leaf for change 2.
    set flop_clocks(flop) $register_clock
    set flop_clocks(flop2) $core_clock
  }

  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set base_index [expr { int(floor(($gy * $dbu - $core_ly) / $row_step)) }]
  set target [expr { round($gx * $dbu) }]
  set sum_x 0.0
  set sum_y 0.0
  set group_area 0
  foreach { role cell } $contents {
    set master [$db findMaster sky130_fd_sc_hd__$cell]
    set name ${prefix}_$role
    set inst [odb::dbInst_create $block $master $name]
    foreach pin {VPWR VPB} {
      [$inst findITerm $pin] connect [$block findNet VDD]
    }
    foreach pin {VGND VNB} {
      [$inst findITerm $pin] connect [$block findNet VSS]
    }
    if { $cell eq "conb_1" } {
      [$inst findITerm LO] connect $tie_net
    } elseif { $cell eq "sdfxtp_1" } {
      set q_net [odb::dbNet_create $block ${name}_q]
      [$inst findITerm Q] connect $q_net
      [$inst findITerm SCD] connect $q_net
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm CLK] connect $flop_clocks($role)
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $tie_net
        }
      }
    }

    # nearest free site
    # Repair may size a spare flop up to sdfxtp_4 where it stands, FIRM or
    # not, so the flop keeps room for that.
    set width [$master getWidth]
    set room $width
    if { $cell eq "sdfxtp_1" } {
      set room [[$db findMaster sky130_fd_sc_hd__sdfxtp_4] getWidth]
    }
    set best {}
    foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
      set index [expr { $base_index + $offset }]
      set rise [expr { abs($core_ly + ($index + 0.5) * $row_step - $gy * $dbu) }]
      if { ![info exists ::row_spans($index)] || ($best ne "" && $rise >= [lindex $best 3]) } continue
      set site [nearest_free $index $target $room]
      if { $site eq "" } continue
      lassign $site x along orient
      set d [expr { hypot($along, $rise) }]
      if { $best eq "" || $d < [lindex $best 3] } {
        set best [list $index $x $orient $d]
      }
    }
    if { $best eq "" } {
      utl::error FLW 42 "$prefix does not fit in the rows around ($gx, $gy)"
    }
    lassign $best index x orient
    set y [expr { $core_ly + $index * $row_step }]
    $inst setOrient $orient
    $inst setLocation $x $y
    set status FIRM
    set centre_x [expr { $x + $width / 2 }]
    set centre_y [expr { $y + $row_step / 2 }]
    foreach face $face_boxes {
      if { [$face xMin] <= $centre_x && $centre_x <= [$face xMax] && [$face yMin] <= $centre_y && $centre_y <= [$face yMax] } {
        set status PLACED
      }
    }
    if { $cell eq "conb_1" } {
      set status PLACED
    }
    $inst setPlacementStatus $status
    lappend occupied($index) [list $x [expr { $x + $room }]]
    set sum_x [expr { $sum_x + $x + $width / 2.0 }]
    set sum_y [expr { $sum_y + $y + $row_step / 2.0 }]

    # Flops stay free for the clock tree builder, which refuses dont_touch
    # sinks. Everything else is set dont_touch after its last connection.
    if { $cell ne "sdfxtp_1" } {
      $inst setDoNotTouch 1
    }
    incr cell_count
    set area [expr { [$master getWidth] * [$master getHeight] }]
    set group_area [expr { $group_area + $area }]
    set spare_area [expr { $spare_area + $area }]
    dict incr masters $cell
  }

  set group_clocks [list [$flop_clocks(flop) getName]]
  if { $region ne "none" } {
    lappend group_clocks [$flop_clocks(flop2) getName]
  }
  foreach name $group_clocks {
    dict incr flop_clock_names $name
  }
  dict incr regions $region
  set count [expr { [llength $contents] / 2 }]
  set centre [list [expr { $sum_x / $count / $dbu }] [expr { $sum_y / $count / $dbu }]]
  puts $report [format "%-10s %8.1f %8.1f %8.1f %8.1f %-8s %5d %7.1f %s" $prefix $gx $gy {*}$centre $region \
    $count [expr { $group_area / double($dbu) / $dbu }] [join $group_clocks ,]]
  return $centre
}

# The distance is measured again from the centre of each group's cells. A
# group that had to go along the face rows can leave a gap, and a gap of
# more than 4 um over the limit gets a group of its own, in at most three
# more rounds. With the 2.5 um between samples that leaves 1.5 um below
# the specification's 80 um.
set placed 0
set rounds 0
while { $placed < [llength $groups] && $rounds < 4 } {
  for {} { $placed < [llength $groups] } { incr placed } {
    set centres($placed) [place_group $placed]
  }
  set distance [lrepeat $samples 1e9]
  for { set g 0 } { $g < $placed } { incr g } {
    cover {*}$centres($g)
  }
  incr rounds
  if { $rounds < 4 } {
    cover_rows [expr { $limit + 4 }]
  }
}
close $report
set group_count [llength $groups]
set max_distance [tcl::mathfunc::max {*}$distance]

# summary
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![regexp {__(tap|fill|decap)} [$master getName]] } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
  }
}
set square [expr { double($dbu) * $dbu }]
puts [format "Spare groups: %d (%d on the grid, %d for the channels and faces, %d after placement), %d in ECO regions %s" \
  $group_count $grid_groups [expr { $point_groups - $grid_groups }] [expr { $group_count - $point_groups }] \
  [expr { $group_count - [dict get $regions none] }] [dict remove $regions none]]
puts [format "Spare cells: %d, %.0f um2 of %.0f um2 of standard cells, share %.2f%%" \
  $cell_count [expr { $spare_area / $square }] [expr { $cell_area / $square }] [expr { 100.0 * $spare_area / $cell_area }]]
puts [format "Largest distance from a row sample to the centre of a group: %.1f um" $max_distance]
dict for { cell count } $masters {
  puts [format "%6d %s" $count $cell]
}
puts "Spare flop clocks: $flop_clock_names"

save_stage 6a_spares.odb
