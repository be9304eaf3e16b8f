# Stepping B, change 2, from spare cells by pin and metal changes only

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
file mkdir $eco_output
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $eco_input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares farther than this from the point a gate or flop is wanted at are
# not taken, so the script stops rather than wire across the block. With
# the south edge kept out (below), the farthest gates that the script takes
# on the current RTL's route are the clear-load NAND3 at 215.9 um and an
# inverter of state[1] at 201.5 um from their points (run revb_range, on
# change 1's output on the closing ECO's database), so the range is 220 um.
set spare_range 220.0
if { [info exists ::env(ECO_SPARE_RANGE)] } {
  set spare_range $::env(ECO_SPARE_RANGE)
}

# Spares whose centre lies less than this from the die's south edge are not
# taken. The ports and the register block fill the tracks there, and change
# 2's gates from the groups g002, g012 and g013 (y under 45 um) left 155
# router violations at x 1,070 to 1,110 um, y under 40 um, on rev A's route
# rf_c7p30e (run eco_revb_rfe).
set spare_south_keepout 60.0
if { [info exists ::env(ECO_SPARE_SOUTH_KEEPOUT)] } {
  set spare_south_keepout $::env(ECO_SPARE_SOUTH_KEEPOUT)
}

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
# ECO_ROUTE=0 stops before every routing step, for a trial on a placed
# database or a netlist-only run on a routed one.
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
  if { [regexp {^((u_core_interface|u_registers|u_reduce|u_sequencer)/[a-z_0-9]+(\[\d+\])?)(\$.*)?$} $name -> rtl_name] } {
    dict lappend registers $rtl_name $inst
  }
}
proc register { name } {
  if { ![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1 } {
    utl::error FLW 90 "expected one register $name"
  }
  return [dict get $::registers $name]
}
proc output { name } {
  return [[[register $name] findITerm Q] getNet]
}
proc named_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" || [driver $net] eq "NULL" } {
    utl::error FLW 91 "no driven net $name"
  }
  return $net
}

# clocks
# A clock pin's net is walked up through the tree's buffers to a port. The
# walk notes any clock gate on the way.
set core_clock [[$block findBTerm core_clk] getNet]
set register_clock [[$block findBTerm reg_clk] getNet]
proc clock_root { net } {
  set gated 0
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list $net $gated]
    }
    set source [driver $net]
    if { $source eq "NULL" } {
      return [list NULL $gated]
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if { [string match sky130_fd_sc_hd__sdlclkp_* $master] } {
      set gated 1
      set net [[$cell findITerm CLK] getNet]
    } elseif { [regexp {__(clk)?(buf|dlybuf)} $master] } {
      set net [[$cell findITerm A] getNet]
    } else {
      return [list NULL $gated]
    }
  }
  return [list NULL $gated]
}

# status leaf
# clamp_pending and clamp_seen must hang on the leaf of the REDUCE_STATUS
# registers, which the clock tree keeps below no gate. start_command_pulse,
# which clears clamp_pending, may hang on the other status leaf at the west
# end of the register block, which must also run below no gate.
set status_leaf [[[register u_core_interface/reduce_status_valid] findITerm CLK] getNet]
foreach name {reduce_status_main_zero reduce_status_lower_zero reduce_status_upper_zero} {
  if { [[[register u_core_interface/$name] findITerm CLK] getNet] ne $status_leaf } {
    utl::error FLW 92 "$name is not on the status leaf [$status_leaf getName]"
  }
}
if { [clock_root $status_leaf] ne [list $core_clock 0] } {
  utl::error FLW 93 "status leaf [$status_leaf getName] does not reach core_clk below no gate"
}
set start_leaf [[[register u_core_interface/start_command_pulse] findITerm CLK] getNet]
if { [clock_root $start_leaf] ne [list $core_clock 0] } {
  utl::error FLW 93 "start_command_pulse's leaf [$start_leaf getName] does not reach core_clk below no gate"
}

