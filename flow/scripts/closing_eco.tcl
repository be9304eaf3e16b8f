# Hold at the fast corner, on the routed database
#
# The flow repairs hold with the functional SDC, where a reset port's hold
# is false, while the shift SDC times the ports against the tester. Each
# first stage that a reset port reaches gets delay cells in front of its D
# pin until its hold slack at the fast corner reaches the target. Any other
# register input whose hold slack lies below the general target after
# detailed routing gets delay cells the same way. The shift SDC times the
# functional D pins too, so one session serves both modes. Every other cell
# stays where it is, and every net whose pins did not change keeps its
# wiring.

set ::clock_tree_built 1
set flow_build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# One corner only: the shift SDC makes reg_clk a clock generated from
# core_clk, and with two corners loaded a generated clock's latency mixes
# them. Hold binds at the fast corner.
define_corners fast
read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [lsort [glob $::env(MACRO_VIEWS)/*_TT_1p8V_25C.lib]] {
  read_liberty -corner fast $lib
}
read_db $flow_build/$::env(CLOSING_ECO_INPUT)
read_sdc $::env(FLOW_ROOT)/constraints/shift.sdc
source $platform_dir/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
read_spef -corner fast $flow_build/reports/closing_eco_input_fast.spef

set db [ord::get_db]
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set hold_target $::env(CLOSING_ECO_HOLD_TARGET)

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

proc hold_slack { pin } {
  set path [find_timing_paths -to [get_pins $pin] -path_delay min]
  if { $path eq "" } {
    utl::error FLW 111 "no hold path ends at $pin"
  }
  return [get_property $path slack]
}

proc micron { value } {
  return [format %.2f [expr { double($value) / $::um }]]
}

set places_before [cell_places]
set pins_before [net_pins]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Delay cells

# The D pins that a reset port reaches through buffers alone.
proc reset_d_pins { port } {
  set found {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set inst [$iterm getInst]
      if { [regexp {__(clk)?buf_\d+$|__dlygate} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      } elseif { [[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL" } {
        lappend found $iterm
      }
    }
  }
  return $found
}

set delay_master [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set delay_cells {}
set hold_report {}

# Delay cells in front of a register input until its hold slack at the
# fast corner reaches the target, at most the given count
proc delay_until { iterm target most } {
  set flop [$iterm getInst]
  set pin_name "[$flop getName]/[[$iterm getMTerm] getName]"
  set before [hold_slack $pin_name]
  set slack $before
  set added 0
  while { $slack < $target } {
    if { $added == $most } {
      utl::error FLW 115 "$pin_name still at [format %.3f $slack] ns after $most delay cells"
    }
    set index [llength $::delay_cells]
    while { [$::block findInst shift_hold_$index] ne "NULL" || [$::block findNet shift_hold_${index}_net] ne "NULL" } {
      incr index
    }
    set cell [odb::dbInst_create $::block $::delay_master shift_hold_$index]
    set net [odb::dbNet_create $::block shift_hold_${index}_net]
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
    lassign [$flop getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend ::delay_cells $cell
    incr added
    set slack [hold_slack $pin_name]
  }
  return [list $pin_name $before $added $slack]
}

set reset_pins {}
foreach port {core_rst_n reg_rst_n} {
  set pins [reset_d_pins $port]
  if { [llength $pins] == 0 } {
    utl::error FLW 114 "$port reaches no register's D pin"
  }
  foreach iterm $pins {
    lappend reset_pins $iterm
    lassign [delay_until $iterm $hold_target 4] pin_name before added slack
    lappend hold_report [format "  %s: %s, hold %.3f ns at the fast corner, %d delay cells, then %.3f ns" \
      $port $pin_name $before $added $slack]
  }
}
puts "closing eco: shift-mode hold target [format %.3f $hold_target] ns at the fast corner,\
  [llength $delay_cells] delay cells"
puts [join $hold_report "\n"]

# other register inputs
# Only D and SCD pins of registers take delay cells; a miss at an SRAM pin
# or an output port stops the stage, since a delay cell there would need
# another rule.
set general_target $::env(CLOSING_ECO_GENERAL_TARGET)
set general_pins {}
foreach path [find_timing_paths -path_delay min -slack_max $general_target -group_path_count 100000 \
  -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if { [catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "" || $iterm eq "NULL" } {
    utl::error FLW 122 "hold miss at $name, which is no cell pin"
  }
  set inst [$iterm getInst]
  if { [$inst findITerm CLK] eq "NULL" || [[$iterm getMTerm] getName] ni {D SCD} } {
    utl::error FLW 123 "hold miss of [format %.3f [get_property $path slack]] ns at $name, not a register's D or SCD pin"
  }
  if { [lsearch -exact $reset_pins $iterm] >= 0 } continue
  lappend general_pins $iterm
}
if { [llength $general_pins] > 100 } {
  utl::error FLW 124 "[llength $general_pins] register inputs below the general hold target, over 100"
}
set general_report {}
set general_count [llength $delay_cells]
foreach iterm $general_pins {
  lassign [delay_until $iterm $general_target 2] pin_name before added slack
  lappend general_report [format "  %s: hold %.3f ns at the fast corner, %d delay cells, then %.3f ns" \
    $pin_name $before $added $slack]
}
puts "closing eco: general hold target [format %.3f $general_target] ns at the fast corner,\
  [llength $general_pins] register inputs, [expr { [llength $delay_cells] - $general_count }] delay cells"
puts [join $general_report "\n"]
global_connect

# ------------------------------------------------------------------------------
# Legalization: only the delay cells may move.

set movable $delay_cells
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $movable $inst] >= 0 } continue
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# The limit widens until every delay cell has a site.
foreach limit {{40 20} {100 40} {200 60}} {
  utl::teeStringBegin
  set failed [catch {detailed_placement -max_displacement $limit} message]
  set log [utl::teeStringEnd]
  if { !$failed } break
  if { ![regexp {DPL-0035\]} $log] || $limit eq {200 60} } {
    utl::error FLW 121 "detailed placement stopped: $message"
  }
  puts "closing eco: no site within $limit um for [regexp -all -inline {DPL-0035\]\s+\S+} $log]"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved_old {}
dict for {name place} [cell_places] {
  if { ![dict exists $places_before $name] } {
    lassign $place master x y
    puts "  new cell $name $master at ([micron $x], [micron $y])"
    continue
  }
  if { [dict get $places_before $name] ne $place } {
    lappend moved_old $name
  }
}
if { [llength $moved_old] > 0 } {
  utl::error FLW 116 "legalization moved [llength $moved_old] cells that stay, first [lrange $moved_old 0 9]"
}

# ------------------------------------------------------------------------------
# Nets to route again: every net whose pins changed. The incremental global
# route destroys the wiring of every net it routes again, so every other
# net's wiring is detached around it and attached again after.

set release {}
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
puts "closing eco: [dict size $release] nets to route again: [lsort [dict keys $release]]"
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
# Where the route leaves no track near the pins, the incremental global
# route takes a released net the long way round (net313 of reg_rst_n came
# out at 0.70 pF and 0.94 ns of wire at the fast corner on the first run).
# Such a net gets guides over its pins' box, one gcell wider, on met1 to
# met4, with its pin guides kept, and the detailed router finds room there.
set tech [$db getTech]
set die [$block getDieArea]
set straightened {}
foreach name [dict keys $release] {
  set net [$block findNet $name]
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pin_boxes [$bterm getBBox]
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach box $pin_boxes {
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
  if { $reach <= $::env(CLOSING_ECO_DETOUR) * $um } continue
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
puts "closing eco: [llength $straightened] released nets detoured and got straight guides: $straightened"

set open_before [open_nets]
if { $open_before != [dict size $release] } {
  utl::error FLW 118 "$open_before nets without wiring after the global route, [dict size $release] released"
}

# The router can refuse the kept wiring of a few untouched nets, with a
# diagonal step (DRT-1010) or a pin it cannot reach (DRT-1231). Those nets
# lose their wiring too and the route starts again.
set route_arguments [list -droute_end_iter $::env(CLOSING_ECO_ITERATIONS) \
  -output_drc $flow_build/reports/closing_eco_drc.rpt -verbose 1]
for {set attempt 1} {$attempt <= 10} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_arguments} message]
  set log [utl::teeStringEnd]
  if { !$failed } break
  set refused {}
  foreach line [split $log "\n"] {
    if { [regexp {DRT-(1010|1231)\].* on net (\S+)} $line -> code name] } {
      dict set refused $name 1
    }
  }
  if { ![dict size $refused] || $attempt == 10 } {
    utl::error FLW 119 "detailed route stopped: $message"
  }
  foreach name [dict keys $refused] {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "closing eco: attempt $attempt stopped on $message, [dict size $refused] nets lose their wiring"
}

set antenna_nets [check_antennas -report_file $flow_build/reports/closing_eco_antennas.rpt]
set unrouted [open_nets]
puts "closing eco: [detailed_route_num_drvs] violations, $antenna_nets antenna nets, $unrouted unrouted nets"
if { $unrouted > 0 } {
  write_db $flow_build/closing_eco_open.odb
  utl::error FLW 120 "$unrouted nets have no wiring"
}
write_db $flow_build/$::env(CLOSING_ECO_OUTPUT)

# ------------------------------------------------------------------------------
# Results at the fast corner, on this session's extraction

define_process_corner -ext_model_index 0 fast
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
write_spef $flow_build/reports/closing_eco_output_fast.spef
read_spef -corner fast $flow_build/reports/closing_eco_output_fast.spef
foreach port {core_rst_n reg_rst_n} {
  foreach iterm [reset_d_pins $port] {
    set pin_name "[[$iterm getInst] getName]/D"
    puts [format "closing eco: routed, %s hold %.3f ns at the fast corner" $pin_name [hold_slack $pin_name]]
  }
}
foreach iterm $general_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "closing eco: routed, %s hold %.3f ns at the fast corner" $pin_name [hold_slack $pin_name]]
}
report_checks -path_delay min -group_path_count 10 -format end
