# Stepping B, change 1, from spare cells by pin and metal changes only

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
file mkdir $eco_output
read_db $eco_input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

proc midpoint { insts } {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  return [list [expr { $sx / [llength $insts] }] [expr { $sy / [llength $insts] }]]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
puts "start: [dict size $start_cells] instances"

# routed or placed
# ECO_ROUTE=0 leaves a routed database's wiring alone, for a netlist-only
# trial such as the wrong-bit run of the proof.
set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { [info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) == 0 } {
  set routed 0
}
if { $routed } {
  source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
  global_route -start_incremental
}

# registers
# A register is found by its RTL name, whatever suffix synthesis gave it.
set registers [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL" } continue
  set name [plain [$inst getName]]
  if { [regexp {^(u_align/(subtract_obs_[iq]|product_update_enable)\[\d+\])(\$.*)?$} $name -> rtl_name] } {
    dict lappend registers $rtl_name $inst
  }
}
proc register { name } {
  if { ![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1 } {
    utl::error FLW 80 "expected one register $name"
  }
  return [dict get $::registers $name]
}

# clock source
# Clock buffers are walked back to the cell that drives them. The clock tree
# clones align's gate, so a clone counts as align's gate when its enable
# reaches the same net through buffers. Both stages must hang on align's
# gated clock, as the registers beside them do.
set align_gate [$block findInst u_align_clock_gate/u_cell]
if { $align_gate eq "NULL" } {
  utl::error FLW 81 "no u_align_clock_gate/u_cell"
}
proc buffered_source { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    set source [driver $net]
    if { $source eq "NULL" } {
      return $net
    }
    set cell [$source getInst]
    if { ![regexp {__(clk)?(buf|dlybuf|dlygate|dlymetal)} [[$cell getMaster] getName]] } {
      return $net
    }
    set net [[$cell findITerm A] getNet]
  }
  return NULL
}
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    set source [driver $net]
    if { $source eq "NULL" } {
      return NULL
    }
    set cell [$source getInst]
    if { ![regexp {__(clk)?(buf|dlybuf)} [[$cell getMaster] getName]] } {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return NULL
}
set align_enable [buffered_source [[$align_gate findITerm GATE] getNet]]
set align_clock [buffered_source [[$align_gate findITerm CLK] getNet]]
proc on_align_clock { inst } {
  set gate [clock_source $inst]
  if { $gate eq "NULL" || ![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]] } {
    return 0
  }
  return [expr { [buffered_source [[$gate findITerm GATE] getNet]] eq $::align_enable &&
    [buffered_source [[$gate findITerm CLK] getNet]] eq $::align_clock }]
}
set enable_register [register {u_align/product_update_enable[2]}]
if { ![on_align_clock $enable_register] } {
  utl::error FLW 82 "product_update_enable\[2\] is not on align's gated clock"
}

# spares
# A spare is free while every input sits on its group's tie net. The nearest
# free spare of a kind to a point is taken; flops only from align's clock.
set spares [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_(g\d+)_} [$inst getName]] } {
    regexp {__([a-z0-9]+)_\d+$} [[$inst getMaster] getName] -> kind
    dict lappend spares $kind $inst
  }
}
proc free { inst } {
  set flop [expr { [$inst findITerm CLK] ne "NULL" }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && !$flop && $net ne "NULL" } {
      return 0
    }
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE} } continue
    if { $net eq "NULL" || ![regexp {^spare_g\d+_tie} [$net getName]] } {
      return 0
    }
  }
  return 1
}
set used {}
proc take_spare { kind point purpose {neighbours {}} } {
  lassign $point px py
  set best NULL
  set best_distance 1e9
  set candidates {}
  if { [dict exists $::spares $kind] } {
    set candidates [dict get $::spares $kind]
  }
  foreach inst $candidates {
    if { [lsearch -exact $::used $inst] >= 0 || ![free $inst] } continue
    if { $kind eq "sdfxtp" && ![on_align_clock $inst] } continue
    lassign [centre $inst] x y
    set distance [expr { hypot($x - $px, $y - $py) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 83 "no free spare $kind for $purpose"
  }
  lappend ::used $best
  lassign [centre $best] x y
  set nearest -
  foreach inst $neighbours {
    lassign [centre $inst] nx ny
    set distance [expr { hypot($x - $nx, $y - $ny) }]
    if { $nearest eq "-" || $distance < $nearest } {
      set nearest [format %.1f $distance]
    }
  }
  lappend ::spare_report [format "%-20s %-26s %6.1f %6.1f %7.1f %9s  %s" [$best getName] \
    [[$best getMaster] getName] $x $y $best_distance $nearest $purpose]
  return $best
}

# reconnection
# Every pin that changes net is counted, and every net that gains or loses a
# pin is rerouted on a routed database.
set pin_changes 0
set touched [dict create]
proc attach { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old eq $net } return
  if { $old ne "NULL" } {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  incr ::pin_changes
}
proc new_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    utl::error FLW 84 "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}
proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getMTerm] getName]
    }
  }
}
proc gate { kind inputs output purpose {point {}} } {
  set drivers {}
  set neighbours {}
  foreach net $inputs {
    set source [driver $net]
    if { $source ne "NULL" } {
      lappend drivers [$source getInst]
      if { ![regexp {^spare_} [[$source getInst] getName]] } {
        lappend neighbours [$source getInst]
      }
    }
  }
  if { $point eq "" } {
    set point [midpoint $drivers]
  }
  set inst [take_spare $kind $point $purpose $neighbours]
  $inst setDoNotTouch 0
  foreach pin {A B C} net $inputs {
    if { $net ne "" } {
      attach $inst $pin $net
    }
  }
  attach $inst [output_pin $inst] $output
  $inst setDoNotTouch 1
  return $inst
}

