# Libraries, database and constraints for every OpenROAD stage

set flow_build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_libs [lsort [glob $::env(MACRO_VIEWS)/*_TT_1p8V_25C.lib]]

# corners
# The SRAMs ship only a typical view, so it stands in at both corners. The
# SDC derates those instances for that.
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

proc open_stage { database } {
  read_db $::flow_build/$database
  read_sdc $::env(FUNC_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
}

proc save_stage { database } {
  write_db $::flow_build/$database
}

proc find_macro { instance } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "${instance}?u_macro" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 1 "expected one SRAM inside $instance, found [llength $found]"
  }
  return [lindex $found 0]
}

proc report_slack { title } {
  puts "\n$title"
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set total [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $corner $setup $total $hold]
  }
}
