# tufa_aclr scan shift mode

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# The tester drives reg_clk in phase with core_clk, so the two stay one family.
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 1 [get_ports reg_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester is held to the functional mode's 0.25 ns window between the two
# clock ports.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks reg_clk] -setup 0.55
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks reg_clk] -hold 0.30
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks core_clk] -setup 0.55
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks core_clk] -hold 0.30

# propagated once the flow has built the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls held on in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# tester budget, 20% of the shift period
set tester_budget 8.0

# core_clk ports
# In test mode the raw core_rst_n drives the core reset, so the tester times
# it like any other input.
set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {obs_* ref_* tdd_* core_rst_n scan_in*}]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

set_output_delay {*}$core_outside -max $tester_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# reg_clk ports
set reg_outside [at_mean_arrival reg_clk]

set reg_inputs [get_ports {
  s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
  s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready reg_rst_n
}]
set_input_delay {*}$reg_outside -max $tester_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs

set reg_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp*
  s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp* done_irq
}]
set_output_delay {*}$reg_outside -max $tester_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs
