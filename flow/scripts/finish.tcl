# Fill and the final database, DEF, netlist and SDC
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 10d_route_fix.odb
set block [ord::get_db_block]

# fill
filler_placement -prefix FILLER_ {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
global_connect
check_placement -verbose

# antennas
set antenna_nets [check_antennas -report_file $flow_build/reports/final_antennas.rpt]
puts "final: $antenna_nets antenna nets"

save_stage final.odb
write_def $flow_build/final.def
write_sdc -no_timestamp $flow_build/final.sdc

# netlist
# Fill, taps and decaps have no signal pins and stay out of the netlist.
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
write_verilog -remove_cells $physical_only $flow_build/final.v
