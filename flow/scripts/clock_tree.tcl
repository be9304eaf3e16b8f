# Clock trees for core_clk and reg_clk, then repair at both corners
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 7_detail_place.odb

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set stage_start [clock seconds]
proc elapsed { step } {
  puts "[expr {[clock seconds] - $::stage_start}] s: $step"
}
set cells_before [llength [$block getInsts]]

proc signal_pins { inst direction } {
  set found {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_buffer { inst } {
  expr {[llength [signal_pins $inst in]] == 1 && [llength [signal_pins $inst out]] == 1}
}

proc is_clock_gate { inst } {
  string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]
}

# Flops whose D a net feeds, through buffers
proc flops_fed_by { net } {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      lappend found {*}[flops_fed_by [[signal_pins $inst out] getNet]]
    }
  }
  return $found
}

# SRAM clock pins
# The tree builder would put the macro clock pins on a tree of their own,
# clocked early against the flops. They stay off the tree, and each is
# hung afterwards on a free leaf that arrives with its face flops (the
# flops that capture its read data).
set sram_faces {}
foreach instance {u_cap_obs u_cap_ref u_spec_res u_spec_ref u_spec_noise u_twiddle u_window} {
  set macro [find_macro $instance]
  foreach port {0 1} {
    set faces {}
    foreach iterm [$macro getITerms] {
      if {[string match "dout$port\\\[*" [[$iterm getMTerm] getName]]} {
        lappend faces {*}[flops_fed_by [$iterm getNet]]
      }
    }
    if {![llength $faces]} {
      utl::error FLW 40 "no face flops found for [$macro getName]/clk$port"
    }
    set pin [$macro findITerm clk$port]
    dict set sram_faces [$macro getName] $port [list [lsort -unique $faces] [[$pin getNet] getName]]
    $pin disconnect
  }
}

# tree
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets -apply_ndr none

# The tree builder balances gated branches against free ones in whole
# buffers at its own estimate. Its delay buffers come out, and the branches
# are balanced below on the timer's arrivals instead.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match *delaybuf_* [$inst getName]] && [is_buffer $inst]} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}

# port buffers
# A clock port's driver would otherwise see the whole trunk to the
# tree's root in the middle of the die.
foreach port {core_clk reg_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list $x 10.0] -buffer_name ${port}_port_buffer
}

detailed_placement
elapsed "tree built"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branches
# Each sink is labelled with the port or clock gate at the root of its
# branch, and each net with the labels of the sinks below it.
proc label_sinks { net label } {
  if {[dict exists $::below [$net getName]]} {
    return [dict get $::below [$net getName]]
  }
  set labels {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_buffer $inst]} {
      lappend labels {*}[label_sinks [[signal_pins $inst out] getNet] $label]
    } elseif {[is_clock_gate $inst]} {
      if {[[$load getMTerm] getName] eq "CLK"} {
        lappend labels {*}[label_sinks [[$inst findITerm GCLK] getNet] [$inst getName]]
      }
    } else {
      dict set ::sink_label [$inst getName]/[[$load getMTerm] getName] $label
      lappend labels $label
    }
  }
  set labels [lsort -unique $labels]
  dict set ::below [$net getName] $labels
  return $labels
}

set ::below {}
set ::sink_label {}
foreach port {core_clk reg_clk} {
  label_sinks [[$block findBTerm $port] getNet] $port
}

# the timer's clock pins, by cell and pin name
set clock_pin {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# SRAM pins onto the free tree
# A leaf within 300 um of the pin whose flops arrive with the face flops
# is taken. The wire to the pin is counted at 0.2 ps a um.
set leaves {}
dict for {name labels} $::below {
  if {$labels ne {core_clk}} continue
  set net [$block findNet $name]
  set pins {}
  foreach load [$net getITerms] {
    set key [[$load getInst] getName]/[[$load getMTerm] getName]
    if {[$load isInputSignal] && [dict exists $clock_pin $key]} {
      lappend pins [dict get $clock_pin $key]
    }
  }
  if {[llength $pins]} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    dict set leaves $name [list $x $y [mean_arrival $pins]]
  }
}

set micron [$block getDbUnitsPerMicron]
dict for {macro_name ports} $sram_faces {
  set macro [$block findInst $macro_name]
  dict for {port entry} $ports {
    lassign $entry faces clock_net
    set face_pins {}
    foreach face $faces {
      set key [$face getName]/CLK
      if {![dict exists $::sink_label $key] || [dict get $::sink_label $key] ne $clock_net} {
        utl::error FLW 41 "face flop [$face getName] of $macro_name is not on the free tree of $clock_net"
      }
      lappend face_pins [dict get $clock_pin $key]
    }
    set face_mean [mean_arrival $face_pins]
    set pin [$macro findITerm clk$port]
    lassign [$pin getAvgXY] found pin_x pin_y
    # Where the face flops sit on gated branches only, the nearest free leaf
    # can lie farther away, so the search widens in steps.
    set best {}
    foreach radius {300.0 600.0 1000.0} {
      dict for {name leaf} $leaves {
        lassign $leaf x y arrival
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
        if {$distance > $radius} continue
        set cost [expr {abs($arrival + 0.0002 * $distance - $face_mean)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $name $distance $arrival]
        }
      }
      if {[llength $best]} break
    }
    if {![llength $best]} {
      utl::error FLW 44 "no leaf of $clock_net within 1000 um of $macro_name/clk$port"
    }
    lassign $best cost name distance arrival
    $pin connect [$block findNet $name]
    puts [format "%s/clk%s on %s, %.0f um away, leaf %.3f ns against face flops %.3f ns" \
      $macro_name $port $name $distance $arrival $face_mean]
  }
}
estimate_parasitics -placement