# compare
# Bits 14 to 9 must all differ from the sign. Each group carries two XOR and
# two XNOR gates, so bits 11 to 9 use XNOR into a NOR3 and bits 14 to 12 use
# XOR into a NAND3 and an inverter. The compares of a channel are taken
# nearest the centre of its seven registers, which keeps them in two groups.
set spare_report {}
set low_bits {9 10 11}
set high_bits {12 13 14}
foreach channel {i q} {
  set sign_register [register "u_align/subtract_obs_${channel}\[15\]"]
  set sign [[$sign_register findITerm Q] getNet]
  set channel_registers [list $sign_register]
  foreach bit [concat $low_bits $high_bits] {
    lappend channel_registers [register "u_align/subtract_obs_${channel}\[$bit\]"]
  }
  set channel_centre [midpoint $channel_registers]
  set same {}
  foreach bit $low_bits {
    set value [[[register "u_align/subtract_obs_${channel}\[$bit\]"] findITerm Q] getNet]
    set net [new_net u_align/clip_${channel}_same_$bit]
    gate xnor2 [list $value $sign] $net "subtract_obs_${channel}\[$bit\] equals the sign" $channel_centre
    lappend same $net
  }
  set differs {}
  foreach bit $high_bits {
    set value [[[register "u_align/subtract_obs_${channel}\[$bit\]"] findITerm Q] getNet]
    set net [new_net u_align/clip_${channel}_differs_$bit]
    gate xor2 [list $value $sign] $net "subtract_obs_${channel}\[$bit\] differs from the sign" $channel_centre
    lappend differs $net
  }
  set low [new_net u_align/clip_${channel}_low]
  gate nor3 $same $low "bits 11 to 9 of $channel all differ"
  set high_n [new_net u_align/clip_${channel}_high_n]
  gate nand3 $differs $high_n "not all of bits 14 to 12 of $channel differ"
  set high [new_net u_align/clip_${channel}_high]
  gate inv [list $high_n] $high "bits 14 to 12 of $channel all differ"
  set clipped_n($channel) [new_net u_align/clip_${channel}_n]
  gate nand2 [list $low $high] $clipped_n($channel) "$channel is not clipped"
}
set observation_clipped [new_net u_align/observation_clipped]
gate nand2 [list $clipped_n(i) $clipped_n(q)] $observation_clipped "observation_clipped"

# clipped_stage
# The spare flops stay in their scan chains: SCD and SCE keep their nets,
# and Q keeps its chain load and gains the functional one.
set first_stage [take_spare sdfxtp [centre [[driver $observation_clipped] getInst]] "clipped_stage\[0\]"]
attach $first_stage D $observation_clipped
set first_q [[$first_stage findITerm Q] getNet]
set second_stage [take_spare sdfxtp [midpoint [list $first_stage $enable_register]] "clipped_stage\[1\]" [list $enable_register]]
attach $second_stage D $first_q
set second_q [[$second_stage findITerm Q] getNet]

