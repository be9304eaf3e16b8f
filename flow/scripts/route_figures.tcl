# Figures of a global-route database in a session of its own: the crowded
# square, detours, electrical rules and slack on the global route's
# parasitics, and the status leaf's clock slew
set ::clock_tree_built 1
if {[info exists ::env(ROUTE_TYPICAL)] && $::env(ROUTE_TYPICAL)} {
  # typical corner alone, for the clock slew limit that sign-off checks at tt
  set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  foreach lib [lsort [glob $::env(MACRO_VIEWS)/*_TT_1p8V_25C.lib]] {
    read_liberty $lib
  }
  set corners {default}
} else {
  source $::env(FLOW_ROOT)/flow/scripts/load.tcl
  set corners {slow fast}
}
read_db $::env(ROUTE_DATABASE)
read_sdc $::env(FUNC_SDC)
source $::platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# square at (900, 300)
# Cells count where their centre lies, taps and fill left out, and their
# area is taken against the square's rows.
set square [list [expr {900 * $dbu}] [expr {300 * $dbu}] [expr {1100 * $dbu}] [expr {500 * $dbu}]]
lassign $square left bottom right top
set cells 0
set diodes 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(tap|fill|decap)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match *__diode_* [$master getName]]} {
    incr diodes
  }
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
  set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
  if {$width > 0 && $height > 0} {
    set rows [expr {$rows + double($width) * $height}]
  }
}
puts [format "square at (900, 300): %d cells, %.1f%% of its rows, %d diodes" $cells [expr {100.0 * $area / $rows}] $diodes]

# detours
# Guide length is the sum of each guide's longer side. A net counts as
# detoured with guides over three times its pins' half perimeter plus
# 500 um.
set detoured {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getGuides]] == 0} continue
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  set perimeter [expr {($x1 - $x0) + ($y1 - $y0)}]
  if {$length > 3 * $perimeter + 500 * $dbu} {
    lappend detoured [list [$net getName] [expr {double($length) / $dbu}] [expr {double($perimeter) / $dbu}]]
  }
}
puts "detoured nets: [llength $detoured]"
foreach entry [lrange [lsort -real -decreasing -index 1 $detoured] 0 9] {
  puts [format "  %s: %.0f um of guides, half perimeter %.0f um" {*}$entry]
}

# electrical rules and slack on the global route
estimate_parasitics -global_routing
foreach corner $corners {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner $corner
  set text [sta::redirect_string_end]
  set section {}
  set counts [dict create slew 0 capacitance 0]
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)$} [string trim $line] -> section]} continue
    if {![string match "*(VIOLATED)*" $line]} continue
    if {$section eq ""} {
      utl::error FLW 74 "violator line outside a section in the $corner report: $line"
    }
    dict incr counts $section
  }
  puts [format "%s: %d slew pins, %d capacitance pins" $corner [dict get $counts slew] [dict get $counts capacitance]]
  puts [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $corner [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# status leaf
# Worst slew over both edges at its register pins, in ns from the timer,
# over the session's corners (the slow one where there are two)
set net [$block findNet core_clk_hanger_status_net]
if {$net eq "NULL"} {
  utl::error FLW 75 "no status leaf net core_clk_hanger_status_net"
}
set worst 0.0
set pins 0
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr pins
}
set driver [[$net getFirstOutput] getInst]
set input [[lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
set feed 0.0
foreach iterm [$input getITerms] {
  if {[$iterm getInst] ne $driver} continue
  set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
  set feed [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts [format "status leaf: %d pins, worst slew %.1f ps, %s (%s) input slew %.1f ps from %s, %d pins on that net" \
  $pins [expr {1000 * $worst}] [$driver getName] [[$driver getMaster] getName] \
  [expr {1000 * $feed}] [$input getName] [llength [$input getITerms]]]
