# Netlist of the stitched database for the shift simulation
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# With SCAN_BYPASS set to a chain number, the flop in the middle of that
# chain is bypassed: the next flop reads the Q before it. The shift
# simulation must fail on that copy.
proc next_flop { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      return [$iterm getInst]
    }
  }
  return NULL
}

if { [info exists ::env(SCAN_BYPASS)] } {
  set chain $::env(SCAN_BYPASS)
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while { [set inst [next_flop $net]] ne "NULL" } {
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  set middle [expr { [llength $flops] / 2 }]
  set skipped [lindex $flops $middle]
  set before [[[lindex $flops [expr { $middle - 1 }]] findITerm Q] getNet]
  set scan_data [[lindex $flops [expr { $middle + 1 }]] findITerm SCD]
  $scan_data disconnect
  $scan_data connect $before
  puts "Chain $chain: [llength $flops] flops, [$skipped getName] bypassed"
}

write_verilog $::env(SCAN_NETLIST)
