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

# repair
# Only nets that the repair touches are routed again. The router would keep
# the old wires of a net that the resizer split, so a net whose pins
# changed, moved or were resized loses its wiring first.
proc net_pins { } {
  set pins {}
  foreach net [$::block getNets] {
    if { [$net isSpecial] } continue
    set here {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend here [$iterm getName]@$x,$y,[[$inst getMaster] getName],[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $here]
  }
  return $pins
}
set pins_before [net_pins]
set cells_before [llength [$block getInsts]]

# Diodes go in on the routed wiring, before the timing repair changes any
# net, so that one routing pass serves both.
global_route -start_incremental
set antenna_nets [check_antennas]
if { $antenna_nets > 0 } {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -diode_only
  global_connect
}
repair_design -verbose
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.02 -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {600 500}
check_placement -verbose

set touched 0
dict for {name pins} [net_pins] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins } continue
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr touched
}
global_route -end_incremental -allow_congestion
puts "route eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $touched nets to route again"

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
puts "route eco: [detailed_route_num_drvs] violations, [check_antennas] antenna nets"
save_stage $::env(ROUTE_ECO_OUTPUT)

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
