# Parasitics and timing model of one corner
# Each corner runs in a session of its own. With several corners loaded,
# write_timing_model gives the fast view the slow corner's clock-to-output,
# which would hide hold misses at the top.
set flow_build $::env(FLOW_BUILD)
set views $flow_build/views
set corner $::env(VIEW_CORNER)

# libraries and extraction rules
# The platform has one nominal rule set, so the kit's rule sets stand in for
# the slow (max) and fast (min) corners, as in sign-off.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rule_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
switch $corner {
  slow { set library ss_100C_1v60; set rules max }
  typical { set library tt_025C_1v80; set rules nom }
  fast { set library ff_n40C_1v95; set rules min }
  default { utl::error FLW 60 "unknown corner $corner" }
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$library.lib
foreach lib [lsort [glob $::env(MACRO_VIEWS)/*_TT_1p8V_25C.lib]] {
  read_liberty $lib
}
read_db $flow_build/final.odb

# parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rule_dir/rules.openrcx.sky130A.$rules.calibre
write_spef $views/tufa_aclr_$corner.spef
read_spef $views/tufa_aclr_$corner.spef

# timing model
# The SDC is read after the parasitics, since its port budgets count from
# the clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name tufa_aclr_$corner $views/tufa_aclr_$corner.lib
report_worst_slack -max
report_worst_slack -min
