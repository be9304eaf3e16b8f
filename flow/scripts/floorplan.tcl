# Floorplan: outline, SRAM comb, keep-out and pins
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { round($value * $::dbu) }] }

# plan
set candidate $::env(FLOORPLAN_CANDIDATE)
if { $candidate ni {a b c d e f g} } {
  utl::error FLW 4 "FLOORPLAN_CANDIDATE is $candidate, not a, b, c, d, e, f or g"
}
set utilization 0.45
set aspect_ratio 1.5
set keepout_fraction 0.2
set site_width 0.46
set row_height 2.72
set core_margin_x [expr { 12 * $site_width }]
set core_margin_y [expr { 2 * $row_height }]
set cell_area $::env(CELL_AREA)

# The SRAM pins route best when an upright macro's top edge lies about
# 0.8 um above a multiple of 6.9 um (2.5 and 3.6 overflowed). A macro
# hanging from the north edge is moved down to it, others up.
set macro_pitch_y 6.9
set macro_offset_y 0.8
proc snap_macro_y { y height { rounding ceil } } {
  set steps [expr { ($y + $height - $::macro_offset_y) / $::macro_pitch_y }]
  set steps [expr { $rounding eq "ceil" ? ceil($steps) : floor($steps + 1e-6) }]
  return [expr { $steps * $::macro_pitch_y + $::macro_offset_y - $height }]
}
proc snap_site { x { rounding ceil } } {
  set steps [expr { $x / $::site_width }]
  set steps [expr { $rounding eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6) }]
  return [expr { $steps * $::site_width }]
}

# macros
set macro_names {u_cap_obs u_cap_ref u_spec_res u_spec_ref u_spec_noise u_twiddle u_window}
set macro_area 0.0
foreach name $macro_names {
  set master [[find_macro $name] getMaster]
  set size($name) [list [expr { [$master getWidth] / double($dbu) }] \
    [expr { [$master getHeight] / double($dbu) }]]
  set macro_area [expr { $macro_area + [lindex $size($name) 0] * [lindex $size($name) 1] }]
}
# Length and depth of each macro's main faces, whatever the orientation
proc length { name } { return [lindex $::size($name) 0] }
proc depth { name } { return [lindex $::size($name) 1] }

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

# channel widths
# A channel is as wide as the pins that run along it need on the two layers
# that run its way, at their pitches less the global router's adjustments,
# plus a strip for the flops that capture a read port. Port-0 pins of a
# macro that faces the die edge are counted in full, and those of the
# south tier split between the gaps at either end of the macro.
set horizontal_tracks [expr { 0.8 / 0.34 + 0.95 / 0.68 }]
set vertical_tracks [expr { 0.8 / 0.46 + 0.95 / 0.92 }]
set flop_strip 10.0
proc across { pins tracks } { return [expr { $pins / $tracks }] }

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

# Pins per face of each macro, counted from its LEF in the upright
# orientation: north holds the read port (dout1, clk1, two addr1 bits),
# south the write port (din0, dout0, wmask0, addr bits), west the other
# port-0 controls and east the other addr1 bits.
proc pin_face { master mterm } {
  set box [$mterm getBBox]
  set distances [dict create west [$box xMin] east [expr { [$master getWidth] - [$box xMax] }] \
    south [$box yMin] north [expr { [$master getHeight] - [$box yMax] }]]
  set face west
  dict for { side distance } $distances {
    if { $distance < [dict get $distances $face] } {
      set face $side
    }
  }
  return $face
}
proc signal_mterms { name } {
  set master [[find_macro $name] getMaster]
  set mterms {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      lappend mterms $mterm
    }
  }
  return [list $master $mterms]
}
proc face_pins { name } {
  lassign [signal_mterms $name] master mterms
  set counts [dict create north 0 south 0 west 0 east 0]
  foreach mterm $mterms {
    dict incr counts [pin_face $master $mterm]
  }
  return $counts
}

# Pin positions along one face, from the macro's west end
proc face_span { name face } {
  lassign [signal_mterms $name] master mterms
  set positions {}
  foreach mterm $mterms {
    if { [pin_face $master $mterm] eq $face } {
      set box [$mterm getBBox]
      lappend positions [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }]
    }
  }
  return $positions
}
proc pins_within { positions low high } {
  set count 0
  foreach position $positions {
    if { $position >= $low && $position <= $high } {
      incr count
    }
  }
  return $count
}
set large [face_pins u_cap_obs]
set small [face_pins u_window]
puts "Pins per face, 2 KB: $large; 1 KB: $small"
set read_large [dict get $large north]
set write_large [dict get $large south]
set read_small [dict get $small north]
set write_small [dict get $small south]

# South pins stand two tracks apart on met2 and met4.
set south_pin_slot [expr { [llength $south_ports] / (1 / (2 * 0.46) + 1 / (2 * 0.92)) + 10.0 }]

