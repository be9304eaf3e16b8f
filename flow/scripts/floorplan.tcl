# Floorplan: outline, SRAM columns, keep-out and pins
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { round($value * $::dbu) }] }

# plan
set utilization 0.45
set aspect_ratio 1.5
set keepout_fraction 0.2
set macro_channel 60.0
set capture_band 470.0
set middle_end_gap 27.0
set site_width 0.46
set row_height 2.72
set core_margin_x [expr { 12 * $site_width }]
set core_margin_y [expr { 2 * $row_height }]
set cell_area $::env(CELL_AREA)

# The SRAM pins route best when a macro's top edge lies about 0.8 um above a
# multiple of 6.9 um (2.5 and 3.6 overflowed). Every y below snaps to that.
set macro_pitch_y 6.9
set macro_offset_y 0.8
proc snap_macro_y { y height { rounding round } } {
  set top [expr { $y + $height }]
  set steps [tcl::mathfunc::$rounding [expr { ($top - $::macro_offset_y) / $::macro_pitch_y }]]
  set steps [expr { int($steps) }]
  return [expr { $steps * $::macro_pitch_y + $::macro_offset_y - $height }]
}
proc snap_grid { value } { return [expr { round($value * 200.0) / 200.0 }] }

# macros
set macro_names {u_cap_obs u_cap_ref u_spec_res u_spec_ref u_spec_noise u_twiddle u_window}
set macro_area 0.0
foreach name $macro_names {
  set master [[find_macro $name] getMaster]
  set size($name) [list [expr { [$master getWidth] / double($dbu) }] \
    [expr { [$master getHeight] / double($dbu) }]]
  set macro_area [expr { $macro_area + [lindex $size($name) 0] * [lindex $size($name) 1] }]
}
proc width { name } { return [lindex $::size($name) 0] }
proc height { name } { return [lindex $::size($name) 1] }

# outline
# Utilization counts standard cells over the core less the SRAMs and the
# keep-out, so the die height is found by bisection.
proc free_area { die_height } {
  set die_width [expr { $::aspect_ratio * $die_height }]
  set core_width [expr { $die_width - 2 * $::core_margin_x }]
  set core_height [expr { $die_height - 2 * $::core_margin_y }]
  set keepout_side [expr { $::keepout_fraction * $die_height }]
  set keepout_core [expr { pow($keepout_side - $::core_margin_x, 2) }]
  return [expr { $core_width * $core_height - $::macro_area - $keepout_core }]
}
set low 500.0
set high 5000.0
for { set i 0 } { $i < 60 } { incr i } {
  set middle [expr { ($low + $high) / 2 }]
  if { [free_area $middle] * $utilization < $cell_area } {
    set low $middle
  } else {
    set high $middle
  }
}
set rows [expr { int(ceil(($high - 2 * $core_margin_y) / $row_height)) }]
set die_height [expr { $rows * $row_height + 2 * $core_margin_y }]
set sites [expr { int(ceil(($aspect_ratio * $die_height - 2 * $core_margin_x) / $site_width)) }]
set die_width [expr { $sites * $site_width + 2 * $core_margin_x }]
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr { $die_width - $core_margin_x }]
set core_uy [expr { $die_height - $core_margin_y }]
puts [format "Outline %.2f x %.2f um for %.0f um2 of cells at %.0f%%" \
  $die_width $die_height $cell_area [expr { 100 * $utilization }]]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/make_tracks.tcl

