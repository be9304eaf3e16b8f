# Delays of a routed database in shift mode, for the shift simulation
set corner $::env(SCAN_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_8_TT_1p8V_25C.lib]] {
  read_liberty $lib
}
read_db $::env(SCAN_DATABASE)

# parasitics
# Sign-off's SPEF is read when it was extracted from this database.
# Otherwise we extract with the kit's rules for the corner (max at ss, min
# at ff).
if { $::env(SCAN_SPEF) ne "" } {
  read_spef $::env(SCAN_SPEF)
} else {
  switch -glob $corner {
    ss_* { set rules max }
    ff_* { set rules min }
    default { set rules nom }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef [file rootname $::env(SCAN_SDF)].spef
  read_spef [file rootname $::env(SCAN_SDF)].spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/shift.sdc
report_parasitic_annotation
report_worst_slack -min

# The parasitics are read under the layout's names, and the SDF is written
# under the simulation's.
source $::env(FLOW_ROOT)/tests/scan/simulation_names.tcl
set full_sdf [file rootname $::env(SCAN_SDF)]_full.sdf
write_sdf -divider / -digits 4 -no_timestamp $full_sdf

# cells that a shift sees
# Icarus searches the flat scope name by name for every SDF entry. With the
# whole file it had read less than half of the INTERCONNECT lines after 25
# minutes, and its parser stops at the SRAMs' bus pins. The SDF keeps the
# clock network, the scan flops and the buffers between a flop or scan_in
# and the next SCD or scan_out. Everything else reaches a flop only through
# D, DE or SCE, which shift mode holds or leaves unselected.
set block [ord::get_db_block]
proc unescape { name } {
  string map {\\ {}} $name
}
proc keep { inst } {
  if { ![[$inst getMaster] isBlock] } {
    set ::kept([unescape [$inst getName]]) $inst
  }
}
proc is_flop { inst } {
  set master [$inst getMaster]
  expr { [$master isBlock] || [$inst findITerm SCD] ne "NULL" || [string match *__df* [$master getName]] }
}
proc is_clock_cell { inst } {
  regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|inv|dlygate4sd[0-9]|dlymetal6s[0-9]s|sdlclkp|dlclkp)_[0-9]+$} \
    [[$inst getMaster] getName]
}
proc is_buffer { inst } {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} \
    [[$inst getMaster] getName]
}

# clock network, from the clock ports to the flops
set nets {}
set stopped {}
foreach port {core_clk reg_clk} {
  lappend nets [[$block findBTerm $port] getNet]
}
for { set next 0 } { $next < [llength $nets] } { incr next } {
  foreach iterm [[lindex $nets $next] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [info exists reached($inst)] } {
      continue
    }
    set reached($inst) 1
    keep $inst
    if { [is_flop $inst] } {
      continue
    }

    # antenna diodes on clock nets load them and drive nothing
    if { [string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]] } {
      continue
    }
    if { ![is_clock_cell $inst] } {
      lappend stopped [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
}
set clock_cells [array size kept]
if { [llength $stopped] > 0 } {
  utl::error FLW 82 "clock network stops at [llength $stopped] cells: [lrange $stopped 0 9]"
}

# chains: buffers from each Q or scan_in to the next SCD, and the gates
# from the last Q to scan_out
proc keep_buffers { net } {
  set reached 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      set reached 1
    } elseif { [is_buffer $inst] && [keep_buffers [[$inst findITerm X] getNet]] } {
      keep $inst
      set reached 1
    }
  }
  return $reached
}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    keep $inst
    keep_buffers [[$inst findITerm Q] getNet]
  }
}
foreach bterm [$block getBTerms] {
  if { [string match {scan_in*} [$bterm getName]] } {
    keep_buffers [$bterm getNet]
  }
  if { [string match {scan_out*} [$bterm getName]] } {
    set driver [[$bterm getNet] getFirstOutput]
    while { $driver ne "NULL" && [[$driver getInst] findITerm SCD] eq "NULL" } {
      set inst [$driver getInst]
      keep $inst
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
  }
}
puts "SDF cells: [array size kept], $clock_cells of them on the clock network"

# filter
# The top cell's INTERCONNECT lines stay where the load is a kept cell or a
# port, except the D, DE and SCE pins of the flops.
set input [open $full_sdf r]
set output [open $::env(SCAN_SDF) w]
set block_lines {}
set in_cell 0
set interconnects 0
while { [gets $input line] >= 0 } {
  if { $line eq " (CELL" } {
    set in_cell 1
    set block_lines [list $line]
    set keep_cell 0
    continue
  }
  if { !$in_cell } {
    puts $output $line
    continue
  }
  if { [regexp {^\s+\(INSTANCE\s*(\S*)\)} $line -> instance] } {
    set keep_cell [expr { $instance eq "" || [info exists kept([unescape $instance])] }]
  }
  if { [regexp {^\s+\(INTERCONNECT (\S+) (\S+) } $line -> from to] } {
    if { [regexp {^(.*)/([^/]+)$} $to -> instance pin] } {
      set instance [unescape $instance]
      if { ![info exists kept($instance)] } {
        continue
      }
      if { $pin in {D DE SCE} && [$kept($instance) findITerm SCD] ne "NULL" } {
        continue
      }
    }
    incr interconnects
  }
  lappend block_lines $line
  if { $line eq " )" } {
    if { $keep_cell } {
      puts $output [join $block_lines \n]
    }
    set in_cell 0
  }
}
close $input
close $output
file delete $full_sdf
puts "SDF interconnects: $interconnects"