# spares
# A spare is free while every input sits on its group's tie net.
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

# A spare flop's clock is one of: the status leaf, free core_clk, reg_clk.
proc flop_clock { inst } {
  set leaf [[$inst findITerm CLK] getNet]
  if { $leaf eq $::status_leaf } {
    return status
  }
  lassign [clock_root $leaf] root gated
  if { $gated } {
    return gated
  }
  if { $root eq $::core_clock } {
    return core
  }
  if { $root eq $::register_clock } {
    return register
  }
  return unknown
}
set flop_clocks [dict create]
foreach inst [dict get $spares sdfxtp] {
  if { [free $inst] } {
    dict lappend flop_clocks [flop_clock $inst] $inst
  }
}

# The status leaf itself keeps its flops near the status registers, so
# they are taken whatever their distance.
set used {}
set spare_report {}
proc take_spare { kind point purpose {clocks {}} } {
  lassign $point px py
  set best NULL
  set best_distance 1e9
  set candidates {}
  if { [dict exists $::spares $kind] } {
    set candidates [dict get $::spares $kind]
  }
  foreach inst $candidates {
    if { [lsearch -exact $::used $inst] >= 0 || ![free $inst] } continue
    if { [llength $clocks] > 0 && [flop_clock $inst] ni $clocks } continue
    lassign [centre $inst] x y
    if { $y < $::spare_south_keepout && $clocks ne "status" } continue
    set distance [expr { hypot($x - $px, $y - $py) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  set where [format "(%.1f, %.1f)" $px $py]
  if { $best eq "NULL" } {
    utl::error FLW 94 "no free spare $kind [join $clocks /] left for $purpose"
  }
  if { $best_distance > $::spare_range && $clocks ne "status" } {
    utl::error FLW 95 [format "nearest free spare %s %s for %s is %s, %.1f um from %s, over %.0f um" \
      $kind [join $clocks /] $purpose [$best getName] $best_distance $where $::spare_range]
  }
  lappend ::used $best
  lassign [centre $best] x y
  lappend ::spare_report [format "%-20s %-26s %6.1f %6.1f %7.1f  %s" [$best getName] \
    [[$best getMaster] getName] $x $y $best_distance $purpose]
  return $best
}

# reconnection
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
    utl::error FLW 96 "net $name exists already"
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

# A gate takes its pins and nets as pairs, and is placed nearest the middle
# of the cells that drive its inputs and the cells it is meant to feed. The
# reset nets come from the far synchronizers and do not count.
set distant {}
proc gate { kind connections name purpose {toward {}} } {
  set cells $toward
  foreach { pin net } $connections {
    set source [driver $net]
    if { $source ne "NULL" && $net ni $::distant } {
      lappend cells [$source getInst]
    }
  }
  if { [llength $cells] == 0 } {
    utl::error FLW 104 "no point for the gate of $name"
  }
  set inst [take_spare $kind [midpoint $cells] $purpose]
  set output [new_net $name]
  $inst setDoNotTouch 0
  foreach { pin net } $connections {
    attach $inst $pin $net
  }
  attach $inst [output_pin $inst] $output
  $inst setDoNotTouch 1
  return $output
}
proc inv { net name purpose args } {
  gate inv [list A $net] $name $purpose {*}$args
}
proc nand2 { a b name purpose args } {
  gate nand2 [list A $a B $b] $name $purpose {*}$args
}
proc nor2 { a b name purpose args } {
  gate nor2 [list A $a B $b] $name $purpose {*}$args
}
proc nand3 { a b c name purpose args } {
  gate nand3 [list A $a B $b C $c] $name $purpose {*}$args
}
proc nor3 { a b c name purpose args } {
  gate nor3 [list A $a B $b C $c] $name $purpose {*}$args
}
proc mux2 { low high select name purpose args } {
  gate mux2 [list A0 $low A1 $high S $select] $name $purpose {*}$args
}

# A register's next state is replaced, and the old one stays as an input
# of the new logic. Its D must carry the whole next state (no DE pin).
proc next_state { name } {
  set inst [register $name]
  if { [$inst findITerm DE] ne "NULL" } {
    utl::error FLW 97 "$name has an enable pin, so its D is not its next state"
  }
  return [[$inst findITerm D] getNet]
}
proc load_next { name net } {
  attach [register $name] D $net
}

# netlist values
# Register state decides which one-hot bit is which state. The functions
# come from the Liberty file. Register outputs and ports not named read 0.
set functions [dict create]
proc cell_function { master pin } {
  set key $master/$pin
  if { ![dict exists $::functions $key] } {
    set port [get_lib_pins */$master/$pin]
    if { [llength $port] != 1 || [$port function] eq "" } {
      utl::error FLW 98 "no Liberty function for $key"
    }
    dict set ::functions $key [string map {* && + ||} [$port function]]
  }
  return [dict get $::functions $key]
}
proc value { net } {
  set name [$net getName]
  if { [dict exists $::values $name] } {
    return [dict get $::values $name]
  }
  set source [driver $net]
  set result 0
  if { $source ne "NULL" } {
    set inst [$source getInst]
    if { [$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock] } {
      set text [cell_function [[$inst getMaster] getName] [[$source getMTerm] getName]]
      set result [expr [subst [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[pin_value $inst &]}]]]
    }
  }
  dict set ::values $name $result
  return $result
}
proc pin_value { inst pin } {
  return [value [[$inst findITerm $pin] getNet]]
}
proc port_net { name } {
  return [[$::block findBTerm $name] getNet]
}

# state register
# Each state's code is found by evaluating the next-state logic from the
# state before it, so the script follows whatever coding synthesis kept.
set state_bits {}
for { set bit 0 } { [dict exists $registers "u_registers/state\[$bit\]"] } { incr bit } {
  lappend state_bits "u_registers/state\[$bit\]"
}
if { [llength $state_bits] != 3 } {
  utl::error FLW 99 "u_registers/state has [llength $state_bits] bits, and the decode is built for 3"
}
set register_reset [named_net reg_reset_n]
set register_core_reset [named_net reg_core_reset_n]
lappend distant $register_reset $register_core_reset
proc successor { from settings } {
  set ::values [dict create]
  dict set ::values [$::register_reset getName] 1
  dict set ::values [$::register_core_reset getName] 1
  foreach { net level } $settings {
    dict set ::values [$net getName] $level
  }
  for { set bit 0 } { $bit < [llength $::state_bits] } { incr bit } {
    dict set ::values [[output [lindex $::state_bits $bit]] getName] [expr { ($from >> $bit) & 1 }]
  }
  set code 0
  for { set bit 0 } { $bit < [llength $::state_bits] } { incr bit } {
    if { [value [[[register [lindex $::state_bits $bit]] findITerm D] getNet]] } {
      incr code [expr { 1 << $bit }]
    }
  }
  return $code
}
set idle [successor 0 [list $register_reset 0]]
set write_accept [successor $idle [list [port_net s_axil_awvalid] 1 [port_net s_axil_wvalid] 1]]
set read_accept [successor $idle [list [port_net s_axil_arvalid] 1]]
set write_response [successor $write_accept {}]
if { [llength [lsort -unique [list $idle $write_accept $read_accept $write_response]]] != 4 } {
  utl::error FLW 100 "states idle $idle, write_accept $write_accept, read_accept $read_accept and\
    write_response $write_response are not four codes"
}
if { [successor $write_response [list [port_net s_axil_bready] 1]] != $idle } {
  utl::error FLW 100 "state $write_response does not return to idle on bready"
}
set command {}
set waiting [output u_registers/command_wait]
for { set code 0 } { $code < (1 << [llength $state_bits]) } { incr code } {
  if { $code in [list $idle $write_accept $read_accept $write_response] } continue
  if { [successor $code [list $waiting 1]] == $code && [successor $code [list $waiting 0]] == $write_response } {
    lappend command $code
  }
}
if { [llength $command] != 1 } {
  utl::error FLW 100 "states {$command} behave as the command state, not exactly one"
}
foreach state {idle write_accept read_accept write_response command} {
  puts [format "state: %-14s code %d" $state [set $state]]
}

# spare flops
# Both new core_clk registers of the status must sit on the status leaf,
# reduce_status_level[4] on any free core_clk leaf, and reduce_status_clear
# on reg_clk.
set level_point [midpoint [list [register {u_core_interface/reduce_status_level[0]}] \
  [register {u_core_interface/reduce_status_level[3]}]]]
set command_point [midpoint [concat [lmap name $state_bits { register $name }] [list [register u_registers/command_wait]]]]
set seen_point [midpoint [list [register u_core_interface/reduce_status_valid] [register u_sequencer/results_load]]]
set pending_point [midpoint [list [register u_reduce/clamp_strobe_lower] [register u_reduce/clamp_strobe_upper] \
  [register u_core_interface/start_command_pulse]]]
foreach { clock point } [list status $seen_point core $level_point register $command_point] {
  set near {}
  if { [dict exists $flop_clocks $clock] } {
    foreach inst [dict get $flop_clocks $clock] {
      lassign [centre $inst] x y
      if { $clock eq "status" || hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $spare_range } {
        lappend near [$inst getName]
      }
    }
  }
  puts "free spare flops, $clock: [llength $near] ([join $near {, }])"
}
if { ![dict exists $flop_clocks status] || [llength [dict get $flop_clocks status]] < 2 } {
  set count [expr { [dict exists $flop_clocks status] ? [llength [dict get $flop_clocks status]] : 0 }]
  utl::error FLW 101 "$count free spare flops on the status leaf [$status_leaf getName], 2 needed"
}
set seen_flop [take_spare sdfxtp $seen_point "reduce_status_clamp_seen" status]
set pending_flop [take_spare sdfxtp $pending_point "clamp_pending" status]
set level_flop [take_spare sdfxtp $level_point "reduce_status_level\[4\]" {core status}]
set clear_flop [take_spare sdfxtp $command_point "reduce_status_clear" register]
set seen [[$seen_flop findITerm Q] getNet]
set pending [[$pending_flop findITerm Q] getNet]
set level [[$level_flop findITerm Q] getNet]
set clear [[$clear_flop findITerm Q] getNet]

# register edge
# The phase samples differ in the core cycle that ends on a reg_clk edge.
# The spares near the interface have no XOR, so it is four NAND gates.
set core_reset [named_net core_reset_n]
set core_register_reset [named_net core_register_reset_n]
lappend distant $core_reset $core_register_reset
set sample [output u_core_interface/phase_sample]
set previous [output u_core_interface/phase_previous]
set primed [output {u_core_interface/phase_primed[1]}]
set phase_both_n [nand2 $sample $previous u_core_interface/phase_both_n "phase samples both high"]
set phase_first_n [nand2 $sample $phase_both_n u_core_interface/phase_first_n "phase_sample alone"]
set phase_second_n [nand2 $previous $phase_both_n u_core_interface/phase_second_n "phase_previous alone"]
set phase_change [nand2 $phase_first_n $phase_second_n u_core_interface/phase_change "phase samples differ"]
set register_edge_n [nand2 $primed $phase_change u_core_interface/register_edge_n "register_edge inverted"]
set register_edge [inv $register_edge_n u_core_interface/register_edge "register_edge"]

# clamp_pending
set reset_asserted [inv $core_reset u_core_interface/core_reset "core reset asserted" [list $pending_flop]]
set clamp_none [nor3 [output u_reduce/clamp_strobe_lower] [output u_reduce/clamp_strobe_upper] $pending \
  u_core_interface/clamp_none "no clamp strobe and none pending"]
set pending_next [nor3 $reset_asserted [output u_core_interface/start_command_pulse] $clamp_none \
  u_core_interface/clamp_pending_next "clamp_pending next state" [list $pending_flop]]
attach $pending_flop D $pending_next

# clamp_seen
# The bit keeps its value unless a clear arrives on the command edge, and
# sets on the results edge when a clamp is pending. A set wins.
set clear_now_n [nand3 $register_edge $core_register_reset $clear u_core_interface/clamp_seen_clear_n \
  "clamp_seen_clear inverted"]
set seen_keep_n [nand3 $core_reset $seen $clear_now_n u_core_interface/clamp_seen_keep_n "clamp_seen kept"]
set seen_set_n [nand3 $core_reset [output u_sequencer/results_load] $pending u_core_interface/clamp_seen_set_n \
  "clamp_seen set on results_load"]
set seen_next [nand2 $seen_keep_n $seen_set_n u_core_interface/clamp_seen_next "reduce_status_clamp_seen next state" \
  [list $seen_flop]]
attach $seen_flop D $seen_next

# reduce_status_level[4]
set level_load_n [nand3 $core_reset $register_edge $seen u_core_interface/status_level_4_load_n \
  "reduce_status_level\[4\] loads clamp_seen"]
set level_keep_n [nand3 $core_reset $register_edge_n $level u_core_interface/status_level_4_keep_n \
  "reduce_status_level\[4\] kept"]
set level_next [nand2 $level_load_n $level_keep_n u_core_interface/status_level_4_next \
  "reduce_status_level\[4\] next state" [list $level_flop]]
attach $level_flop D $level_next

# state decode
# Each state bit that must be high somewhere is inverted once and shared.
# A mismatch net is high while the bit differs from the given code.
proc mismatch { bit code } {
  set name [lindex $::state_bits $bit]
  if { !(($code >> $bit) & 1) } {
    return [output $name]
  }
  if { ![info exists ::state_bit_n($bit)] } {
    set ::state_bit_n($bit) [inv [output $name] u_registers/state_${bit}_n "$name inverted"]
  }
  return $::state_bit_n($bit)
}
set shared {}
set accept_bits {}
for { set bit 0 } { $bit < [llength $state_bits] } { incr bit } {
  if { (($write_accept ^ $read_accept) >> $bit) & 1 } {
    lappend accept_bits $bit
  } else {
    lappend shared $bit
  }
}
if { [llength $shared] != 1 } {
  utl::error FLW 99 "write_accept and read_accept share state bits {$shared}, the decode needs exactly one"
}

# REDUCE_STATUS access
# Byte address 0x058 with both resets released, in either accept state,
# the condition under which the write and read branches of the state
# machine reach REDUCE_STATUS. The register groups hold one NAND3 and one
# NOR3 each, so the zero bits are taken in pairs by NOR2 gates.
for { set bit 0 } { $bit < 14 } { incr bit } {
  set address($bit) [output "u_registers/address\[$bit\]"]
}
set low_01 [nor2 $address(0) $address(1) u_registers/status_address_low_01 "address bits 1:0 low"]
set low_25 [nor2 $address(2) $address(5) u_registers/status_address_low_25 "address bits 2 and 5 low"]
set low_78 [nor2 $address(7) $address(8) u_registers/status_address_low_78 "address bits 8:7 low"]
set low_910 [nor2 $address(9) $address(10) u_registers/status_address_low_910 "address bits 10:9 low"]
set low_1112 [nor2 $address(11) $address(12) u_registers/status_address_low_1112 "address bits 12:11 low"]
set low_13 [nor2 $address(13) [mismatch $shared $write_accept] u_registers/status_address_low_13 \
  "address bit 13 low, shared state bit as in the accept states"]
set match_a_n [nand3 $low_01 $low_25 $low_78 u_registers/status_address_a_n "address bits 8:7, 5, 2:0 low"]
set match_b_n [nand3 $low_910 $low_1112 $low_13 u_registers/status_address_b_n "address bits 13:9 low"]
set match_c_n [nand3 $address(3) $address(4) $address(6) u_registers/status_address_c_n "address bits 6, 4:3 high"]
set resets_n [nand2 $register_reset $register_core_reset u_registers/status_resets_n "either reset asserted" \
  [lmap name $state_bits { register $name }]]
set match_ab [nor2 $match_a_n $match_b_n u_registers/status_address_ab "address bits 13:7, 5, 2:0 low"]
set match_c [nor2 $match_c_n $resets_n u_registers/status_address_c "address bits 6, 4:3 high, resets released"]
set status_access_n [nand2 $match_ab $match_c u_registers/status_access_n \
  "REDUCE_STATUS not addressed in an accept state"]

# write to REDUCE_STATUS
# It now goes to COMMAND with command_wait set, as an EVENTS write does,
# and the response registers hold until COMMAND sets them. Each state bit
# on which COMMAND and WRITE_RESPONSE differ is forced toward COMMAND.
set status_write [nor3 $status_access_n {*}[lmap bit $accept_bits { mismatch $bit $write_accept }] \
  u_registers/status_write "REDUCE_STATUS write accepted"]
set status_write_n [inv $status_write u_registers/status_write_n "REDUCE_STATUS write accepted, inverted"]
for { set bit 0 } { $bit < [llength $state_bits] } { incr bit } {
  set name [lindex $state_bits $bit]
  set to_command [expr { ($command >> $bit) & 1 }]
  if { $to_command == (($write_response >> $bit) & 1) } continue
  set old [next_state $name]
  if { $to_command } {
    set old_n [inv $old u_registers/state_${bit}_old_n "$name old next state inverted"]
    load_next $name [nand2 $old_n $status_write_n u_registers/state_${bit}_next "$name set on a REDUCE_STATUS write" \
      [list [register $name]]]
  } else {
    set kept_n [nand2 $old $status_write_n u_registers/state_${bit}_next_n \
      "$name cleared on a REDUCE_STATUS write"]
    load_next $name [inv $kept_n u_registers/state_${bit}_next "$name next state" [list [register $name]]]
  }
}
set old [next_state u_registers/command_wait]
set old_n [inv $old u_registers/command_wait_old_n "u_registers/command_wait old next state inverted"]
load_next u_registers/command_wait [nand2 $old_n $status_write_n u_registers/command_wait_next \
  "u_registers/command_wait set on a REDUCE_STATUS write" [list [register u_registers/command_wait]]]
foreach { name label } {u_registers/s_axil_bvalid bvalid {u_registers/s_axil_bresp[0]} bresp_0 \
    {u_registers/s_axil_bresp[1]} bresp_1} {
  load_next $name [mux2 [next_state $name] [output $name] $status_write u_registers/${label}_next \
    "$name held on a REDUCE_STATUS write" [list [register $name]]]
}

# reduce_status_clear
# Loaded with bit 4 of the write when byte 0 is strobed, cleared in
# COMMAND and by the register reset, held otherwise.
set clear_bit 4
set clear_load_n [nand3 $status_write [output {u_registers/write_strobe[0]}] \
  [output "u_registers/write_data\[$clear_bit\]"] u_registers/status_clear_load_n \
  "reduce_status_clear loads write_data\[$clear_bit\]"]
set clear_held_n [nand2 $clear $register_reset u_registers/status_clear_held_n "reduce_status_clear out of reset"]
set in_command [nor3 {*}[lmap bit {0 1 2} { mismatch $bit $command }] u_registers/in_command "state is command"]
set clear_keep [nor3 $status_write $clear_held_n $in_command u_registers/status_clear_keep "reduce_status_clear kept"]
set clear_keep_n [inv $clear_keep u_registers/status_clear_keep_n "reduce_status_clear kept, inverted"]
set clear_next [nand2 $clear_load_n $clear_keep_n u_registers/status_clear_next "reduce_status_clear next state" \
  [list $clear_flop]]
attach $clear_flop D $clear_next

# read data bit 4
set old [next_state {u_registers/s_axil_rdata[4]}]
set status_read [nor3 $status_access_n {*}[lmap bit $accept_bits { mismatch $bit $read_accept }] \
  u_registers/status_read "REDUCE_STATUS read accepted"]
set status_read_n [nand2 $status_read $level u_registers/status_read_n "REDUCE_STATUS read with bit 4 set"]
set old_n [inv $old u_registers/rdata_4_old_n "s_axil_rdata\[4\] old next state inverted"]
load_next {u_registers/s_axil_rdata[4]} [nand2 $old_n $status_read_n u_registers/rdata_4_next \
  "s_axil_rdata\[4\] next state" [list [register {u_registers/s_axil_rdata[4]}]]]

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
  utl::error FLW 102 "[llength $moved] instances differ from the start database"
}
puts "check: $end_count instances, every master, location and orientation as before"
puts [format "spares: %d cells, %d pin changes, %d nets touched" [llength $used] $pin_changes [dict size $touched]]
set report [open $eco_output/spares_used.txt w]
puts $report [format "%-20s %-26s %6s %6s %7s  %s" spare master x_um y_um from_um purpose]
puts $report [join $spare_report \n]
close $report
puts [join $spare_report \n]

# route
# As in change 1: only the touched nets lose their wires, and antennas are
# only reported.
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
  # die on change 2's first run (1.2 pF, -25 ns of setup at ss).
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
      lappend detours [list [$net getName] $reach]
    }
  }
  # straight guides
  # A detoured net gets guides over its pins' box, one gcell wider, on
  # met1 to met4 in place of the global route's, with its pin guides kept.
  # The detailed router then finds room inside the box by moving its
  # neighbours' wires, which the global route's capacity model cannot.
  set tech [[ord::get_db] getTech]
  set straightened {}
  foreach entry $detours {
    set net [$block findNet [lindex $entry 0]]
    set pin_guides {}
    set gcell 1e12
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set gcell [expr { min($gcell, [$box dx], [$box dy]) }]
      if { [$guide isConnectedToTerm] } {
        lappend pin_guides [list [$guide getLayer] [$guide getViaLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
    set die [$block getDieArea]
    set x0 [expr { max([$die xMin], (int($x0) / int($gcell) - 1) * int($gcell)) }]
    set y0 [expr { max([$die yMin], (int($y0) / int($gcell) - 1) * int($gcell)) }]
    set x1 [expr { min([$die xMax], (int($x1) / int($gcell) + 2) * int($gcell)) }]
    set y1 [expr { min([$die yMax], (int($y1) / int($gcell) + 2) * int($gcell)) }]
    $net clearGuides
    foreach pin_guide $pin_guides {
      lassign $pin_guide layer via_layer left bottom right top
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect pin_rect $left $bottom $right $top] 0]
      $guide setIsConnectedToTerm 1
    }
    foreach name {met1 met2 met3 met4} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer [odb::Rect box_rect $x0 $y0 $x1 $y1] 0
    }
    lappend straightened [format "%s (%.0f x %.0f um)" [$net getName] \
      [expr { ($x1 - $x0) / $dbu }] [expr { ($y1 - $y0) / $dbu }]]
  }
  if { [llength $straightened] > 0 } {
    puts "global route: [llength $straightened] touched nets detoured and got straight guides:\
      [join $straightened {, }]"
  } else {
    puts "global route: every touched net within $detour_limit um of its pins"
  }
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
    utl::error FLW 103 "touched nets without wiring: [lrange $open_nets 0 9]"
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
