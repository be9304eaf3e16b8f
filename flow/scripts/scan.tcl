# Scan replacement hook
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 4_taps.odb

# Scan flops are swapped in by a later pass. Until then this stage passes
# the database through unchanged so that the stage order stays fixed.

save_stage 5_scan.odb
