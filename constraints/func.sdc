# tufa_aclr functional mode

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10.850 [get_ports core_clk]

# reg_clk is core_clk divided by 2 outside the block, so the two stay one
# family and every path between them is timed with one core_clk period.
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 2 [get_ports reg_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The divider may put reg_clk's edge up to 0.25 ns either side of core_clk's
# at the ports. The window is added to the uncertainty between the two clocks
# only, because a source latency on reg_clk would also charge it twice to
# every reg_clk port.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks reg_clk] -setup 0.55
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks reg_clk] -hold 0.30
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks core_clk] -setup 0.55
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks core_clk] -hold 0.30

# propagated once the flow has built the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls held off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# core_clk interfaces
set core_outside [at_mean_arrival core_clk]

set observation [get_ports obs_*]
set_input_delay {*}$core_outside -max 4.3 $observation
set_input_delay {*}$core_outside -min 0.0 $observation

set reference [get_ports ref_*]
set_input_delay {*}$core_outside -max 5.9 $reference
set_input_delay {*}$core_outside -min 0.0 $reference

set tdd [get_ports tdd_*]
set_input_delay {*}$core_outside -max 5.4 $tdd
set_input_delay {*}$core_outside -min 0.0 $tdd

# reg_clk interfaces
set reg_outside [at_mean_arrival reg_clk]

set axi_inputs [get_ports {
  s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
  s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready
}]
set_input_delay {*}$reg_outside -max 9.8 $axi_inputs
set_input_delay {*}$reg_outside -min 0.0 $axi_inputs

set axi_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp*
  s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*
}]
set_output_delay {*}$reg_outside -max 9.8 $axi_outputs
set_output_delay {*}$reg_outside -min 0.0 $axi_outputs

set_output_delay {*}$reg_outside -max 4.9 [get_ports done_irq]
set_output_delay {*}$reg_outside -min 0.0 [get_ports done_irq]

# scan ports
# The chains stand still in functional mode, where scan_out follows the last
# flop of each chain. The ports keep the tester's share of the period (20%),
# so that none is left untimed.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_outside -max 2.17 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_outside -max 2.17 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# resets
# core_rst_n is asynchronous to both clocks and reaches only the first stage
# of a reset_sync in each domain. The path is bounded to half a core_clk
# period, so the two first stages see a change less than one core_clk period
# apart.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports core_rst_n]

# Hold has no meaning for an asynchronous input whose first stage resolves it.
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n is asynchronous in the same way and has the same bound.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports reg_rst_n]

# Hold has no meaning for an asynchronous input whose first stage resolves it.
set_false_path -hold -from [get_ports reg_rst_n]
