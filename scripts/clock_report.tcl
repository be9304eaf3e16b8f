# Clock insertion delay, skew and register arrivals at one corner

set database $::env(CLOCK_DATABASE)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set clock_names {core_clk reg_clk}
if {[info exists ::env(CLOCK_NAMES)]} {
  set clock_names $::env(CLOCK_NAMES)
}

# one corner per session
# With several corners loaded, a generated clock's latency mixes them.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch -- $corner {
  slow { set cell_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib }
  fast { set cell_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib }
  default { utl::error FLW 20 "unknown corner '$corner': use slow or fast" }
}
read_liberty $cell_lib
foreach lib [lsort [glob $::env(MACRO_VIEWS)/*_TT_1p8V_25C.lib]] {
  read_liberty $lib
}
read_db $database
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

set lines {}
proc say { text } {
  lappend ::lines $text
  puts $text
}

proc signal_inputs { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc signal_outputs { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_buffer { inst } {
  expr {[llength [signal_inputs $inst]] == 1 && [llength [signal_outputs $inst]] == 1}
}

# Walk back from a clock pin through buffers to the port or the clock gate
# that roots its branch. Returns {root depth}.
proc clock_root { iterm } {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $depth]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list [$inst getName] $depth]
    }
    incr depth
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return [list none $depth]
}

# Flops fed by a net, looking through buffers
proc flops_fed_by { net sink_of } {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[dict exists $sink_of [$inst getName]]} {
      lappend found [$inst getName]
    } elseif {[is_buffer $inst]} {
      lappend found {*}[flops_fed_by [[lindex [signal_outputs $inst] 0] getNet] $sink_of]
    }
  }
  return [lsort -unique $found]
}

proc stats { values } {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high]
}

proc ps { ns } {
  format %.0f [expr {$ns * 1000.0}]
}

# sinks of each clock
set sinks {}
set clock_of {}
foreach name $clock_names {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    utl::error FLW 21 "unknown clock '$name'"
  }
  set pins [all_registers -clock $name -clock_pins -edge_triggered]
  if {![llength $pins]} {
    utl::error FLW 22 "clock $name reaches no register"
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
    lassign [clock_root $iterm] root depth
    dict set sinks $name [get_full_name $pin] [list $kind $iterm $root $depth $pin]
    dict set clock_of [get_full_name $pin] $name
  }
}

# Before the tree every sink hangs on its port or on a clock gate, and the
# SDC leaves the clock ideal.
foreach name $clock_names {
  set bare 0
  set total 0
  dict for {pin sink} [dict get $sinks $name] {
    incr total
    if {[lindex $sink 3] == 0} {
      incr bare
    }
  }
  if {$bare == $total} {
    utl::error FLW 23 "clock $name is ideal: none of its $total sinks is behind a clock buffer, so the database has no clock tree"
  }
  if {$bare} {
    utl::error FLW 24 "clock $name: $bare of its $total sinks are behind no clock buffer"
  }
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach name $clock_names {
  if {![[sta::find_clock $name] is_propagated]} {
    utl::error FLW 25 "clock $name is still ideal after the SDC with the tree built"
  }
}
# A routed database is read with its extracted parasitics.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted parasitics ([file tail $::env(CLOCK_SPEF)])"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

say "clock report: $database, corner $corner, late arrivals of the rising edge in ps, $parasitics"

# late rising-edge arrival at every sink
set arrival {}
dict for {name pins} $sinks {
  dict for {pin sink} $pins {
    set time [get_property [lindex $sink 4] arrival_max_rise]
    if {![string is double -strict $time] || $time > 1e6} {
      utl::error FLW 26 "no clock arrival at $pin"
    }
    dict set arrival $pin $time
  }
}

# insertion delay and skew
say "\ninsertion delay and skew"
say [format "%-10s %-6s %6s %7s %7s %7s %7s" clock sinks count min mean max skew]
set flop_mean {}
foreach name $clock_names {
  foreach kind {flop sram} {
    set times {}
    dict for {pin sink} [dict get $sinks $name] {
      if {[lindex $sink 0] eq $kind} {
        lappend times [dict get $arrival $pin]
      }
    }
    if {![llength $times]} {
      if {$kind eq "flop"} {
        utl::error FLW 27 "clock $name has no flop sinks"
      }
      say [format "%-10s %-6s %6d %7s %7s %7s %7s" $name $kind 0 - - - -]
      continue
    }
    lassign [stats $times] count low mean high
    if {$kind eq "flop"} {
      dict set flop_mean $name $mean
    }
    say [format "%-10s %-6s %6d %7s %7s %7s %7s" $name $kind $count [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
  }
}

# slack at this corner, and the slowest edge at a register clock pin
say "\nslack and clock slew"
say [format "setup wns %.3f ns, hold wns %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
set slowest {0.0 none}
dict for {name pins} $sinks {
  dict for {pin sink} $pins {
    set slew [get_property [lindex $sink 4] slew_max_rise]
    if {$slew > [lindex $slowest 0]} {
      set slowest [list $slew $pin]
    }
  }
}
say [format "worst clock pin slew %s ps at %s" [ps [lindex $slowest 0]] [lindex $slowest 1]]

# branches: each clock gate against the free flops
say "\nbranches (flops by the port or clock gate at the root of their branch)"
say [format "%-10s %-32s %6s %7s %7s %7s %9s %6s" clock root flops min mean max "mean-all" depth]
set branch_count 0
set branch_summary {}
foreach name $clock_names {
  set by_root {}
  dict for {pin sink} [dict get $sinks $name] {
    lassign $sink kind iterm root depth
    if {$kind ne "flop"} continue
    dict lappend by_root $root [list [dict get $arrival $pin] $depth]
  }
  foreach root [lsort [dict keys $by_root]] {
    set times {}
    set depths {}
    foreach entry [dict get $by_root $root] {
      lappend times [lindex $entry 0]
      lappend depths [lindex $entry 1]
    }
    lassign [stats $times] count low mean high
    set offset [expr {$mean - [dict get $flop_mean $name]}]
    dict lappend branch_summary $name [list [expr {$high - $low}] $offset]
    say [format "%-10s %-32s %6d %7s %7s %7s %9s %6s" $name $root $count [ps $low] [ps $mean] [ps $high] [ps $offset] \
      "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"]
    incr branch_count
  }
}
if {!$branch_count} {
  utl::error FLW 28 "no branch found"
}
dict for {name entries} $branch_summary {
  set spreads [lmap entry $entries {lindex $entry 0}]
  set offsets [lmap entry $entries {lindex $entry 1}]
  say [format "%s: %d branches, largest spread inside a branch %s ps, branch means %s to %s ps from the clock's mean" \
    $name [llength $entries] [ps [tcl::mathfunc::max {*}$spreads]] [ps [tcl::mathfunc::min {*}$offsets]] \
    [ps [tcl::mathfunc::max {*}$offsets]]]
}

# SRAM clock pins against the flops that capture their read data
set sink_of {}
dict for {name pins} $sinks {
  dict for {pin sink} $pins {
    set inst [[lindex $sink 1] getInst]
    if {[lindex $sink 0] eq "flop"} {
      dict set sink_of [$inst getName] $pin
    }
  }
}
say "\nSRAM clock pins against their face flops (pin minus face flop arrival), and the distance to the pin's driver"
say [format "%-26s %7s %6s %7s %7s %7s %9s %9s %8s" pin arrival faces min mean max "pin-mean" worst "um"]
set farthest_driver 0.0
set sram_count 0
set worst_sram 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {0 1} {
    set pin [$inst getName]/clk$port
    incr sram_count
    if {![dict exists $arrival $pin]} {
      utl::error FLW 29 "SRAM clock pin $pin is on none of the clocks [join $clock_names {, }]"
    }
    set faces {}
    foreach iterm [$inst getITerms] {
      if {[string match "dout$port\\\[*" [[$iterm getMTerm] getName]]} {
        lappend faces {*}[flops_fed_by [$iterm getNet] $sink_of]
      }
    }
    set faces [lsort -unique $faces]
    if {![llength $faces]} {
      utl::error FLW 30 "no face flops found for $pin"
    }
    set times {}
    foreach face $faces {
      lappend times [dict get $arrival [dict get $sink_of $face]]
    }
    lassign [stats $times] count low mean high
    set own [dict get $arrival $pin]
    set worst [expr {abs($own - $low) > abs($own - $high) ? $own - $low : $own - $high}]
    if {abs($worst) > abs($worst_sram)} {
      set worst_sram $worst
    }
    set iterm [$inst findITerm clk$port]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
    set gap [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
    set farthest_driver [expr {max($farthest_driver, $gap)}]
    say [format "%-26s %7s %6d %7s %7s %7s %9s %9s %8.0f" $pin [ps $own] $count [ps $low] [ps $mean] [ps $high] \
      [ps [expr {$own - $mean}]] [ps $worst] $gap]
  }
}
if {!$sram_count} {
  utl::error FLW 31 "no SRAM clock pins in the database"
}
say "largest SRAM pin to face flop difference: [ps $worst_sram] ps, farthest driver [format %.0f $farthest_driver] um"

# port registers: D from an input port, or driving an output port
proc is_sequential { inst } {
  expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}
}

proc registers_after { net sink_of } {
  set found {}
  set visited [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[is_sequential $inst]} {
        if {[[$load getMTerm] getName] in {D DE} && [dict exists $sink_of [$inst getName]]} {
          lappend found [dict get $sink_of [$inst getName]]
        }
        continue
      }
      foreach output [signal_outputs $inst] {
        set next [$output getNet]
        if {$next ne "NULL" && ![dict exists $visited [$next getName]]} {
          dict set visited [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc registers_before { net sink_of } {
  set found {}
  set visited [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
      if {[dict exists $sink_of [$inst getName]]} {
        lappend found [dict get $sink_of [$inst getName]]
      }
      continue
    }
    foreach input [signal_inputs $inst] {
      set next [$input getNet]
      if {$next ne "NULL" && ![dict exists $visited [$next getName]]} {
        dict set visited [$next getName] 1
        lappend queue $next
      }
    }
  }
  return $found
}

say "\nport registers against the mean flop arrival of their clock"
say [format "%-16s %-9s %6s %7s %7s %7s %7s %9s" group clock count min mean max spread "off-mean"]
set groups {
  obs {obs_*} {}
  ref {ref_*} {}
  tdd {tdd_*} {}
  s_axil {s_axil_*} {s_axil_*}
  done_irq {} {done_irq}
}
foreach {group inputs outputs} $groups {
  set found {}
  set port_count 0
  foreach bterm [$block getBTerms] {
    set direction [$bterm getIoType]
    set patterns [expr {$direction eq "INPUT" ? $inputs : ($direction eq "OUTPUT" ? $outputs : {})}]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    incr port_count
    if {$direction eq "INPUT"} {
      lappend found {*}[registers_after [$bterm getNet] $sink_of]
    } else {
      lappend found {*}[registers_before [$bterm getNet] $sink_of]
    }
  }
  set found [lsort -unique $found]
  if {!$port_count || ![llength $found]} {
    utl::error FLW 32 "port group $group has no registers ($port_count ports)"
  }
  set by_clock {}
  foreach pin $found {
    dict lappend by_clock [dict get $clock_of $pin] [dict get $arrival $pin]
  }
  dict for {name times} $by_clock {
    lassign [stats $times] count low mean high
    set reference [dict get $flop_mean $name]
    set off [expr {max(abs($low - $reference), abs($high - $reference))}]
    say [format "%-16s %-9s %6d %7s %7s %7s %7s %9s" $group $name $count [ps $low] [ps $mean] [ps $high] \
      [ps [expr {$high - $low}]] [ps $off]]
  }
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
