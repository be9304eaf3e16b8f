# Global placement
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 5_scan.odb

# ties
# One tie cell per load keeps tie nets short.
set tie_library [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout $tie_library/sky130_fd_sc_hd__conb_1/HI

# The placer reads the routing layer adjustments too. Here it gets only the
# signal layers, and the heavier adjustments wait for global routing.
set_routing_layers -signal met1-met4 -clock met3-met4

# No cell padding here. The netlist has many small cells, and one site on
# each side added almost half the cell area and forced the density to 0.78.
# Timing-driven mode was still rebuffering after 25 minutes on this
# netlist, so placement is driven by wirelength and the next stage repairs.
# With the middle column's channels closed to logic the cells need 62% of
# the free rows, and 0.65 leaves the placer some room to cluster.
global_placement -density 0.65

report_design_area
save_stage 6_global_place.odb
