# Power grid
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 2_floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The block is fed only at the west and east ends of its met5 straps. With
# current I spread evenly, a strap of sheet resistance Rs, width w and pitch
# p across a die W wide and H high drops about I*Rs*(p/w)*(W/H)/8 at its
# middle. For 200 mW at 1.8 V (7 SRAMs at 8 mW and the logic) and 0.0285
# ohm/sq on met5, p/w = 17 gives about 10 mV, a fifth of the 3% budget.
# The met4 straps and met1 rails span only 27 um between feeds and add
# microvolts.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# Each SRAM has its supply ring on met3 and met4. The core met5 straps pass
# over the macros and drop vias onto the ring's met4 sides.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid.odb