# Candidates a to c are a comb, d to f are rings.
if { $candidate in {a b c} } {
  # north tier: four macros on end, hanging from the north edge
  set west_channel [across $write_large $vertical_tracks]
  set read_channel [expr { [across [expr { 2 * $read_large }] $vertical_tracks] + $flop_strip }]
  set write_channel [expr { [across [expr { 2 * $write_large }] $vertical_tracks] + $flop_strip }]
  set east_channel [across $write_large $vertical_tracks]
  set reference_channel [expr { [across [expr { [llength $reference_ports] + [dict get $large east] }] \
    $horizontal_tracks] + 2 * $row_height }]

  # south tier: capture buffer and one table upright, the other table on end
  set south_channel [across [expr { max($write_large, $write_small) }] $horizontal_tracks]
  set observation_channel [across [expr { [dict get $large west] + [llength $observation_ports] \
    + $write_large / 2 }] $vertical_tracks]
  set first_gap [across [expr { [dict get $large east] + [dict get $small west] + $write_large / 2 \
    + $write_small / 2 }] $vertical_tracks]
  set second_gap [expr { [across [expr { [dict get $small east] + $read_small + $write_small / 2 }] \
    $vertical_tracks] + $flop_strip }]

  # fit
  set tooth [length u_cap_ref]
  set north_need [expr { $west_channel + 4 * [depth u_cap_ref] + 2 * $read_channel + $write_channel + $east_channel }]
  set north_spare [expr { $core_ux - $core_lx - $north_need }]
  set south_need [expr { $observation_channel + [length u_cap_obs] + $first_gap + [length u_window] \
    + $second_gap + [depth u_twiddle] + $south_pin_slot }]
  set south_spare [expr { $keepout_lx - $core_lx - $south_need }]
  puts [format "Fit: north tier %.1f of %.1f um, south tier %.1f of %.1f um" \
    $north_need [expr { $core_ux - $core_lx }] $south_need [expr { $keepout_lx - $core_lx }]]
  foreach { tier spare } [list north $north_spare south $south_spare] {
    if { $spare < 0 } {
      utl::error FLW 5 [format "the %s tier is %.1f um too wide for CELL_AREA %s" $tier [expr { -$spare }] $cell_area]
    }
  }

  # Candidate c gives all of the north tier's spare width to the channel
  # beside CAP_REF, where align reads it. The others share it out. Each
  # macro's origin is rounded up to the site grid, so a site for each is
  # kept back.
  set north_spare [expr { max(0.0, $north_spare - 4 * $site_width) }]
  if { $candidate eq "c" } {
    set channels [list [expr { $read_channel + $north_spare }] $write_channel $read_channel]
  } else {
    set share [expr { $north_spare / 3 }]
    set channels [list [expr { $read_channel + $share }] [expr { $write_channel + $share }] \
      [expr { $read_channel + $share }]]
  }

  # placement
  # Every 2 KB macro on end keeps its 10-pin port-0 control face at the bottom
  # and its 6 addr1 pins at the north edge. MXR90 turns the read face east
  # and R90 west, so the read faces pair up across the first and third
  # channels and the write faces across the second.
  set north_tier {u_cap_ref MXR90 u_spec_noise R90 u_spec_ref MXR90 u_spec_res R90}
  if { $candidate eq "b" } {
    set south_tier {u_cap_obs R0 u_twiddle R0 u_window R90}
  } else {
    set south_tier {u_cap_obs R0 u_window R0 u_twiddle R90}
  }

  set x [expr { $core_lx + $west_channel }]
  set gaps [concat $channels 0]
  foreach { name orientation } $north_tier gap $gaps {
    set y [expr { $core_uy - $tooth }]
    if { $name eq "u_cap_ref" } {
      set y [expr { floor(($y - $reference_channel) / 0.005 + 1e-6) * 0.005 }]
    }
    set x [snap_site $x]
    set place($name) [list $x $y $orientation]
    set x [expr { $x + [depth $name] + $gap }]
  }

  set x [expr { $core_lx + $observation_channel }]
  foreach { name orientation } $south_tier gap [list $first_gap $second_gap 0] {
    if { $orientation eq "R0" } {
      set y [snap_macro_y [expr { $core_ly + $south_channel }] [depth $name]]
      set width [length $name]
    } else {
      set y $core_ly
      set width [depth $name]
    }
    set x [snap_site $x]
    set place($name) [list $x $y $orientation]
    set x [expr { $x + $width + $gap }]
  }
  set pin_slot_lx $x
  set pin_slot_ux $keepout_lx
} elseif { $candidate eq "d" } {
  # Ring: CAP_REF, TWIDDLE and SPEC_REF hang from the north edge with their
  # read faces down (MX), CAP_OBS and SPEC_NOISE stand on the south edge with
  # theirs up (R0), and the register block and south pins sit between these
  # two. WINDOW stands on the west edge between the capture buffers, and
  # SPEC_RES juts out from the east edge between SPEC_NOISE and SPEC_REF.
  set write_channel [across [expr { max($write_large, $write_small) }] $horizontal_tracks]

  # CAP_REF and SPEC_REF fill the north corners, so their whole write faces,
  # and the reference pins above CAP_REF, come down the gaps beside TWIDDLE.
  # Along the south row each write face goes half each way.
  set reference_channel [across [expr { $write_large + [llength $reference_ports] }] $horizontal_tracks]
  set first_gap [across [expr { $write_large + [llength $reference_ports] + $write_small / 2 \
    + [dict get $large east] + [dict get $small west] }] $vertical_tracks]
  set second_gap [across [expr { $write_small / 2 + $write_large + [dict get $small east] \
    + [dict get $large west] }] $vertical_tracks]
  set observation_channel [across [expr { [dict get $large west] + [llength $observation_ports] \
    + $write_large / 2 }] $vertical_tracks]
  set east_gap [across [expr { [dict get $large east] + $write_large / 2 }] $vertical_tracks]
  set west_gap [across [expr { [dict get $large west] + $write_large / 2 }] $vertical_tracks]

  # Faces that look at each other share a channel, with a strip for the read
  # flops.
  proc shared { pins } { return [expr { [across $pins $::horizontal_tracks] + $::flop_strip }] }
  set window_north [shared [expr { $read_small + $read_large }]]
  set window_south [shared [expr { $write_small + $read_large }]]
  set stack_north [shared [expr { 2 * $read_large }]]

  # fit
  # SPEC_RES covers only the east part of SPEC_NOISE. Below it the channel
  # takes the pins of the two faces that lie within the overlap, with the
  # flop strip, and never less than both whole faces.
  set north_need [expr { 2 * [length u_cap_ref] + [length u_twiddle] + $first_gap + $second_gap }]
  set south_need [expr { $observation_channel + 2 * [length u_cap_obs] + 2 * $east_gap + $west_gap \
    + $south_pin_slot }]
  set overlap_pins [expr { $write_large + $read_large }]
  set overlap [expr { $keepout_lx - $east_gap - ($core_ux - [length u_spec_res]) }]
  if { $overlap < [length u_spec_res] } {
    set spec_res_face [face_span u_spec_res south]
    set spec_noise_face [face_span u_spec_noise north]
    set overlap_pins [expr { [pins_within $spec_res_face 0 $overlap] \
      + [pins_within $spec_noise_face [expr { [length u_spec_noise] - $overlap }] [length u_spec_noise]] }]
  }
  set stack_south [expr { max([shared $overlap_pins], [across [expr { $write_large + $read_large }] \
    $horizontal_tracks]) }]
  set between [expr { $core_uy - $core_ly - 2 * ($write_channel + [depth u_cap_obs]) }]
  set west_need [expr { $window_south + [depth u_window] + $window_north }]
  set east_need [expr { $stack_south + [depth u_spec_res] + $stack_north }]
  puts [format "SPEC_RES covers %.1f um of SPEC_NOISE, %d pins of the two faces within" $overlap $overlap_pins]
  puts [format "Fit: north row %.1f of %.1f um, south row %.1f of %.1f um, west %.1f and east %.1f of %.1f um" \
    $north_need [expr { $core_ux - $core_lx }] $south_need [expr { $keepout_lx - $core_lx }] \
    $west_need $east_need $between]
  foreach { part spare } [list "north row" [expr { $core_ux - $core_lx - $north_need }] \
    "south row" [expr { $keepout_lx - $core_lx - $south_need }] \
    "west column" [expr { $between - $west_need }] "east column" [expr { $between - $east_need }]] {
    if { $spare < 0 } {
      utl::error FLW 5 [format "the %s is %.1f um too short for CELL_AREA %s" $part [expr { -$spare }] $cell_area]
    }
  }

  # placement
  # CAP_REF and SPEC_REF are flush with the west and east core edges and
  # TWIDDLE follows CAP_REF across the first gap, so the spare width goes to
  # the second gap, which opens onto the block. In the south row the spare
  # goes to the register slot.
  set top [expr { $core_uy - $write_channel }]
  set y [expr { $core_uy - max($write_channel, $reference_channel) - [depth u_cap_ref] }]
  set place(u_cap_ref) [list $core_lx [snap_macro_y $y [depth u_cap_ref] floor] MX]
  set x [snap_site [expr { $core_lx + [length u_cap_ref] + $first_gap }]]
  set y [snap_macro_y [expr { $top - [depth u_twiddle] }] [depth u_twiddle] floor]
  set place(u_twiddle) [list $x $y MX]
  set x [snap_site [expr { $core_ux - [length u_spec_ref] }] floor]
  set y [snap_macro_y [expr { $top - [depth u_spec_ref] }] [depth u_spec_ref] floor]
  set place(u_spec_ref) [list $x $y MX]
  if { $x - [lindex $place(u_twiddle) 0] - [length u_twiddle] < $second_gap } {
    utl::error FLW 7 "site rounding leaves the gap west of SPEC_REF short"
  }

  set x [snap_site [expr { $core_lx + $observation_channel }]]
  set y [snap_macro_y [expr { $core_ly + $write_channel }] [depth u_cap_obs]]
  set place(u_cap_obs) [list $x $y R0]
  set pin_slot_lx [expr { $x + [length u_cap_obs] + $east_gap }]
  set x [snap_site [expr { $keepout_lx - $east_gap - [length u_spec_noise] }] floor]
  set place(u_spec_noise) [list $x $y R0]
  set pin_slot_ux [expr { $x - $west_gap }]

  set south_top [expr { $y + [depth u_cap_obs] }]
  set y [snap_macro_y [expr { $south_top + $window_south }] [depth u_window]]
  set place(u_window) [list $core_lx $y R0]
  if { $y + [depth u_window] + $window_north > [lindex $place(u_cap_ref) 1] + 1e-6 } {
    utl::error FLW 5 "the 6.9 um grid leaves no room for WINDOW between CAP_OBS and CAP_REF"
  }

  # SPEC_RES sits midway between SPEC_NOISE and SPEC_REF.
  set x [snap_site [expr { $core_ux - [length u_spec_res] }] floor]
  set low [expr { $south_top + $stack_south }]
  set high [expr { [lindex $place(u_spec_ref) 1] - $stack_north }]
  set middle [expr { ($low + $high - [depth u_spec_res]) / 2 }]
  set y [snap_macro_y $middle [depth u_spec_res]]
  if { $y + [depth u_spec_res] > $high + 1e-6 } {
    set y [snap_macro_y $middle [depth u_spec_res] floor]
  }
  if { $y < $low - 1e-6 } {
    utl::error FLW 5 "the 6.9 um grid leaves no room for SPEC_RES on the east edge"
  }
  set place(u_spec_res) [list $x $y R0]
} else {
  # Ring with routing channels (e, f and g): the arrangement of d, but wherever a macro
  # face looks at the die edge it gets a channel to the core edge, and that
  # channel runs to an end of the macro and on to the logic through a
  # channel of its own. Channels carry pins only. A hard blockage covers
  # each, except for the rows along each long face that hold its capture
  # flops. The rows stay under the blockages, because the spare groups
  # need four rows around their points and are legalized out.
  set halo 2.0

  # Candidate g is f with every gap a routing channel. In f the channels
  # were exactly as wide as their pins and the router spilled the rest
  # over the macros, so g sizes each for 1/CHANNEL_MARGIN of its tracks and
  # at least two gcells, which keeps a whole gcell in it wherever it falls
  # on the grid. Each long face keeps rows, under a soft blockage, for the
  # flops that capture its dout pins: the pins drive at most 27.6 fF, about
  # 100 um of wire, and with the rows gone (first g probe) read paths
  # missed by 4.4 ns at global route. Global placement puts the flops there.
  if { $candidate eq "g" } {
    set channel_margin $::env(CHANNEL_MARGIN)
    set gcell 6.9
    proc across { pins tracks } {
      return [expr { max(2 * $::gcell, $::channel_margin * $pins / $tracks) }]
    }
  }
  set controls_large [dict get $large west]
  set addresses_large [dict get $large east]
  set controls_small [dict get $small west]
  set addresses_small [dict get $small east]

  # A face keeps rows for the registers at its pins: the read face for the
  # dout1 capture flops, the write face for the dout0 capture flops and the
  # port-0 input registers. They fill half of the rows, which leaves room
  # for buffers and for the spare cells legalized out of the channels. That
  # gives a 2 KB macro one row at the read face and three at the write
  # face, and a 1 KB macro two and four.
  set flop_width [expr { [[[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_1] getWidth] / double($dbu) }]
  proc strip_rows { name port } {
    set patterns [expr { $port == 1 ? {dout1*} : {din0* dout0* wmask0* addr0* csb0 web0} }]
    # In g the face rows hold only the dout capture flops.
    if { $::candidate eq "g" } {
      set patterns [expr { $port == 1 ? {dout1*} : {dout0*} }]
    }
    set flops 0
    foreach mterm [[[find_macro $name] getMaster] getMTerms] {
      foreach pattern $patterns {
        if { [string match $pattern [$mterm getName]] } {
          incr flops
        }
      }
    }
    if { $::candidate eq "g" } {
      # A face row is the only row within 80 um of most of its points, so
      # the spare groups, tree leaves and repair buffers there share it
      # with the flops, which fill it to 35%. With 70% at the inner faces
      # (design review DR-12) the rows overfilled and legalization pushed
      # flops and spares out.
      set fill 0.35
      set row [expr { $fill * ([length $name] - 2 * $::halo) }]
      return [expr { int(ceil($flops * $::flop_width / $row)) }]
    }
    set row [expr { 0.5 * ([length $name] - 2 * $::halo) }]
    return [expr { int(ceil($flops * $::flop_width / $row)) }]
  }

  # Outer edge of the strip in front of a face at y that looks up or down.
  # The strip starts at the first row boundary beyond the halo.
  proc strip_edge { y rows direction } {
    if { $direction eq "up" } {
      set first [expr { ceil(($y + $::halo - $::core_ly) / $::row_height - 1e-6) }]
      return [expr { $::core_ly + ($first + $rows) * $::row_height }]
    }
    set first [expr { floor(($y - $::halo - $::core_ly) / $::row_height + 1e-6) }]
    return [expr { $::core_ly + ($first - $rows) * $::row_height }]
  }

  # samples
  # In f the samples enter on their own edges. The reference pins stand at
  # the east end of CAP_REF and run east in the channel above it to the
  # first gap. The observation pins stand at both ends of CAP_OBS and run
  # along the west edge, the valid and in-phase bits north to the channel
  # under WINDOW and the quadrature bits south to the channel under CAP_OBS.
  # Neither channel alone has room for all 29 once CAP_REF has moved down.
  # In e every sample pin is in the register slot.
  if { $candidate in {f g} } {
    set observation_north [port_names {obs_valid obs_i*}]
    set observation_south [port_names {obs_q*}]
    set reference_pins [llength $reference_ports]
  } else {
    set observation_north {}
    set observation_south {}
    set reference_pins 0
  }

  # north row
  # CAP_REF (R180) sends its write face east down the first gap and
  # SPEC_REF (MX) west down the second, and TWIDDLE (MX) splits its own
  # between them. CAP_REF turns its port-0 controls toward the gap.
  set twiddle_face [face_span u_twiddle south]
  set twiddle_west [expr { ([llength $twiddle_face] + 1) / 2 }]
  set twiddle_east [expr { [llength $twiddle_face] - $twiddle_west }]
  set lane(u_cap_ref) [across [expr { $write_large + $reference_pins }] $horizontal_tracks]
  set lane(u_twiddle) [across [expr { max($twiddle_west, $twiddle_east) }] $horizontal_tracks]
  set lane(u_spec_ref) [across $write_large $horizontal_tracks]
  set first_gap [across [expr { $write_large + $controls_large + $twiddle_west + $controls_small \
    + $reference_pins }] $vertical_tracks]
  set twiddle_gap_lane [across [expr { $twiddle_east + $addresses_small }] $vertical_tracks]
  set spec_ref_gap_lane [across [expr { $write_large + $controls_large }] $vertical_tracks]

  # south row
  # CAP_OBS (MY) and SPEC_NOISE (R0) send their write faces into the
  # register slot between them, SPEC_NOISE with the addr1 pins that come
  # down the gap at the keep-out. CAP_OBS turns its controls to the slot.
  set lane(u_cap_obs) [across [expr { $write_large + [llength $observation_south] }] $horizontal_tracks]
  set lane(u_spec_noise) [across [expr { $write_large + $addresses_large }] $horizontal_tracks]
  set keepout_gap [across $addresses_large $vertical_tracks]
  set slot_ports $south_ports
  if { $candidate eq "e" } {
    set slot_ports [concat $observation_ports $reference_ports $south_ports]
  }
  set slot_need [expr { [llength $slot_ports] / (1 / (2 * 0.46) + 1 / (2 * 0.92)) + 10.0 }]

  # west edge
  # WINDOW (MY) turns its controls to the block too. What is left at the
  # west edge are the addr1 pins of the three side faces and the two addr1
  # pins that the turn brings to the west end of each corner macro's write
  # face. They run in a channel along the edge to the channels between the
  # column's faces, those of CAP_OBS to the one above it and the others to
  # the one below CAP_REF.
  proc face_names { name face } {
    lassign [signal_mterms $name] master mterms
    set names {}
    foreach mterm $mterms {
      if { [pin_face $master $mterm] eq $face } {
        lappend names [$mterm getName]
      }
    }
    return $names
  }
  set corner_addresses [llength [lsearch -all [face_names u_cap_obs south] addr1*]]
  set west_channel [across [expr { 2 * ($addresses_large + $corner_addresses) + $addresses_small }] \
    $vertical_tracks]

  # Beside CAP_OBS the edge channel carries its own addr1 pins and every
  # observation pin.
  set observation_channel [across [expr { $addresses_large + $corner_addresses + [llength $observation_north] \
    + [llength $observation_south] }] $vertical_tracks]

  # columns
  # SPEC_RES (R0) and SPEC_REF send their addr1 pins down the core margin
  # into the channel between their read faces.
  set obs_window_lane [across [expr { $read_large + $write_small + $addresses_large + $corner_addresses \
    + [llength $observation_north] }] $horizontal_tracks]
  set window_ref_lane [across [expr { $read_small + $read_large + $addresses_small + $addresses_large \
    + $corner_addresses }] $horizontal_tracks]
  set res_ref_lane [across [expr { 2 * $read_large + 2 * $addresses_large }] $horizontal_tracks]

  # faces of g
  # In g each macro of the north and south rows turns its read face, which
  # has half the write face's pins, to the die edge, and its write face to
  # the block or the column channel. Only the read face's nets then go
  # round the macro's end. The lanes are counted again from the faces that
  # the turns give.
  if { $candidate eq "g" } {
    array set turn {u_cap_ref MY u_twiddle R0 u_spec_ref R0 u_cap_obs R180 u_spec_noise MX
      u_window MY u_spec_res R0}
    proc toward { name side } {
      set mirror [dict create R0 {} MY {west east east west} MX {north south south north} \
        R180 {west east east west north south south north}]
      set map [dict get $mirror $::turn($name)]
      if { [dict exists $map $side] } {
        set side [dict get $map $side]
      }
      set counts [expr { $name in {u_twiddle u_window} ? $::small : $::large }]
      return [dict get $counts $side]
    }
    set twiddle_face [face_span u_twiddle north]
    set twiddle_west [expr { ([llength $twiddle_face] + 1) / 2 }]
    set twiddle_east [expr { [llength $twiddle_face] - $twiddle_west }]
    # The reference pins stand over the first gap, beside CAP_REF, and go
    # straight down it, so the channel above CAP_REF carries the read face
    # alone. Over CAP_REF they cost the west column 9 um.
    set lane(u_cap_ref) [across [toward u_cap_ref north] $horizontal_tracks]
    set lane(u_twiddle) [across [expr { max($twiddle_west, $twiddle_east) }] $horizontal_tracks]
    set lane(u_spec_ref) [across [toward u_spec_ref north] $horizontal_tracks]
    set first_gap [across [expr { [toward u_cap_ref north] + [toward u_cap_ref east] + $twiddle_west \
      + [toward u_twiddle west] + $reference_pins }] $vertical_tracks]
    set twiddle_gap_lane [across [expr { $twiddle_east + [toward u_twiddle east] }] $vertical_tracks]
    set spec_ref_gap_lane [across [expr { [toward u_spec_ref north] + [toward u_spec_ref west] }] $vertical_tracks]
    set lane(u_cap_obs) [across [expr { [toward u_cap_obs south] + [llength $observation_south] }] \
      $horizontal_tracks]
    set lane(u_spec_noise) [across [expr { [toward u_spec_noise south] + [toward u_spec_noise east] }] \
      $horizontal_tracks]
    set keepout_gap [across [toward u_spec_noise east] $vertical_tracks]
    set west_channel [across [expr { [toward u_cap_obs west] + [toward u_window west] + [toward u_cap_ref west] }] \
      $vertical_tracks]
    set observation_channel [across [expr { [toward u_cap_obs west] + [llength $observation_north] \
      + [llength $observation_south] }] $vertical_tracks]
    set obs_window_lane [across [expr { [toward u_cap_obs north] + [toward u_window south] \
      + [toward u_cap_obs west] + [llength $observation_north] }] $horizontal_tracks]
    set window_ref_lane [across [expr { [toward u_window north] + [toward u_cap_ref south] \
      + [toward u_window west] + [toward u_cap_ref west] }] $horizontal_tracks]
    set res_ref_lane [across [expr { [toward u_spec_res north] + [toward u_spec_ref south] \
      + [toward u_spec_res east] + [toward u_spec_ref east] }] $horizontal_tracks]
  }

  # fit across
  set west_x [snap_site [expr { $core_lx + $west_channel }]]
  set macro_x(u_cap_ref) $west_x
  set macro_x(u_twiddle) [snap_site [expr { $west_x + [length u_cap_ref] + $first_gap }]]
  # In g the east faces of SPEC_REF and SPEC_RES keep two gcells to the die
  # edge for their addr1 pins, like every other channel. In the core margin
  # alone (5.5 um) the probe overflowed there.
  set east_edge $core_ux
  if { $candidate eq "g" } {
    set east_edge [expr { $die_width - 2 * $gcell }]
  }
  set macro_x(u_spec_ref) [snap_site [expr { $east_edge - [length u_spec_ref] }] floor]
  set second_gap [expr { $macro_x(u_spec_ref) - $macro_x(u_twiddle) - [length u_twiddle] }]
  set macro_x(u_cap_obs) [snap_site [expr { $core_lx + max($west_channel, $observation_channel) }]]
  set macro_x(u_spec_noise) [snap_site [expr { $keepout_lx - $keepout_gap - [length u_spec_noise] }] floor]
  set pin_slot_lx [expr { $macro_x(u_cap_obs) + [length u_cap_obs] }]
  set pin_slot_ux $macro_x(u_spec_noise)
  set macro_x(u_window) $west_x
  set macro_x(u_spec_res) [snap_site [expr { $east_edge - [length u_spec_res] }] floor]
  puts [format "Fit: first gap %.1f um, second gap %.1f of %.1f um, register slot %.1f of %.1f um" \
    $first_gap $second_gap [expr { $twiddle_gap_lane + $spec_ref_gap_lane }] \
    [expr { $pin_slot_ux - $pin_slot_lx }] $slot_need]
  if { $second_gap < $twiddle_gap_lane + $spec_ref_gap_lane } {
    utl::error FLW 5 [format "the north row is %.1f um too short for CELL_AREA %s" \
      [expr { $twiddle_gap_lane + $spec_ref_gap_lane - $second_gap }] $cell_area]
  }
  if { $pin_slot_ux - $pin_slot_lx < $slot_need } {
    utl::error FLW 5 [format "the register slot is %.1f um too short for CELL_AREA %s" \
      [expr { $slot_need - $pin_slot_ux + $pin_slot_lx }] $cell_area]
  }

  # SPEC_RES covers the east part of SPEC_NOISE. The channel between them
  # takes the whole write face of SPEC_RES, which runs west to the block,
  # and the read pins of SPEC_NOISE within the overlap.
  set overlap [expr { $macro_x(u_spec_noise) + [length u_spec_noise] - $macro_x(u_spec_res) }]
  set noise_face [expr { $candidate eq "g" ? "south" : "north" }]
  set overlap_pins [pins_within [face_span u_spec_noise $noise_face] [expr { [length u_spec_noise] - $overlap }] \
    [length u_spec_noise]]
  set noise_res_lane [across [expr { $write_large + $overlap_pins }] $horizontal_tracks]
  if { $candidate eq "g" } {
    set noise_res_lane [across [expr { [toward u_spec_res south] + $overlap_pins }] $horizontal_tracks]
  }

  # fit down
  # A face keeps its strip rows for cells, and the rest of the gap in front
  # of it, the halo included, carries routes. So does the core margin along
  # the die edge, which has no rows but the full tracks. Measured from the
  # core edge instead, e would fit from CELL_AREA 447000 up.
  #
  # Each macro sits on the 6.9 um grid. The corner macros go as close to
  # the die edge as their channels allow, and each column macro takes the
  # middle one of the grid positions that leave both of its channels wide
  # enough. Where none does, the shortfall is the least total by which the
  # two channels miss at any position.
  # In g the row macros turn their read faces out and their write faces in.
  set outer_port [expr { $candidate eq "g" ? 1 : 0 }]
  set inner_port [expr { 1 - $outer_port }]
  proc outer { name lane side } {
    set depth [depth $name]
    set clearance [expr { $lane + [strip_rows $name $::outer_port] * $::row_height }]
    if { $side eq "south" } {
      return [snap_macro_y $clearance $depth]
    }
    return [snap_macro_y [expr { $::die_height - $clearance - $depth }] $depth floor]
  }
  proc middle { name low low_rows low_lane high high_rows high_lane } {
    set depth [depth $name]
    set write_rows [strip_rows $name 0]
    set read_rows [strip_rows $name 1]
    set fits {}
    set shares {}
    set shortfall 1e9
    set y [snap_macro_y $low $depth]
    set step $::macro_pitch_y
    # In g a column's middle macro steps by rows instead, its lower edge a
    # halo above a row boundary. On the 6.9 um grid the west column missed
    # by up to 4.5 um.
    if { $::candidate eq "g" } {
      set y [expr { $::core_ly + ceil(($low - $::core_ly) / $::row_height) * $::row_height + $::halo }]
      set step $::row_height
    }
    while { $y + $depth <= $high + 1e-6 } {
      set below [expr { $y - $low - ($low_rows + $write_rows) * $::row_height }]
      set above [expr { $high - $y - $depth - ($read_rows + $high_rows) * $::row_height }]
      set miss [expr { max(0.0, $low_lane - $below) + max(0.0, $high_lane - $above) }]
      if { $miss < 1e-6 } {
        lappend fits $y
        set share [expr { min($below / max($low_lane, 1e-6), $above / max($high_lane, 1e-6)) }]
        lappend shares [list $share $y]
      }
      set shortfall [expr { min($shortfall, $miss) }]
      set y [expr { $y + $step }]
    }
    if { [llength $fits] == 0 } {
      return [list {} $shortfall]
    }
    # In g the spare height goes to both channels in proportion to their
    # pins; the east column's busier channel overflowed at its mouth when
    # the middle position gave the spare to the other.
    if { $::candidate eq "g" } {
      return [list [lindex [lsort -real -decreasing -index 0 $shares] 0 1] 0.0]
    }
    return [list [lindex $fits [expr { [llength $fits] / 2 }]] 0.0]
  }

  set macro_y(u_cap_obs) [outer u_cap_obs $lane(u_cap_obs) south]
  set macro_y(u_spec_noise) [outer u_spec_noise $lane(u_spec_noise) south]
  foreach name {u_cap_ref u_twiddle u_spec_ref} {
    set macro_y($name) [outer $name $lane($name) north]
  }
  lassign [middle u_window [expr { $macro_y(u_cap_obs) + [depth u_cap_obs] }] [strip_rows u_cap_obs $inner_port] \
    $obs_window_lane $macro_y(u_cap_ref) [strip_rows u_cap_ref $inner_port] $window_ref_lane] macro_y(u_window) west_short
  lassign [middle u_spec_res [expr { $macro_y(u_spec_noise) + [depth u_spec_noise] }] [strip_rows u_spec_noise $inner_port] \
    $noise_res_lane $macro_y(u_spec_ref) [strip_rows u_spec_ref $inner_port] $res_ref_lane] macro_y(u_spec_res) east_short
  puts [format "Fit: SPEC_RES covers %.1f um of SPEC_NOISE (%d read pins), west column short by %.1f um, east column by %.1f um" \
    $overlap $overlap_pins $west_short $east_short]
  foreach { part short } [list "west column" $west_short "east column" $east_short] {
    if { $short > 0 } {
      utl::error FLW 5 [format "the %s is %.1f um too short for CELL_AREA %s" $part $short $cell_area]
    }
  }

  if { $candidate ne "g" } {
    set turn(u_cap_ref) R180
    set turn(u_twiddle) MX
    set turn(u_spec_ref) MX
    set turn(u_cap_obs) MY
    set turn(u_spec_noise) R0
    set turn(u_window) MY
    set turn(u_spec_res) R0
  }
  foreach name $macro_names {
    set place($name) [list $macro_x($name) $macro_y($name) $turn($name)]
  }
}

foreach name $macro_names {
  lassign $place($name) x y orientation
  set inst [find_macro $name]
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  set box($name) [$inst getBBox]
}

# The read face is found from the placed dout1 pins, not from a table of
# orientations.
proc read_face { name } {
  set inst [find_macro $name]
  set macro [$inst getBBox]
  set pin [[$inst findITerm {dout1[0]}] getBBox]
  set distances [list \
    west [expr { [$pin xMin] - [$macro xMin] }] east [expr { [$macro xMax] - [$pin xMax] }] \
    south [expr { [$pin yMin] - [$macro yMin] }] north [expr { [$macro yMax] - [$pin yMax] }]]
  set face west
  foreach { side distance } $distances {
    if { $distance < [dict get $distances $face] } {
      set face $side
    }
  }
  return $face
}
foreach name $macro_names {
  lassign $place($name) x y orientation
  puts [format "%-13s %9.3f %9.3f %-6s read face %s" $name \
    [expr { [$box($name) xMin] / double($dbu) }] [expr { [$box($name) yMin] / double($dbu) }] \
    $orientation [read_face $name]]
}

if { $candidate in {a b c} } {
  # The band under the north tier carries the logic that reads the south tier
  # and the ends of every channel between the teeth.
  set band_min 1e9
  foreach { upper unused } $north_tier {
    foreach { lower unused } $south_tier {
      set overlap [expr { min([$box($upper) xMax], [$box($lower) xMax]) - max([$box($upper) xMin], [$box($lower) xMin]) }]
      if { $overlap > 0 } {
        set band_min [expr { min($band_min, ([$box($upper) yMin] - [$box($lower) yMax]) / double($dbu)) }]
      }
    }
  }
  set east_gap [expr { $core_ux - [$box(u_spec_res) xMax] / double($dbu) }]
  set pin_slot [expr { $keepout_lx - $pin_slot_lx }]
  puts [format "Band between the tiers at least %.1f um, east channel %.1f um, pin slot %.1f um" \
    $band_min $east_gap $pin_slot]
  if { $east_gap < $east_channel || $pin_slot < $south_pin_slot } {
    utl::error FLW 7 "site rounding leaves the east channel or the pin slot short"
  }
  if { $band_min < 150.0 } {
    utl::error FLW 6 [format "the band between the tiers is %.1f um, under 150 um" $band_min]
  }

  # routing channels
  # Channels in front of a write face at the die edge, and the gap between
  # the two upright macros of the south tier, carry pins only. Soft blockages
  # keep global placement out of them while repair buffers may still go
  # there. The channels between the teeth hold their read and write flops.
  set soft_boxes {}
  set west [$box(u_cap_ref) xMin]
  lappend soft_boxes [list [um $core_lx] [$box(u_cap_ref) yMin] $west [um $core_uy]]
  lappend soft_boxes [list [$box(u_spec_res) xMax] [$box(u_spec_res) yMin] [um $core_ux] [um $core_uy]]
  foreach { name orientation } $south_tier {
    if { $orientation eq "R0" } {
      lappend soft_boxes [list [$box($name) xMin] [um $core_ly] [$box($name) xMax] [$box($name) yMin]]
    }
  }
  set first [lindex $south_tier 0]
  set second [lindex $south_tier 2]
  lappend soft_boxes [list [$box($first) xMax] [um $core_ly] [$box($second) xMin] \
    [expr { min([$box($first) yMax], [$box($second) yMax]) }]]
} elseif { $candidate eq "d" } {
  # The block between the rows holds the logic. Channels in front of the
  # write faces at the north and south edges carry pins only.
  set north_row {u_cap_ref u_twiddle u_spec_ref}
  set south_row {u_cap_obs u_spec_noise}
  set block_lx 0
  foreach name {u_cap_ref u_window u_cap_obs} {
    set block_lx [expr { max($block_lx, [$box($name) xMax]) }]
  }
  set block_ly [expr { max([$box(u_cap_obs) yMax], [$box(u_spec_noise) yMax]) }]
  set block_uy [um $core_uy]
  foreach name $north_row {
    set block_uy [expr { min($block_uy, [$box($name) yMin]) }]
  }
  set block_width [expr { ([$box(u_spec_res) xMin] - $block_lx) / double($dbu) }]
  set block_height [expr { ($block_uy - $block_ly) / double($dbu) }]
  set pin_slot [expr { $pin_slot_ux - $pin_slot_lx }]
  puts [format "Centre block %.1f x %.1f um, pin slot %.1f um" $block_width $block_height $pin_slot]
  if { $pin_slot < $south_pin_slot } {
    utl::error FLW 7 "site rounding leaves the pin slot short"
  }
  if { $block_height < 400.0 } {
    utl::error FLW 6 [format "the centre block is %.1f um high, under 400 um" $block_height]
  }

  set soft_boxes {}
  foreach name $north_row {
    lappend soft_boxes [list [$box($name) xMin] [$box($name) yMax] [$box($name) xMax] [um $core_uy]]
  }
  foreach name $south_row {
    lappend soft_boxes [list [$box($name) xMin] [um $core_ly] [$box($name) xMax] [$box($name) yMin]]
  }
} else {
  proc edge { name side } {
    set box $::box($name)
    switch $side {
      west { return [expr { [$box xMin] / double($::dbu) }] }
      east { return [expr { [$box xMax] / double($::dbu) }] }
      south { return [expr { [$box yMin] / double($::dbu) }] }
      north { return [expr { [$box yMax] / double($::dbu) }] }
    }
  }
  # The north face reads unless the macro is mirrored top to bottom.
  proc face_rows { name side } {
    set turned [expr { $::turn($name) in {MX R180} }]
    set port [expr { ($side eq "north") != $turned ? 1 : 0 }]
    return [strip_rows $name $port]
  }
  proc face_strip { name side } {
    if { $side eq "north" } {
      return [strip_edge [edge $name north] [face_rows $name north] up]
    }
    return [strip_edge [edge $name south] [face_rows $name south] down]
  }

  # routing channels
  # Each is listed with its routing width (the gap less the strip rows on
  # either side) and the width its pins need. The corner behind SPEC_NOISE,
  # over the keep-out and under SPEC_RES, leads nowhere and is closed too.
  proc clear { lower upper } {
    set rows 0
    set low $lower
    set high $upper
    if { [llength $lower] == 2 } {
      lassign $lower name side
      set low [edge $name $side]
      incr rows [face_rows $name $side]
    }
    if { [llength $upper] == 2 } {
      lassign $upper name side
      set high [edge $name $side]
      incr rows [face_rows $name $side]
    }
    return [expr { $high - $low - $rows * $::row_height }]
  }
  set noise_top [face_strip u_spec_noise north]
  set channels [list \
    "above CAP_REF" $core_lx [face_strip u_cap_ref north] [edge u_cap_ref east] $die_height \
      [clear {u_cap_ref north} $die_height] $lane(u_cap_ref) \
    "above TWIDDLE" [edge u_twiddle west] [face_strip u_twiddle north] [edge u_twiddle east] $die_height \
      [clear {u_twiddle north} $die_height] $lane(u_twiddle) \
    "above SPEC_REF" [edge u_spec_ref west] [face_strip u_spec_ref north] $core_ux $die_height \
      [clear {u_spec_ref north} $die_height] $lane(u_spec_ref) \
    "CAP_REF to TWIDDLE" [edge u_cap_ref east] [expr { max([edge u_cap_ref south], [edge u_twiddle south]) }] \
      [edge u_twiddle west] $core_uy [expr { [edge u_twiddle west] - [edge u_cap_ref east] }] \
      $first_gap \
    "east of TWIDDLE" [edge u_twiddle east] [edge u_twiddle south] \
      [expr { [edge u_twiddle east] + $twiddle_gap_lane }] $core_uy $twiddle_gap_lane $twiddle_gap_lane \
    "west of SPEC_REF" [expr { [edge u_spec_ref west] - $spec_ref_gap_lane }] [edge u_spec_ref south] \
      [edge u_spec_ref west] $core_uy $spec_ref_gap_lane $spec_ref_gap_lane \
    "beside CAP_OBS" $core_lx $core_ly [edge u_cap_obs west] [face_strip u_cap_obs north] \
      [expr { [edge u_cap_obs west] - $core_lx }] $observation_channel \
    "along the west edge" $core_lx [face_strip u_cap_obs north] $west_x $core_uy [expr { $west_x - $core_lx }] \
      $west_channel \
    "below CAP_OBS" $core_lx 0.0 [edge u_cap_obs east] [face_strip u_cap_obs south] \
      [clear 0.0 {u_cap_obs south}] $lane(u_cap_obs) \
    "below SPEC_NOISE" [edge u_spec_noise west] 0.0 $keepout_lx [face_strip u_spec_noise south] \
      [clear 0.0 {u_spec_noise south}] $lane(u_spec_noise) \
    "SPEC_NOISE to the keep-out" [edge u_spec_noise east] $core_ly $keepout_lx $noise_top \
      [expr { $keepout_lx - [edge u_spec_noise east] }] $keepout_gap \
    "over the keep-out" $keepout_lx $keepout_uy $core_ux $noise_top 0.0 0.0 \
    "CAP_OBS to WINDOW" $core_lx [face_strip u_cap_obs north] [edge u_window east] [face_strip u_window south] \
      [clear {u_cap_obs north} {u_window south}] $obs_window_lane \
    "WINDOW to CAP_REF" $core_lx [face_strip u_window north] [edge u_window east] [face_strip u_cap_ref south] \
      [clear {u_window north} {u_cap_ref south}] $window_ref_lane \
    "SPEC_NOISE to SPEC_RES" [edge u_spec_res west] $noise_top $core_ux [face_strip u_spec_res south] \
      [clear {u_spec_noise north} {u_spec_res south}] $noise_res_lane \
    "SPEC_RES to SPEC_REF" [edge u_spec_res west] [face_strip u_spec_res north] $core_ux \
      [face_strip u_spec_ref south] [clear {u_spec_res north} {u_spec_ref south}] $res_ref_lane]

  set shared_channels {"SPEC_RES to SPEC_REF"}
  set channel_boxes {}
  foreach { channel lx ly ux uy width need } $channels {
    puts [format "Channel %-27s %8.2f %8.2f %8.2f %8.2f  width %6.1f, needs %6.1f" $channel $lx $ly $ux $uy \
      $width $need]
    if { $width < $need - 1e-6 } {
      utl::error FLW 7 "site and row rounding leave the channel $channel short"
    }
    # A channel between two read faces gives the whole rows it does not
    # need to the strip above it. In f the strips between SPEC_RES and
    # SPEC_REF were too full for the spare group whose point lies in the
    # channel, and detailed placement failed.
    if { $candidate eq "f" && $channel in $shared_channels } {
      set uy [expr { $uy - floor(($width - $need) / $row_height) * $row_height }]
    }
    odb::dbBlockage_create $block [um $lx] [um $ly] [um $ux] [um $uy]
    lappend channel_boxes [list [um $lx] [um $ly] [um $ux] [um $uy]]
  }

  # In g the face rows take only repair buffers, so global placement
  # keeps out of them.
  set soft_boxes {}
  if { $candidate eq "g" } {
    foreach name $macro_names {
      lappend soft_boxes [list [um [edge $name west]] [um [edge $name north]] [um [edge $name east]] \
        [um [face_strip $name north]]]
      lappend soft_boxes [list [um [edge $name west]] [um [face_strip $name south]] [um [edge $name east]] \
        [um [edge $name south]]]
    }
  }

  set block_lx [expr { max([edge u_cap_obs east], [edge u_cap_ref east]) }]
  set block_ly [expr { max([edge u_cap_obs north], [edge u_spec_noise north]) }]
  set block_uy [expr { min([edge u_cap_ref south], [edge u_twiddle south], [edge u_spec_ref south]) }]
  set block_width [expr { [edge u_spec_res west] - $block_lx }]
  set block_height [expr { $block_uy - $block_ly }]
  puts [format "Centre block %.1f x %.1f um, register slot %.1f um" $block_width $block_height \
    [expr { $pin_slot_ux - $pin_slot_lx }]]
  if { $block_height < 400.0 } {
    utl::error FLW 6 [format "the centre block is %.1f um high, under 400 um" $block_height]
  }
}

# soft blockages
foreach soft_box $soft_boxes {
  set channel [odb::dbBlockage_create $block {*}$soft_box]
  $channel setSoft
}
puts "Soft blockages over [llength $soft_boxes] channels"

# Rows stop 2 um short of each SRAM. Rows narrower than 14 um would get no
# tap, so they are dropped. The row that sits on the keep-out stops at its
# west edge too, because its lower rail straddles the keep-out's met1
# blockage and is cut there, which leaves its taps unpowered.
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# In g the rows under the channels go too, so that taps, spare groups and
# the met1 rails stay out of them.
proc split_row { row lx ux } {
  set box [$row getBBox]
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set end [$box xMax]
  odb::dbRow_destroy $row
  set left [expr { ($lx - $x) / $spacing }]
  if { $left * $spacing >= [um 14] } {
    odb::dbRow_create $::block ${name}_w $site $x $y $orientation HORIZONTAL $left $spacing
  }
  set start [expr { $x + (($ux - $x + $spacing - 1) / $spacing) * $spacing }]
  set right [expr { ($end - $start) / $spacing }]
  if { $right * $spacing >= [um 14] } {
    odb::dbRow_create $::block ${name}_e $site $start $y $orientation HORIZONTAL $right $spacing
  }
}
if { $candidate eq "g" } {
  foreach channel $channel_boxes {
    lassign $channel lx ly ux uy
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box yMax] <= $ly || [$row_box yMin] >= $uy || [$row_box xMax] <= $lx || [$row_box xMin] >= $ux } {
        continue
      }
      split_row $row $lx $ux
    }
  }
}

foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { [$row_box yMin] > [um $keepout_uy] || [$row_box xMax] <= [um $keepout_lx] } {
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
# south edge in the register slot (between the south tier and the keep-out,
# or in the ring between u_cap_obs and u_spec_noise). In e the corner
# macros fill the west and north edges, so the samples enter in the slot.
proc pin_span { pins layers } {
  set per_um [expr { $layers == 1 ? 1 / (2 * 0.68) : 1 / (2 * 0.46) + 1 / (2 * 0.92) }]
  return [expr { $pins / $per_um + 10.0 }]
}
if { $candidate eq "e" } {
  set south_ports [concat $observation_ports $reference_ports $south_ports]
} elseif { $candidate in {f g} } {
  # Each group keeps to the end of its macro where its channel turns.
  set low [expr { [$box(u_cap_obs) yMin] / double($dbu) + 1 }]
  set high [expr { [$box(u_cap_obs) yMax] / double($dbu) - 1 }]
  set_io_pin_constraint -pin_names $observation_north \
    -region left:[expr { $high - [pin_span [llength $observation_north] 1] }]-$high
  set_io_pin_constraint -pin_names $observation_south \
    -region left:$low-[expr { $low + [pin_span [llength $observation_south] 1] }]
  set high [expr { [$box(u_cap_ref) xMax] / double($dbu) - 1 }]
  set low [expr { $high - [pin_span [llength $reference_ports] 2] }]
  if { $candidate eq "g" } {
    set low [expr { [$box(u_cap_ref) xMax] / double($dbu) + 1 }]
    set high [expr { $low + [pin_span [llength $reference_ports] 2] }]
    if { $high > [$box(u_twiddle) xMin] / double($dbu) - 1 } {
      utl::error FLW 8 "the first gap has no room for the reference pins"
    }
  }
  set_io_pin_constraint -pin_names $reference_ports -region top:$low-$high
} else {
  set_io_pin_constraint -pin_names $observation_ports \
    -region left:[expr { [$box(u_cap_obs) yMin] / double($dbu) + 5 }]-[expr { [$box(u_cap_obs) yMax] / double($dbu) - 5 }]
  set_io_pin_constraint -pin_names $reference_ports \
    -region top:[expr { [$box(u_cap_ref) xMin] / double($dbu) + 5 }]-[expr { [$box(u_cap_ref) xMax] / double($dbu) - 5 }]
}
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr { $pin_slot_lx + 5 }]-[expr { $pin_slot_ux - 5 }]
place_pins -hor_layers met3 -ver_layers {met2 met4}

report_design_area
save_stage 2_floorplan.odb