# enable gate
# The register's own next state (the reset already in it) is kept and ANDed
# with the inverse of clipped_stage[1].
set enable_next [[$enable_register findITerm D] getNet]
set enable_next_n [new_net u_align/product_update_next_n]
gate inv [list $enable_next] $enable_next_n "product_update_enable\[2\] next state inverted"
set enable_held [new_net u_align/product_update_held]
gate nor2 [list $enable_next_n $second_q] $enable_held "product_update_enable\[2\] held on a clipped sample" \
  [midpoint [list [[driver $enable_next] getInst] $enable_register $second_stage]]
attach $enable_register D $enable_held

# check
# No instance may be added, removed, moved, flipped or resized.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if { ![dict exists $start_cells $name] } {
    lappend moved "$name added"
  } elseif { [dict get $start_cells $name] ne $now } {
    lappend moved "$name was [dict get $start_cells $name], is $now"
  }
}
set end_count [llength [$block getInsts]]
if { $end_count != [dict size $start_cells] } {
  lappend moved "[dict size $start_cells] instances before, $end_count after"
}
if { [llength $moved] > 0 } {
  foreach line [lrange $moved 0 19] {
    puts "changed: $line"
  }
  utl::error FLW 85 "[llength $moved] instances differ from the start database"
}
puts "check: $end_count instances, every master, location and orientation as before"
puts [format "spares: %d cells, %d pin changes, %d nets touched" [llength $used] $pin_changes [dict size $touched]]
set report [open $eco_output/spares_used.txt w]
puts $report [format "%-20s %-26s %6s %6s %7s %9s  %s" spare master x_um y_um from_um register_um purpose]
puts $report [join $spare_report \n]
close $report
puts [join $spare_report \n]

# route
# Only the touched nets lose their wires. Antenna repair would add diodes,
# which a metal-only change cannot, so antennas are only reported. Should the
# router stop with DRT-1231 on an untouched net, destroy that net's wires
# too and run again.
if { $routed } {
  foreach net [dict values $touched] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # rev A's route keeps its global-route overflow, so this one must too
  global_route -end_incremental -allow_congestion

  # detours
  # Where rev A's route leaves no track near the pins, the incremental
  # global route takes a touched net the long way round, once around the
  # die on change 2's first run (1.2 pF, -25 ns of setup at ss). Such a
  # route is of no use, so the script stops before the detailed route.
  set detour_limit 200.0
  set detours {}
  foreach net [dict values $touched] {
    set pin_boxes {}
    foreach iterm [$net getITerms] {
      lappend pin_boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pin_boxes [$bterm getBBox]
    }
    if { [llength $pin_boxes] < 2 || [llength [$net getGuides]] == 0 } continue
    set pin_x0 1e12; set pin_y0 1e12; set pin_x1 -1e12; set pin_y1 -1e12
    foreach box $pin_boxes {
      set pin_x0 [expr { min($pin_x0, [$box xMin]) }]
      set pin_y0 [expr { min($pin_y0, [$box yMin]) }]
      set pin_x1 [expr { max($pin_x1, [$box xMax]) }]
      set pin_y1 [expr { max($pin_y1, [$box yMax]) }]
    }
    set reach 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set reach [expr { max($reach, $pin_x0 - [$box xMin], [$box xMax] - $pin_x1, \
        $pin_y0 - [$box yMin], [$box yMax] - $pin_y1) }]
    }
    set reach [expr { $reach / $dbu }]
    if { $reach > $detour_limit } {
      lappend detours [format "%s (%.0f um)" [$net getName] $reach]
    }
  }
  if { [llength $detours] > 0 } {
    write_db $eco_output/final_detour.odb
    utl::error FLW 87 "[llength $detours] touched nets leave their pins' box by over $detour_limit um in the\
      global route: [join [lrange $detours 0 9] {, }]"
  }
  puts "global route: every touched net within $detour_limit um of its pins"
  set route_iterations 30
  if { [info exists ::env(DETAIL_ROUTE_ITERATIONS)] } {
    set route_iterations $::env(DETAIL_ROUTE_ITERATIONS)
  }
  detailed_route -droute_end_iter $route_iterations -output_drc $eco_output/route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $eco_output/antennas.rpt]
  set open_nets {}
  foreach net [dict values $touched] {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
      lappend open_nets [$net getName]
    }
  }
  puts "route: [detailed_route_num_drvs] violations, $antenna_nets antenna nets, [llength $open_nets] touched nets open"
  if { [llength $open_nets] > 0 } {
    write_db $eco_output/final_open.odb
    utl::error FLW 86 "touched nets without wiring: [lrange $open_nets 0 9]"
  }
} else {
  puts "route: not routed"
}

# results
write_db $eco_output/final.odb
write_def $eco_output/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_output/final.v