# keep-out
# The southeast square gets no cells and no routing below met4. Its edges
# are pushed out to the row and site grid so that no row ends inside it.
set keepout_side [expr { $keepout_fraction * $die_height }]
set keepout_lx [expr { $core_lx + floor(($die_width - $keepout_side - $core_lx) / $site_width) * $site_width }]
set keepout_uy [expr { $core_ly + ceil(($keepout_side - $core_ly) / $row_height) * $row_height }]
set keepout [list [um $keepout_lx] 0 [um $die_width] [um $keepout_uy]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {met1 met2 met3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# columns
# The east column stands 10 um inside the core's east edge, so that its
# east pins keep 15 um of routing to the die edge while the rows beside it
# are too narrow to keep. The others are 60 um apart to the west, and the
# west channel takes what is left.
set east_gap 10.0
set east_x [snap_grid [expr { $core_ux - $east_gap - [width u_twiddle] }]]
set middle_x [snap_grid [expr { $east_x - $macro_channel - [width u_spec_res] }]]
set west_x [snap_grid [expr { $middle_x - $macro_channel - [width u_cap_obs] }]]

# middle column, north to south, ends turned so dout1 faces the die edge
# The end macros keep at least 27 um to the die edges and the middle one is
# centred between them, so the two channels grow with the outline. A gap of
# 25.9 um under u_spec_noise stopped global routing with GRT-0229.
set place(u_spec_res) [list $middle_x [snap_macro_y [expr { $die_height - $middle_end_gap - [height u_spec_res] }] [height u_spec_res] floor] R0]
set place(u_spec_noise) [list $middle_x [snap_macro_y $middle_end_gap [height u_spec_noise] ceil] MX]
set y [expr { ([lindex $place(u_spec_noise) 1] + [height u_spec_noise] + [lindex $place(u_spec_res) 1] - [height u_spec_ref]) / 2 }]
set place(u_spec_ref) [list $middle_x [snap_macro_y $y [height u_spec_ref]] R0]

# west column, both read ports facing the band between them
set west_height [expr { [height u_cap_obs] + $capture_band + [height u_cap_ref] }]
set y [expr { ($die_height - $west_height) / 2 }]
set place(u_cap_obs) [list $west_x [snap_macro_y $y [height u_cap_obs]] R0]
set y [expr { [lindex $place(u_cap_obs) 1] + [height u_cap_obs] + $capture_band }]
set place(u_cap_ref) [list $west_x [snap_macro_y $y [height u_cap_ref]] MX]

# east column, level with the middle column's top, above the keep-out
set y [expr { [lindex $place(u_spec_res) 1] + [height u_spec_res] - [height u_twiddle] }]
set place(u_twiddle) [list $east_x [snap_macro_y $y [height u_twiddle]] R0]
set y [expr { [lindex $place(u_twiddle) 1] - $macro_channel - [height u_window] }]
set place(u_window) [list $east_x [snap_macro_y $y [height u_window]] R0]
if { [lindex $place(u_window) 1] < $keepout_uy + $macro_channel } {
  utl::error FLW 2 "u_window reaches into the channel above the keep-out"
}

foreach name $macro_names {
  lassign $place($name) x y orientation
  set inst [find_macro $name]
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts [format "%-13s %-40s %9.3f %9.3f %s" $name [$inst getName] $x $y $orientation]
}

# channels
# The placer fills the channels between SRAMs with logic, and global
# routing then overflows at their mouths. Soft blockages keep global
# placement out while repair buffers may still go there. The middle column
# spans all but about 270 um of the core height, so its two channels and
# its end gaps carry every route that crosses it, and they get no logic.
# The capture strips at the ends of the west column keep theirs.
set channel_limit [expr { 2 * $macro_channel }]
set soft_boxes {}
foreach first $macro_names {
  foreach second $macro_names {
    if { [string compare $first $second] >= 0 } {
      continue
    }
    set a [[find_macro $first] getBBox]
    set b [[find_macro $second] getBBox]
    set lx [expr { max([$a xMin], [$b xMin]) }]
    set ux [expr { min([$a xMax], [$b xMax]) }]
    set ly [expr { max([$a yMin], [$b yMin]) }]
    set uy [expr { min([$a yMax], [$b yMax]) }]
    if { $ux > $lx && $ly - $uy > 0 && $ly - $uy <= [um $channel_limit] } {
      lappend soft_boxes [list $lx $uy $ux $ly]
    } elseif { $uy > $ly && $lx - $ux > 0 && $lx - $ux <= [um $channel_limit] } {
      lappend soft_boxes [list $ux $ly $lx $uy]
    }
  }
}
set south [[find_macro u_spec_noise] getBBox]
set north [[find_macro u_spec_res] getBBox]
lappend soft_boxes [list [$south xMin] [um $core_ly] [$south xMax] [$south yMin]]
lappend soft_boxes [list [$north xMin] [$north yMax] [$north xMax] [um $core_uy]]
foreach box $soft_boxes {
  set channel [odb::dbBlockage_create $block {*}$box]
  $channel setSoft
}
set channels [llength $soft_boxes]
puts "Soft blockages over $channels channels"

# Rows stop 2 um short of each SRAM. Rows narrower than 14 um would get no
# tap, so they are dropped.
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14

foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= [um $keepout_uy] || [$box xMax] <= [um $keepout_lx] } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set count [expr { ([um $keepout_lx] - [lindex $origin 0]) / $spacing }]
  odb::dbRow_destroy $row
  if { $count * $spacing >= [um 14] } {
    odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $count $spacing
  }
}

# pins
# Observation samples enter beside u_cap_obs on the west edge, reference
# samples above u_cap_ref on the north edge, and everything else on the
# south edge between the middle column and the keep-out.
proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set observation_ports [port_names {obs_*}]
set reference_ports [port_names {ref_*}]
set south_ports [port_names {tdd_* s_axil_* done_irq core_clk reg_clk core_rst_n reg_rst_n test_mode scan_en scan_in* scan_out*}]
set assigned [llength [concat $observation_ports $reference_ports $south_ports]]
if { $assigned != [llength [$block getBTerms]] } {
  utl::error FLW 3 "$assigned of [llength [$block getBTerms]] ports have an edge"
}

lassign $place(u_cap_obs) x y
set_io_pin_constraint -pin_names $observation_ports \
  -region left:[expr { $y + 5 }]-[expr { $y + [height u_cap_obs] - 5 }]
lassign $place(u_cap_ref) x y
set_io_pin_constraint -pin_names $reference_ports \
  -region top:[expr { $x + 5 }]-[expr { $x + [width u_cap_ref] - 5 }]
set south_lx [expr { $middle_x + [width u_spec_noise] + 5 }]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_lx-[expr { $keepout_lx - 5 }]
place_pins -hor_layers met3 -ver_layers met2

report_design_area
save_stage 2_floorplan.odb