# Labels again, with the SRAM pins on the free branch
set ::below {}
set ::sink_label {}
foreach port {core_clk reg_clk} {
  label_sinks [[$block findBTerm $port] getNet] $port
}

# the timer's pins of each branch
set branch_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::sink_label $key]} {
    utl::error FLW 42 "clock pin $key is on no clock tree"
  }
  dict lappend branch_pins [dict get $::sink_label $key] $pin
}

# Delay goes in front of the highest cells that serve one branch only, so
# that a clock gate stays at the root of its branch. Where one branch is a
# whole clock, it goes in front of the cells that the port buffer drives.
proc branch_heads { label } {
  set heads {}
  dict for {name labels} $::below {
    if {$labels ne [list $label]} continue
    set net [$::block findNet $name]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    set inst [$driver getInst]
    set input [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [signal_pins $inst in]}]
    if {[dict get $::below [[$input getNet] getName]] ne [list $label]} {
      lappend heads $input
    }
  }
  if {![llength $heads]} {
    set port_buffer [[lindex [[[$::block findBTerm $label] getNet] getITerms] 0] getInst]
    foreach load [[[signal_pins $port_buffer out] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend heads $load
      }
    }
  }
  return $heads
}

proc branch_mean { label } {
  mean_arrival [dict get $::branch_pins $label]
}

# Each new buffer goes 8 um from the cell it drives towards its own
# driver, so that legalizing a long chain does not scatter it.
set ::delay_count 0
set ::chain {}
proc add_delay { label cell } {
  set added {}
  set micron [$::block getDbUnitsPerMicron]
  foreach head [branch_heads $label] {
    lassign [[$head getInst] getLocation] x y
    lassign [[[[$head getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
    set share [expr {min(1.0, 8.0 * $micron / max(hypot($driver_x - $x, $driver_y - $y), 1.0))}]
    set x [expr {($x + ($driver_x - $x) * $share) / $micron}]
    set y [expr {($y + ($driver_y - $y) * $share) / $micron}]
    insert_buffer -load_pins [get_pins [[$head getInst] getName]/[[$head getMTerm] getName]] \
      -buffer_cell $cell -buffer_name clock_delay -location [list $x $y]
    dict set ::below [[$head getNet] getName] [list $label]
    set buffer [[[$head getNet] getFirstOutput] getInst]
    dict lappend ::chain $label [$buffer getName]
    lappend added $buffer
  }
  incr ::delay_count [llength $added]
  return $added
}

proc report_branches { title } {
  puts "\n$title"
  dict for {label pins} $::branch_pins {
    puts [format "  %-30s %5d sinks, mean late arrival %.3f ns" $label [llength $pins] [branch_mean $label]]
  }
}

report_branches "branches after the tree"

# balance
# Every branch, reg_clk's too, is brought to the latest branch's mean
# arrival at the slow corner, in whole clkbuf_8 steps and then with one
# buffer of the size that comes nearest. The sizes' delays are measured on
# the first branch that needs one. The timer follows an inserted buffer on
# its own, but a swapped cell needs the parasitics estimated again.
set ::delay_table {}
proc balance_branch { label target } {
  set start [branch_mean $label]
  set mean $start
  set step 0.0
  set count 1
  while {$target - $mean > max($step, 0.1)} {
    for {set i 0} {$i < $count} {incr i} {
      add_delay $label sky130_fd_sc_hd__clkbuf_8
    }
    set before $mean
    set mean [branch_mean $label]
    set step [expr {($mean - $before) / $count}]
    if {$step <= 0.01 || $::delay_count > 400} {
      utl::error FLW 43 "delay on branch $label does not move its arrival"
    }
    set count [expr {max(1, int(($target - $mean) / $step))}]
  }

  set remaining [expr {$target - $mean}]
  if {![dict size $::delay_table] && $remaining > 0.05} {
    set last [add_delay $label sky130_fd_sc_hd__clkbuf_16]
    foreach size {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2} {
      foreach inst $last {
        replace_cell [get_cells [$inst getName]] $size
      }
      estimate_parasitics -placement
      dict set ::delay_table $size [expr {[branch_mean $label] - $mean}]
    }
    puts "delay of one buffer: $::delay_table"
    set cell [nearest_delay $remaining]
    foreach inst $last {
      replace_cell [get_cells [$inst getName]] $cell
    }
    estimate_parasitics -placement
  } elseif {[dict size $::delay_table]} {
    set cell [nearest_delay $remaining]
    if {abs($remaining - [dict get $::delay_table $cell]) < abs($remaining)} {
      add_delay $label $cell
    }
  }
  puts [format "  %-30s %.3f to %.3f ns" $label $start [branch_mean $label]]
}

proc nearest_delay { remaining } {
  set best {}
  dict for {cell delay} $::delay_table {
    if {![llength $best] || abs($remaining - $delay) < [lindex $best 0]} {
      set best [list [expr {abs($remaining - $delay)}] $cell]
    }
  }
  return [lindex $best 1]
}

# Swapping the size of a chain buffer moves its branch by 0.03 to 0.06 ns
# either way, finer than a whole buffer.
proc trim_branch { label target } {
  if {![dict exists $::chain $label]} {
    return
  }
  set start [branch_mean $label]
  for {set round 0} {$round < 2} {incr round} {
    set remaining [expr {$target - [branch_mean $label]}]
    if {abs($remaining) < 0.02} break
    set changed 0
    foreach name [dict get $::chain $label] {
      set current [[[$::block findInst $name] getMaster] getName]
      set best [list [expr {abs($remaining)}] $current]
      dict for {cell delay} $::delay_table {
        set left [expr {$remaining - $delay + [dict get $::delay_table $current]}]
        if {abs($left) < [lindex $best 0]} {
          set best [list [expr {abs($left)}] $cell]
        }
      }
      set cell [lindex $best 1]
      if {$cell ne $current} {
        set remaining [expr {$remaining - [dict get $::delay_table $cell] + [dict get $::delay_table $current]}]
        replace_cell [get_cells $name] $cell
        set changed 1
      }
      if {abs($remaining) < 0.015} break
    }
    if {!$changed} break
    estimate_parasitics -placement
  }
  puts [format "  %-30s %.3f to %.3f ns" $label $start [branch_mean $label]]
}

proc latest_branch {} {
  set latest 0.0
  dict for {label pins} $::branch_pins {
    set latest [expr {max($latest, [branch_mean $label])}]
  }
  return $latest
}

set target [latest_branch]
dict for {label pins} $branch_pins {
  balance_branch $label $target
}
detailed_placement
estimate_parasitics -placement
report_branches "branches after the first pass"

# Legalizing moves the new buffers, so a second pass trims what that shifted.
set target [latest_branch]
dict for {label pins} $branch_pins {
  balance_branch $label $target
}
detailed_placement
estimate_parasitics -placement
report_branches "branches after the second pass"

# The branches without a chain, the deepest ones, set the final target.
set fixed {}
dict for {label pins} $branch_pins {
  if {![dict exists $::chain $label]} {
    lappend fixed [branch_mean $label]
  }
}
if {[llength $fixed]} {
  set target [tcl::mathfunc::max {*}$fixed]
}
dict for {label pins} $branch_pins {
  trim_branch $label $target
}
detailed_placement
estimate_parasitics -placement
report_branches "branches balanced, [format %.3f $target] ns"
puts "inserted $::delay_count delay buffers"
elapsed "branches balanced"

# clock buffers
set clock_buffers 0
foreach net [$block getNets] {
  if {[dict exists $::below [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      incr clock_buffers
    }
  }
}
puts "clock buffers: $clock_buffers"

# The SDC counts its port budgets from the real arrivals once the tree is in.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_slack "after the tree"

# electrical rules and timing
set cells [llength [$block getInsts]]
repair_design -verbose
elapsed "repair_design"
puts "repair_design added [expr {[llength [$block getInsts]] - $cells}] cells"

set cells [llength [$block getInsts]]
repair_timing -setup -setup_margin 0.05 -repair_tns 50 -verbose
elapsed "setup repair"
puts "setup repair added [expr {[llength [$block getInsts]] - $cells}] cells"

set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05 -verbose
elapsed "hold repair"
puts "hold repair added [expr {[llength [$block getInsts]] - $cells}] cells"

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Legalizing and mirroring move what repair placed (hold once fell to
# -0.03 ns at the fast corner here), so each repair runs once more where
# its slack is still negative.
set again 0
if {[sta::worst_slack -max] < 0.0} {
  set cells [llength [$block getInsts]]
  repair_timing -setup -setup_margin 0.05 -repair_tns 50 -verbose
  puts "second setup repair added [expr {[llength [$block getInsts]] - $cells}] cells"
  set again 1
}
if {[sta::worst_slack -min] < 0.0} {
  set cells [llength [$block getInsts]]
  repair_timing -hold -hold_margin 0.05 -verbose
  puts "second hold repair added [expr {[llength [$block getInsts]] - $cells}] cells"
  set again 1
}
if {$again} {
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
report_slack "after repair_timing"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_design_area
puts "stage cells: $cells_before before, [llength [$block getInsts]] after, [expr {[clock seconds] - $stage_start}] s"

save_stage 8_clock_tree.odb
