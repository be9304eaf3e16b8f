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
# standard-cell area. Each row is sampled every 10 um and at both ends.
set row_step [expr { round($row_height * $dbu) }]
set core_ly [[$block getCoreArea] yMin]
set sample_x {}
set sample_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr { ([$box yMin] - $core_ly) / $row_step }]
  lappend row_spans($index) [list [$box xMin] [$box xMax] [$row getOrient]]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  for { set x [$box xMin] } { $x < [$box xMax] } { incr x [expr { 10 * $dbu }] } {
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
# A staggered grid of 125 um leaves at most 72 um to the nearest point, so
# legalization has 8 um before the specification's 80 um. Points on an SRAM
# or the keep-out are dropped.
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

# channels
# The grid misses the channels between SRAMs and the strips at their ends.
# The sample farthest from any group gets a new group at the centre of the
# uncovered samples around it, until every sample is within the limit.
set distance [lrepeat $samples 1e9]
proc cover { gx gy } {
  for { set i 0 } { $i < $::samples } { incr i } {
    set d [expr { hypot([lindex $::sample_x $i] - $gx, [lindex $::sample_y $i] - $gy) }]
    if { $d < [lindex $::distance $i] } {
      lset ::distance $i $d
    }
  }
}
foreach group $groups {
  cover {*}$group
}
while { 1 } {
  set worst [lindex [lsort -real -decreasing -indices $distance] 0]
  if { [lindex $distance $worst] <= $limit } {
    break
  }
  set wx [lindex $sample_x $worst]
  set wy [lindex $sample_y $worst]
  set sx 0.0
  set sy 0.0
  set count 0
  for { set i 0 } { $i < $samples } { incr i } {
    set x [lindex $sample_x $i]
    set y [lindex $sample_y $i]
    if { [lindex $distance $i] > $limit && hypot($x - $wx, $y - $wy) < $limit } {
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      incr count
    }
  }
  set cx [expr { $sx / $count }]
  set cy [expr { $sy / $count }]
  set best 1e9
  for { set i 0 } { $i < $samples } { incr i } {
    set d [expr { hypot([lindex $sample_x $i] - $cx, [lindex $sample_y $i] - $cy) }]
    if { $d < $best } {
      set best $d
      set nearest $i
    }
  }
  lappend groups [list [lindex $sample_x $nearest] [lindex $sample_y $nearest]]
  cover {*}[lindex $groups end]
}
set max_distance [tcl::mathfunc::max {*}$distance]
set groups [lsort -real -index 1 [lsort -real -index 0 $groups]]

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
  tie conb_1 flop sdfxtp_1 mux mux2_2 dly dlygate4sd3_1 buf buf_4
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

# groups
# Each group's cells fill lines of at most 16 um in the rows nearest its
# point, a site apart, so that legalization moves them little. They stay
# PLACED for detailed placement to legalize.
set line_width [expr { 16 * $dbu }]
set gap [expr { round($site_width * $dbu) }]
set scan_enable [$block findNet scan_en]
set cell_count 0
set spare_area 0
set group_count [llength $groups]
set report [open $flow_build/reports/spare_groups.txt w]
puts $report [format "%-10s %8s %8s %-8s %5s %7s %s" group x_um y_um region cells area_um2 flop_clocks]
for { set g 0 } { $g < $group_count } { incr g } {
  lassign [lindex $groups $g] gx gy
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
  set line_index 0
  # Lines go on the rows above and below first. A group in a single row,
  # such as the face rows of floorplan g, goes on along its own row.
  set line_offsets {0 1 -1 2 -2 3 -3 4 -4 5 -5 0 0 0 0 0 0}
  set line_shifts {0 0 0 0 0 0 0 0 0 0 0 16 -16 32 -32 48 -48}
  set base_index [expr { int(floor(($gy * $dbu - $core_ly) / $row_step)) }]
  set cursor {}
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

    # place on the next free stretch of the current line
    set width [$master getWidth]
    while { 1 } {
      if { $line_index >= [llength $line_offsets] } {
        utl::error FLW 42 "$prefix does not fit in the rows around ($gx, $gy)"
      }
      if { $cursor eq "" } {
        set line_x [expr { round(($gx + [lindex $line_shifts $line_index]) * $dbu) }]
        set span [row_span [expr { $base_index + [lindex $line_offsets $line_index] }] $line_x]
        if { $span eq "" } {
          incr line_index
          continue
        }
        lassign $span span_lx span_ux orient
        set start [expr { max($span_lx, min($line_x - $line_width / 2, $span_ux - $line_width)) }]
        set start [expr { $span_lx + (($start - $span_lx) / $gap) * $gap }]
        set cursor $start
        set line_end [expr { min($start + $line_width, $span_ux) }]
        set line_y [expr { $core_ly + ($base_index + [lindex $line_offsets $line_index]) * $row_step }]
      }
      if { $cursor + $width <= $line_end } {
        break
      }
      set cursor {}
      incr line_index
    }
    $inst setOrient $orient
    $inst setLocation $cursor $line_y
    $inst setPlacementStatus PLACED
    set cursor [expr { $cursor + $width + $gap }]

    # Flops stay free for the clock tree builder, which refuses dont_touch
    # sinks. Everything else is set dont_touch after its last connection.
    if { $cell ne "sdfxtp_1" } {
      $inst setDoNotTouch 1
    }
    incr cell_count
    set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] }]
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
  set group_area 0
  foreach { role cell } $contents {
    set master [$db findMaster sky130_fd_sc_hd__$cell]
    set group_area [expr { $group_area + [$master getWidth] * [$master getHeight] }]
  }
  puts $report [format "%-10s %8.1f %8.1f %-8s %5d %7.1f %s" $prefix $gx $gy $region \
    [expr { [llength $contents] / 2 }] [expr { $group_area / double($dbu) / $dbu }] [join $group_clocks ,]]
}
close $report

# summary
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![regexp {__(tap|fill|decap)} [$master getName]] } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
  }
}
set square [expr { double($dbu) * $dbu }]
puts [format "Spare groups: %d (%d on the grid, %d added), %d in ECO regions %s" \
  $group_count $grid_groups [expr { $group_count - $grid_groups }] \
  [expr { $group_count - [dict get $regions none] }] [dict remove $regions none]]
puts [format "Spare cells: %d, %.0f um2 of %.0f um2 of standard cells, share %.2f%%" \
  $cell_count [expr { $spare_area / $square }] [expr { $cell_area / $square }] [expr { 100.0 * $spare_area / $cell_area }]]
puts [format "Largest distance from a row sample to a group point: %.1f um" $max_distance]
dict for { cell count } $masters {
  puts [format "%6d %s" $count $cell]
}
puts "Spare flop clocks: $flop_clock_names"

save_stage 6a_spares.odb
