# Clock trees for core_clk and reg_clk, then repair at both corners
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 7_detail_place.odb

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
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

proc is_register { inst } {
  expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}

proc location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / $::micron}] [expr {$y / $::micron}]
}

proc distance { a b } {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid { points } {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

proc connect_supply { inst } {
  foreach pin {VPWR VPB} {
    [$inst findITerm $pin] connect [$::block findNet VDD]
  }
  foreach pin {VGND VNB} {
    [$inst findITerm $pin] connect [$::block findNet VSS]
  }
}

proc move_to { iterm net } {
  $iterm disconnect
  $iterm connect $net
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

# Registers that a port reaches through logic, or that reach a port
proc port_registers { bterm } {
  set found {}
  set start [$bterm getNet]
  set visited [dict create [$start getName] 1]
  set queue [list $start]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set next {}
    if {$output} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[is_register $inst]} {
        lappend found $inst
        continue
      }
      foreach input [signal_pins $inst in] {
        lappend next [$input getNet]
      }
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[is_register $inst]} {
          if {[[$load getMTerm] getName] in {D DE}} {
            lappend found $inst
          }
          continue
        }
        foreach pin [signal_pins $inst out] {
          lappend next [$pin getNet]
        }
      }
    }
    foreach net $next {
      if {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
        dict set visited [$net getName] 1
        lappend queue $net
      }
    }
  }
  return $found
}

# clocks and gates
foreach port {core_clk reg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 45 "no clock port $port"
  }
  set port_net($port) [$bterm getNet]
}
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && [regexp {^(u_[a-z_]+)_clock_gate/u_cell$} [$inst getName] -> unit]} {
    if {[[$inst findITerm CLK] getNet] ne $port_net(core_clk)} {
      utl::error FLW 46 "clock gate [$inst getName] is not clocked from the core_clk port"
    }
    dict set gates $unit $inst
  }
}
if {![dict size $gates]} {
  utl::error FLW 47 "no clock gate u_*_clock_gate/u_cell found"
}

# The clock family of a clock pin before the tree: a port or a unit gate
proc family_of { iterm } {
  set net [$iterm getNet]
  foreach port {core_clk reg_clk} {
    if {$net eq $::port_net($port)} {
      return $port
    }
  }
  dict for {unit gate} $::gates {
    if {$net eq [[$gate findITerm GCLK] getNet]} {
      return $unit
    }
  }
  return {}
}

# port registers
set interfaces {
  obs {obs_*}
  ref {ref_*}
  tdd {tdd_*}
  s_axil {s_axil_* done_irq}
}
set port_group {}
set port_pins {}
foreach {interface patterns} $interfaces {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    foreach inst [port_registers $bterm] {
      if {[[$inst getMaster] isBlock]} continue
      dict set port_group [$inst getName] $interface
      dict lappend port_pins [$inst getName] $pin
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 48 "no port registers found for the $interface interface"
  }
}

# status registers
# Registers that register commands write must see every command edge, so
# they hang on one leaf of the free core_clk, with the spare flops for
# stepping-B change 2 (below).
set status_pins {}
set reduce_status {}
set reduce_pins {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} continue
  if {[regexp {^u_core_interface/(events|events_clear_pulse|[a-z_]+_command_pulse|reduce_status_(?!level)[a-z_]+)(\\\[|\$)} [$inst getName] -> register]} {
    set pin [$inst findITerm CLK]
    if {[family_of $pin] ne "core_clk"} {
      utl::error FLW 49 "status register [$inst getName] is not on the free core_clk"
    }
    lappend status_pins $pin
    if {[string match reduce_status_* $register]} {
      lappend reduce_status [location $pin]
      lappend reduce_pins $pin
    }
  }
}
if {![llength $status_pins] || ![llength $reduce_status]} {
  utl::error FLW 50 "no status registers found in u_core_interface"
}

# spare flops
set spare_flops {}
set group_families {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set pin [$inst findITerm CLK]
    set family [family_of $pin]
    if {$family eq ""} {
      utl::error FLW 51 "spare flop [$inst getName] is on no known clock"
    }
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
    dict lappend group_families $group $family
    lappend spare_flops [list $pin $family]
  }
}
if {![llength $spare_flops]} {
  utl::error FLW 52 "no spare flops found (spare_gNNN_*)"
}
# The groups at the register block hold one spare flop on each clock.
# Their core_clk flops within 150 um of the reduce status registers are
# the ones for change 2, and join the status leaf. The rest stay free
# spares, since a longer leaf would break the clock slew limit.
set loose_spares {}
set status_spares {}
set reduce_centre [centroid $reduce_status]
foreach entry $spare_flops {
  lassign $entry pin family
  regexp {^(spare_g[0-9]+)_} [[$pin getInst] getName] -> group
  set families [dict get $group_families $group]
  if {$family eq "core_clk" && "reg_clk" in $families && [distance [location $pin] $reduce_centre] <= 150.0} {
    lappend status_pins $pin
    lappend reduce_pins $pin
    lappend status_spares [[$pin getInst] getName]
  } else {
    lappend loose_spares $entry
  }
}
if {![llength $status_spares]} {
  utl::error FLW 53 "no core_clk spare flop of a register block group within 150 um of the reduce status registers"
}

# SRAM clock pins and their face flops (the flops that capture read data)
set sram_pins {}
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
    if {[family_of $pin] ne "core_clk"} {
      utl::error FLW 54 "[$macro getName]/clk$port is not on the free core_clk"
    }
    lappend sram_pins [list $pin [lsort -unique $faces]]
  }
}

# off the clock nets
# SRAM pins, spare flops and the status registers are hung on the tree
# once it is built.
foreach entry $sram_pins {
  [lindex $entry 0] disconnect
}
foreach entry $loose_spares {
  [lindex $entry 0] disconnect
}
foreach pin $status_pins {
  $pin disconnect
}
puts "off the tree: [llength $sram_pins] SRAM pins, [llength $loose_spares] spare flops,\
  [llength $status_pins] status pins (spare flops [join $status_spares {, }])"

# port registers by their pins
# A register more than 100 um from the centre of its pins moves to a point
# 10 um inside the edge there, if rows lie there. In floorplan g that
# point is in a routing channel, and the register stays where placement
# put it.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
proc in_rows { x y } {
  foreach box $::row_boxes {
    lassign $box low_x low_y high_x high_y
    if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
      return 1
    }
  }
  return 0
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] \
  [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]]
set moved 0
dict for {name pins} $port_pins {
  set inst [$block findInst $name]
  lassign [centroid $pins] x y
  lassign $core_box low_x low_y high_x high_y
  set x [expr {min(max($x, $low_x + 10.0), $high_x - 10.0)}]
  set y [expr {min(max($y, $low_y + 10.0), $high_y - 10.0)}]
  if {[distance [location [$inst findITerm CLK]] [list $x $y]] > 100.0 && [in_rows $x $y]} {
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "port registers: [dict size $port_group], $moved moved to their pins"
# Face rows in floorplan g are the only rows near their faces and fill up
# with tree cells, so legalization may move cells as far as after repair.
detailed_placement -max_displacement {600 500}

# obstacles
# Clock cells go on the nearest point outside the SRAMs and the keep-out,
# so that legalizing does not carry them across a macro.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
      [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
}
# Soft blockages cover rows that take buffers, so only hard ones count.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

proc legal_spot { x y } {
  lassign $::core_box low_x low_y high_x high_y
  for {set round 0} {$round < 3} {incr round} {
    set x [expr {min(max($x, $low_x + 5.0), $high_x - 5.0)}]
    set y [expr {min(max($y, $low_y + 5.0), $high_y - 5.0)}]
    foreach box $::obstacles {
      lassign $box left bottom right top
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
      set moves [list [list [expr {$x - $left}] [expr {$left - 5.0}] $y] \
        [list [expr {$right - $x}] [expr {$right + 5.0}] $y] \
        [list [expr {$y - $bottom}] $x [expr {$bottom - 5.0}]] \
        [list [expr {$top - $y}] $x [expr {$top + 5.0}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] gap x y
    }
  }
  list $x $y
}

# tree cells
set cell_count 0
proc place_cell { master name spot } {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 55 "could not create $name"
  }
  connect_supply $inst
  put_cell $inst $spot
  incr ::cell_count
  return $inst
}

proc put_cell { inst spot } {
  lassign [legal_spot {*}$spot] x y
  $inst setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
  $inst setPlacementStatus PLACED
}

# A net takes its driver's name with _net, because a Verilog netlist with
# a net and a cell of one name is refused by Yosys.
proc new_net { name } {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}

# Splits points {x y item} in two along the longer side, where the two
# halves' spread is least.
proc split_two { points } {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set values [lmap point $sorted {lindex $point $axis}]
  set count [llength $values]
  set sums {0.0}
  set squares {0.0}
  foreach value $values {
    lappend sums [expr {[lindex $sums end] + $value}]
    lappend squares [expr {[lindex $squares end] + $value * $value}]
  }
  set best {}
  for {set k 1} {$k < $count} {incr k} {
    set left [expr {[lindex $squares $k] - [lindex $sums $k] ** 2 / $k}]
    set right_sum [expr {[lindex $sums end] - [lindex $sums $k]}]
    set right [expr {[lindex $squares end] - [lindex $squares $k] - $right_sum ** 2 / ($count - $k)}]
    # Even halves win ties, so that a uniform spread splits in the middle.
    set cost [expr {$left + $right + 1e-6 * abs($count - 2 * $k)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $k]
    }
  }
  set k [lindex $best 1]
  list [lrange $sorted 0 $k-1] [lrange $sorted $k end]
}

proc span { points } {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

proc bisect { points most span } {
  if {[llength $points] <= 1 || ([llength $points] <= $most && [span $points] <= $span)} {
    return [list $points]
  }
  lassign [split_two $points] left right
  concat [bisect $left $most $span] [bisect $right $most $span]
}

# Groups of fewer than `least` points join the nearest larger group.
proc merge_small { groups least } {
  set large {}
  set small {}
  foreach group $groups {
    if {[llength $group] >= $least} {
      lappend large $group
    } else {
      lappend small $group
    }
  }
  if {![llength $large]} {
    return [list [concat {*}$groups]]
  }
  set centres [lmap group $large {centroid $group}]
  foreach group $small {
    set here [centroid $group]
    set nearest 0
    for {set i 1} {$i < [llength $large]} {incr i} {
      if {[distance $here [lindex $centres $i]] < [distance $here [lindex $centres $nearest]]} {
        set nearest $i
      }
    }
    lset large $nearest [concat [lindex $large $nearest] $group]
  }
  return $large
}

# Drives a group of points {x y iterm} from a new cell at their centre;
# returns the new cell's input as a point.
proc drive_group { group master name } {
  set spot [centroid $group]
  set inst [place_cell $master $name $spot]
  set net [new_net $name]
  [$inst findITerm X] connect $net
  foreach point $group {
    move_to [lindex $point 2] $net
  }
  list {*}[legal_spot {*}$spot] [$inst findITerm A]
}

# Drives nodes {x y pins} from clkbuf_16 cells side by side at a centre,
# each cell with at most 300 fF of star wire (met3, 0.215 fF a um) and
# inputs; returns the cells' inputs as one node.
proc drive_stage { nodes spot name } {
  lassign [legal_spot {*}$spot] x y
  set subsets {{}}
  set load 0.0
  foreach node [lsort -real -index 3 [lmap node $nodes {list {*}$node [distance $node [list $x $y]]}]] {
    set added [expr {0.215 * [lindex $node 3] + 8.0 * [llength [lindex $node 2]]}]
    if {[llength [lindex $subsets end]] && $load + $added > 300.0} {
      lappend subsets {}
      set load 0.0
    }
    lset subsets end [concat [lindex $subsets end] [list [lrange $node 0 2]]]
    set load [expr {$load + $added}]
  }
  set inputs {}
  set index 0
  foreach subset $subsets {
    set cell [place_cell sky130_fd_sc_hd__clkbuf_16 ${name}_$index [list $x $y]]
    set net [new_net ${name}_$index]
    [$cell findITerm X] connect $net
    foreach node $subset {
      foreach pin [lindex $node 2] {
        move_to $pin $net
      }
    }
    lappend inputs [$cell findITerm A]
    incr index
  }
  list $x $y $inputs
}

# regions
# Every flop of a clock hangs on a region: up to 160 flops of one unit
# gate (or of a free clock) within 300 um, or an interface's port
# registers. A region's head (a copy of the unit's gate, or a buffer on a
# free clock) drives its drivers and they its leaves, so every flop sits
# three cells below the top tree.
set region_flops 160
set region_span 300.0
set regions {}
proc add_region { name clock unit sinks } {
  lappend ::regions [dict create name $name clock $clock unit $unit sinks $sinks]
}

foreach family [list core_clk reg_clk {*}[dict keys $gates]] {
  if {$family in {core_clk reg_clk}} {
    set net $port_net($family)
  } else {
    set net [[[dict get $gates $family] findITerm GCLK] getNet]
  }
  set clock [expr {$family eq "reg_clk" ? "reg_clk" : "core_clk"}]
  set by_interface {}
  set rest {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_clock_gate $inst]} continue
    if {[$inst findITerm CLK] ne $load} {
      utl::error FLW 56 "[$inst getName]/[[$load getMTerm] getName] on $family is no register clock pin"
    }
    if {[dict exists $port_group [$inst getName]]} {
      dict lappend by_interface [dict get $port_group [$inst getName]] $load
    } else {
      lappend rest [list {*}[location $load] $load]
    }
  }
  dict for {interface loads} $by_interface {
    add_region $interface $clock $family $loads
  }
  if {[llength $rest]} {
    foreach group [merge_small [bisect $rest $region_flops $region_span] 16] {
      add_region $family $clock $family [lmap point $group {lindex $point 2}]
    }
  }
}

# SRAM pins, the status registers and far spare flops hang on leaves of
# their own, placed by them and fed from a free region's driver once the
# tree is built (see below).
set hangers {}
set index 0
foreach entry $sram_pins {
  lassign $entry pin faces
  lappend hangers [dict create name sram_$index sinks [list $pin] faces [lmap face $faces {$face findITerm CLK}] clock core_clk]
  incr index
}

# The status registers lie in two clusters, the reduce status registers at
# the east end of the register block and the event and command registers
# at its west end, about 340 um apart on rev A (run ce_hold). One leaf over
# both reached 188 ps of clock slew at tt against 150 ps, also with a
# driver of its own (run gr_c4b), so each cluster gets a leaf. The reduce
# status registers and the spare flops for change 2 stay together on the
# first; the others join the nearer leaf, found by two-means from the
# reduce status centre and the status register farthest from it.
set reduce_spot [centroid [lmap pin $reduce_pins {location $pin}]]
set other_spot {}
set farthest -1.0
foreach pin $status_pins {
  set gap [distance [location $pin] $reduce_spot]
  if {$gap > $farthest} {
    set farthest $gap
    set other_spot [location $pin]
  }
}
for {set round 0} {$round < 10} {incr round} {
  set near_reduce $reduce_pins
  set near_other {}
  foreach pin $status_pins {
    if {$pin in $reduce_pins} continue
    if {[distance [location $pin] $other_spot] < [distance [location $pin] $reduce_spot]} {
      lappend near_other $pin
    } else {
      lappend near_reduce $pin
    }
  }
  if {![llength $near_other]} break
  set reduce_spot [centroid [lmap pin $near_reduce {location $pin}]]
  set other_spot [centroid [lmap pin $near_other {location $pin}]]
}
lappend hangers [dict create name status sinks $near_reduce faces {} clock core_clk]
if {[llength $near_other]} {
  lappend hangers [dict create name status_other sinks $near_other faces {} clock core_clk]
}
puts [format "status leaves: %d pins by the reduce status registers at (%.0f, %.0f), %d pins at (%.0f, %.0f)" \
  [llength $near_reduce] {*}$reduce_spot [llength $near_other] {*}$other_spot]

# leaves that spare flops may take, with their families
set leaf_spots {}

# heads and local trees
# A region's head is a copy of its unit's gate, or a small buffer on a
# free clock, with clkbuf_16 drivers beside it for the leaves, so that the
# gate itself drives one short wire.
set gate_uses {}
set region_index 0
foreach region $regions {
  set unit [dict get $region unit]
  set clock [dict get $region clock]
  set sinks [dict get $region sinks]
  set points [lmap sink $sinks {list {*}[location $sink] $sink}]
  set prefix "${clock}_region_$region_index"
  set spot [centroid $points]

  # head
  if {$unit in {core_clk reg_clk}} {
    set head [place_cell sky130_fd_sc_hd__clkbuf_2 ${prefix}_head $spot]
    set head_net [new_net ${prefix}_head]
    [$head findITerm X] connect $head_net
    set head_input [$head findITerm A]
  } else {
    set gate [dict get $gates $unit]
    if {![dict exists $gate_uses $unit]} {
      set head $gate
      set head_net [[$gate findITerm GCLK] getNet]
      replace_cell [get_cells [$gate getName]] sky130_fd_sc_hd__sdlclkp_4
    } else {
      set copy [dict get $gate_uses $unit]
      set head [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4] "[$gate getName]_$copy"]
      connect_supply $head
      foreach pin {GATE SCE} {
        [$head findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set head_net [new_net "[[[$gate findITerm GCLK] getNet] getName]_$copy"]
      [$head findITerm GCLK] connect $head_net
    }
    put_cell $head $spot
    dict incr gate_uses $unit
    set head_input [$head findITerm CLK]
    $head_input disconnect
  }

  # leaves
  set leaf_groups [bisect $points 20 60.0]
  set leaves {}
  set index 0
  foreach group $leaf_groups {
    set leaf [drive_group $group sky130_fd_sc_hd__clkbuf_8 ${prefix}_leaf_$index]
    lappend leaves [list [lindex $leaf 0] [lindex $leaf 1] [list [lindex $leaf 2]]]
    set plain [expr {![dict exists $interfaces [dict get $region name]]}]
    lappend leaf_spots [list [lindex $leaf 0] [lindex $leaf 1] $unit [[[[lindex $leaf 2] getInst] findITerm X] getNet] $plain]
    incr index
  }
  lassign [drive_stage $leaves $spot ${prefix}_driver] x y drivers
  foreach pin $drivers {
    $pin connect $head_net
  }
  lappend roots($clock) [list {*}[legal_spot {*}$spot] $head_input]
  dict set region head [$head getName]
  dict set region drivers [lmap pin $drivers {[$pin getInst] getName}]
  lset regions $region_index $region
  incr region_index
}
puts "regions: $region_index, [dict size $gate_uses] gated units with [expr {[tcl::mathop::+ {*}[dict values $gate_uses]] - [dict size $gate_uses]}] gate copies"

# top trees
# The region heads of a clock are split into groups of about twelve. Each
# group is driven from clkbuf_16 cells at its centre, and all groups from
# cells at the centre of the groups, so every head sits behind the port
# buffer, a centre cell and a group cell. A repeater goes on the trunk
# every 1,600 um.
foreach clock {core_clk reg_clk} {
  set groups [bisect $roots($clock) 12 1e9]
  set nodes {}
  set index 0
  foreach group $groups {
    lappend nodes [drive_stage [lmap root $group {list [lindex $root 0] [lindex $root 1] [list [lindex $root 2]]}] \
      [centroid $group] ${clock}_group_$index]
    incr index
  }
  set top [drive_stage $nodes [centroid $nodes] ${clock}_centre]

  set bterm [$block findBTerm $clock]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_spot [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {[$box yMin] / $micron + 10.0}]]
  lassign $top end_x end_y loads
  set length [distance $port_spot [list $end_x $end_y]]
  set steps [expr {max(1, int(ceil($length / 1600.0)))}]
  for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
    set share [expr {double($step) / $steps}]
    set spot [list [expr {[lindex $port_spot 0] + ($end_x - [lindex $port_spot 0]) * $share}] \
      [expr {[lindex $port_spot 1] + ($end_y - [lindex $port_spot 1]) * $share}]]
    set name [expr {$step == 0 ? "${clock}_port_buffer" : "${clock}_trunk_$step"}]
    set cell [place_cell sky130_fd_sc_hd__clkbuf_16 $name $spot]
    set net [new_net $name]
    [$cell findITerm X] connect $net
    foreach load $loads {
      move_to $load $net
    }
    set loads [list [$cell findITerm A]]
  }
  move_to [lindex $loads 0] $port_net($clock)
  foreach iterm [$port_net($clock) getITerms] {
    if {$iterm ne [lindex $loads 0]} {
      utl::error FLW 57 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still on the $clock port"
    }
  }
  puts "$clock: [llength $roots($clock)] heads in [llength $groups] groups, [expr {$steps - 1}] repeaters"
}

# spare flops
# Each takes the nearest leaf of its own family. A spare with no such
# leaf within 100 um takes the nearest leaf of its clock, and one with
# none within 150 um gets a leaf of its own.
set spare_distances {}
set far_spares {}
foreach entry $loose_spares {
  lassign $entry pin family
  set here [location $pin]
  set own {}
  set any {}
  foreach leaf $leaf_spots {
    lassign $leaf x y leaf_family net plain
    set gap [distance $here [list $x $y]]
    if {$plain && $leaf_family eq $family && (![llength $own] || $gap < [lindex $own 0])} {
      set own [list $gap $net]
    }
    if {$plain && ($leaf_family eq "reg_clk") == ($family eq "reg_clk") && (![llength $any] || $gap < [lindex $any 0])} {
      set any [list $gap $net]
    }
  }
  if {![llength $own] || ([lindex $own 0] > 100.0 && [lindex $any 0] < [lindex $own 0])} {
    set own $any
  }
  if {![llength $own] || [lindex $own 0] > 150.0} {
    lappend hangers [dict create name spare_[llength $far_spares] sinks [list $pin] faces {} \
      clock [expr {$family eq "reg_clk" ? "reg_clk" : "core_clk"}]]
    lappend far_spares [[$pin getInst] getName]
    continue
  }
  $pin connect [lindex $own 1]
  lappend spare_distances [lindex $own 0]
}
puts [format "spare flops: %d on leaves, farthest %.0f um from its leaf buffer; %d on leaves of their own" \
  [llength $spare_distances] [tcl::mathfunc::max {*}$spare_distances] [llength $far_spares]]

# hanger leaves, fed below
set hanger_leaves {}
foreach hanger $hangers {
  set points [lmap sink [dict get $hanger sinks] {list {*}[location $sink] $sink}]
  set leaf [drive_group $points sky130_fd_sc_hd__clkbuf_4 [dict get $hanger clock]_hanger_[dict get $hanger name]]
  lappend hanger_leaves [list {*}$leaf $hanger]
}

detailed_placement -max_displacement {600 500}
elapsed "tree built, $cell_count clock cells"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timer's clock pins, by cell and pin name
set clock_pin {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
}

proc sink_arrival { iterm } {
  set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::clock_pin $key]} {
    utl::error FLW 59 "$key is no register clock pin in the timer"
  }
  get_property [dict get $::clock_pin $key] arrival_max_rise
}

proc mean { values } {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc percentile { values share } {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

# Each region's sinks aim at the median of the core_clk regions.
proc region_target {} {
  set means {}
  foreach region $::regions {
    if {[dict get $region clock] eq "core_clk"} {
      lappend means [mean [lmap sink [dict get $region sinks] {sink_arrival $sink}]]
    }
  }
  percentile $means 0.5
}

proc report_regions { title } {
  set target [region_target]
  set errors {}
  foreach region $::regions {
    lappend errors [expr {[mean [lmap sink [dict get $region sinks] {sink_arrival $sink}]] - $target}]
  }
  puts [format "%s: core_clk regions at %.3f ns, region means %+.3f to %+.3f ns from it" $title \
    $target [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}

# Taps: nets of the free tree of a clock (the drivers of free flop regions
# among them), with the driver's output arrival and the pins' places.
proc taps { clock } {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^${clock}_(port_buffer|trunk_|line_|centre_|group_|region_\[0-9\]+_driver_)" $name]} continue
    if {[regexp {_driver_} $name]} {
      regexp {_region_([0-9]+)_} $name -> index
      if {[dict get [lindex $::regions $index] name] ne "core_clk" && $clock eq "core_clk"} continue
    }
    set net [[$inst findITerm X] getNet]
    set places [lmap iterm [$net getITerms] {location $iterm}]
    lappend found [list $net [get_property [get_pins $name/X] arrival_max_rise] $places]
  }
  return $found
}

# tree cells by level, as named above
set level_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(core_clk|reg_clk)_(centre|group)_[0-9_]+$} $name -> clock level] ||
      [regexp {^(core_clk|reg_clk)_region_[0-9]+_(driver|leaf)_[0-9]+$} $name -> clock level]} {
    dict lappend level_cells $level,$clock $name
  }
}
foreach region $regions {
  dict lappend level_cells head,[dict get $region clock] [dict get $region head]
}

# sizes
# A light stage is hardly slower in a small buffer, so the ladder for the
# heads, the drivers and the leaves of single pins ends in a clock delay
# cell. Flop leaves carry enough load to be sized in fine steps.
set ladders {
  buffer {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s25_2}
  leaf {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
  gate {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}

proc ladder_of { name } {
  if {[is_clock_gate [$::block findInst $name]]} {
    return [dict get $::ladders gate]
  }
  dict get $::ladders [expr {[regexp {_(leaf_[0-9]+|hanger_status(_other)?)$} $name] ? "leaf" : "buffer"}]
}

proc output_pin { name } {
  get_pins $name/[expr {[is_clock_gate [$::block findInst $name]] ? "GCLK" : "X"}]
}

proc output_arrival { name } {
  get_property [output_pin $name] arrival_max_rise
}

proc output_slew { name } {
  get_property [output_pin $name] slew_max_rise
}

proc leaf_mean { name } {
  mean [lmap sink [leaf_sinks $name] {sink_arrival $sink}]
}

proc leaf_slew { name } {
  tcl::mathfunc::max {*}[lmap sink [leaf_sinks $name] {
    get_property [dict get $::clock_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]] slew_max_rise
  }]
}

proc leaf_sinks { name } {
  set sinks {}
  foreach load [[[[$::block findInst $name] findITerm X] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend sinks $load
    }
  }
  return $sinks
}

# Every cell of a level is tried at each size of its ladder, and then
# takes the size that brings its output (a leaf: its sinks) nearest an
# aim, keeping the slew within the limit (or, where no size does, taking
# the size with the least slew). Without a given aim, each
# clock's aim is the earliest output that nine in ten of its cells can
# reach, since most start at full size. A swap drops the parasitics of the
# cell's nets, so they are estimated again after each step.
proc clock_of { name } {
  expr {[string match reg_clk_* $name] ? "reg_clk" : "core_clk"}
}

set parasitics_source -placement
proc size_level { names aims measure slew limit } {
  set tried {}
  for {set step 0} {$step < 4} {incr step} {
    foreach name $names {
      set ladder [ladder_of $name]
      replace_cell [get_cells $name] [lindex $ladder [expr {min($step, [llength $ladder] - 1)}]]
    }
    estimate_parasitics $::parasitics_source
    foreach name $names {
      dict lappend tried $name [list [$measure $name] [$slew $name]]
    }
  }
  if {![llength $aims]} {
    set earliest {}
    foreach name $names {
      set usable [lmap entry [dict get $tried $name] {expr {[lindex $entry 1] <= $limit ? [lindex $entry 0] : 1e9}}]
      dict lappend earliest [clock_of $name] [tcl::mathfunc::min {*}$usable]
    }
    set aims [lmap name $names {percentile [dict get $earliest [clock_of $name]] 0.9}]
  }
  foreach name $names aim $aims {
    set ladder [ladder_of $name]
    set best {}
    set step 0
    foreach entry [dict get $tried $name] {
      lassign $entry value edge
      set size [lindex $ladder [expr {min($step, [llength $ladder] - 1)}]]
      set cost [expr {abs($value - $aim) + ($edge > $limit ? 100.0 + $edge : 0.0)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $size]
      }
      incr step
    }
    replace_cell [get_cells $name] [lindex $best 1]
  }
  estimate_parasitics $::parasitics_source
  return [lindex $aims 0]
}

# hanger leaves
# Each takes the driver of a free region (or, on reg_clk, the driver of any
# region) whose arrival with the leaf's own delay, about 0.25 ns, and the
# wire at 0.3 ps a um comes nearest its target (an SRAM pin: the mean of
# its face flops), at 0.5 ps a um of penalty for distance and 0.2 ns for
# each hanger that a driver already feeds. The sizes below make up for
# the drivers' added load.
set core_target [region_target]
set hanger_distances {}
set fed {}
foreach entry $hanger_leaves {
  lassign $entry x y input hanger
  set clock [dict get $hanger clock]
  if {[llength [dict get $hanger faces]]} {
    set aim [mean [lmap face [dict get $hanger faces] {sink_arrival $face}]]
  } else {
    set aim $core_target
  }
  set best {}
  foreach candidate [taps $clock] {
    lassign $candidate net arrival places
    if {![regexp {_driver_} [$net getName]]} continue
    set gap [tcl::mathfunc::min {*}[lmap place $places {distance $place [list $x $y]}]]
    set shared [expr {[dict exists $fed [$net getName]] ? [dict get $fed [$net getName]] : 0}]
    set cost [expr {abs($arrival + 0.25 + 0.0003 * $gap - $aim) + 0.0005 * $gap + 0.2 * $shared}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $net $gap]
    }
  }
  if {![llength $best]} {
    utl::error FLW 60 "no driver to feed the leaf of [dict get $hanger name]"
  }
  dict incr fed [[lindex $best 1] getName]

  # status feed
  # The status leaf's clkbuf_16 landed 154 um from its driver (rev A), so
  # its input net was long and shared with the driver's ten other loads,
  # and its 295 ps input slew left 19 status pins at 188 ps at tt. Its own
  # driver now goes beside it on the region head's net, at the depth of the
  # other drivers, and is sized with them.
  set feed [lindex $best 1]
  if {[dict get $hanger name] in {status status_other}} {
    set driver [[$feed getFirstOutput] getInst]
    regexp {^(.*_region_[0-9]+_driver)_} [$driver getName] -> prefix
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set cell [place_cell sky130_fd_sc_hd__clkbuf_16 ${prefix}_$index [list $x $y]]
    set feed [new_net ${prefix}_$index]
    [$cell findITerm X] connect $feed
    [$cell findITerm A] connect [[lindex [signal_pins $driver in] 0] getNet]
    dict lappend level_cells driver,core_clk [$cell getName]
    # Far spare flops choose their drivers after this, and must leave the
    # status leaf's net alone, so it counts as ten hangers already.
    dict set fed [$feed getName] 10
    puts [format "status leaf: own driver %s beside it, %.0f um from %s" [$cell getName] \
      [lindex $best 2] [$driver getName]]
  }
  $input connect $feed
  dict set hanger_distances [dict get $hanger name] [lindex $best 2]
}
estimate_parasitics -placement

report_regions "before balancing"
foreach level {centre group head driver} {
  set names {}
  foreach clock {core_clk reg_clk} {
    if {[dict exists $level_cells $level,$clock]} {
      lappend names {*}[dict get $level_cells $level,$clock]
    }
  }
  size_level $names {} output_arrival output_slew 0.5
}
set flop_leaves [dict get $level_cells leaf,core_clk]
set target [size_level $flop_leaves {} leaf_mean leaf_slew 0.22]
set names {}
set aims {}
foreach entry $hanger_leaves {
  set hanger [lindex $entry 3]
  if {[dict get $hanger clock] ne "core_clk"} continue
  lappend names [[[lindex $entry 2] getInst] getName]
  if {[llength [dict get $hanger faces]]} {
    lappend aims [mean [lmap face [dict get $hanger faces] {sink_arrival $face}]]
  } else {
    lappend aims $target
  }
}
size_level $names $aims leaf_mean leaf_slew 0.22
report_regions "core_clk balanced"
foreach entry $hanger_leaves {
  set hanger [lindex $entry 3]
  if {![llength [dict get $hanger faces]]} continue
  set own [mean [lmap sink [dict get $hanger sinks] {sink_arrival $sink}]]
  set faces [mean [lmap face [dict get $hanger faces] {sink_arrival $face}]]
  puts [format "  %-8s %+.3f ns against its face flops, fed over %.0f um" [dict get $hanger name] \
    [expr {$own - $faces}] [dict get $hanger_distances [dict get $hanger name]]]
}

# reg_clk delay
# reg_clk's tree is small and next to its port, so a line of buffers at its
# root brings it to core_clk's arrival, and its leaves are sized to the
# core_clk aim. Paths between the clocks are timed with one core_clk
# period.
set reg_sinks {}
foreach region $regions {
  if {[dict get $region clock] eq "reg_clk"} {
    lappend reg_sinks {*}[dict get $region sinks]
  }
}
set shortfall [expr {$target - [mean [lmap sink $reg_sinks {sink_arrival $sink}]]}]
set port_buffer [$block findInst reg_clk_port_buffer]
set line [expr {max(0, int(round($shortfall / 0.25)))}]
set spot [location [$port_buffer findITerm X]]
for {set index 0} {$index < $line} {incr index} {
  set net [[$port_buffer findITerm X] getNet]
  set cell [place_cell sky130_fd_sc_hd__clkbuf_8 reg_clk_line_$index \
    [list [lindex $spot 0] [expr {[lindex $spot 1] + 5.0 * ($index + 1)}]]]
  set line_net [new_net reg_clk_line_$index]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      move_to $load $line_net
    }
  }
  [$cell findITerm X] connect $line_net
  [$cell findITerm A] connect $net
}
puts [format "reg_clk: %.3f ns behind core_clk, %d buffers in its line" $shortfall $line]
detailed_placement -max_displacement {600 500}
estimate_parasitics -placement
set names [dict get $level_cells leaf,reg_clk]
foreach entry $hanger_leaves {
  if {[dict get [lindex $entry 3] clock] eq "reg_clk"} {
    lappend names [[[lindex $entry 2] getInst] getName]
  }
}
size_level $names [lrepeat [llength $names] $target] leaf_mean leaf_slew 0.22
report_regions "balanced"
elapsed "tree balanced"

# checks
# The reduce status registers and the spare flops for change 2 must share
# one leaf, every status register must hang on one of at most two status
# leaves below no gate, and each interface's port registers on one region.
set reduce_nets [lsort -unique [lmap pin $reduce_pins {[$pin getNet] getName}]]
if {[llength $reduce_nets] != 1} {
  utl::error FLW 61 "reduce status registers and their spare flops on [llength $reduce_nets] leaves: $reduce_nets"
}
set status_nets [lsort -unique [lmap pin $status_pins {[$pin getNet] getName}]]
if {[llength $status_nets] > 2} {
  utl::error FLW 61 "status registers on [llength $status_nets] leaves: $status_nets"
}
foreach status_net $status_nets {
  set net [$block findNet $status_net]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {[is_clock_gate $driver]} {
      utl::error FLW 62 "status leaf $status_net lies below [$driver getName]"
    }
    set net [[lindex [signal_pins $driver in] 0] getNet]
  }
  if {$net ne $port_net(core_clk)} {
    utl::error FLW 63 "status leaf $status_net does not reach the core_clk port"
  }
}
foreach {interface patterns} $interfaces {
  set heads {}
  foreach region $regions {
    foreach sink [dict get $region sinks] {
      set name [[$sink getInst] getName]
      if {[dict exists $port_group $name] && [dict get $port_group $name] eq $interface} {
        lappend heads [dict get $region head]
      }
    }
  }
  if {[llength [lsort -unique $heads]] != 1} {
    utl::error FLW 64 "port registers of $interface on [llength [lsort -unique $heads]] regions"
  }
}
puts "status leaves [join $status_nets {, }]: [llength $status_pins] pins, below no gate"

detailed_placement -max_displacement {600 500}

# sizes on the global route
# The placement estimate draws every clock net straight across the SRAMs,
# but the router must take the top tree's long nets round them (0.17 pF
# became 0.41 pF on one centre net), so the late branches come out up to
# 1 ns behind. The tree is routed here and every level sized again on the
# routed parasitics. Sizing changes no connection, so the routes stay valid.
source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
global_route -congestion_iterations 50 -allow_congestion
set parasitics_source -global_routing
estimate_parasitics -global_routing
report_regions "on the global route"
foreach level {centre group head driver} {
  set names {}
  foreach clock {core_clk reg_clk} {
    if {[dict exists $level_cells $level,$clock]} {
      lappend names {*}[dict get $level_cells $level,$clock]
    }
  }
  size_level $names {} output_arrival output_slew 0.5
}
set target [size_level $flop_leaves {} leaf_mean leaf_slew 0.22]
set names {}
set aims {}
foreach entry $hanger_leaves {
  set hanger [lindex $entry 3]
  lappend names [[[lindex $entry 2] getInst] getName]
  if {[llength [dict get $hanger faces]]} {
    lappend aims [mean [lmap face [dict get $hanger faces] {sink_arrival $face}]]
  } else {
    lappend aims $target
  }
}
lappend names {*}[dict get $level_cells leaf,reg_clk]
lappend aims {*}[lrepeat [llength [dict get $level_cells leaf,reg_clk]] $target]
size_level $names $aims leaf_mean leaf_slew 0.22
report_regions "balanced on the global route"
foreach region $regions {
  if {![dict exists $interfaces [dict get $region name]]} continue
  puts [format "  %-8s port registers %+.3f ns from the core_clk regions" [dict get $region name] \
    [expr {[mean [lmap sink [dict get $region sinks] {sink_arrival $sink}]] - [region_target]}]]
}
foreach entry $hanger_leaves {
  set hanger [lindex $entry 3]
  if {![llength [dict get $hanger faces]]} continue
  set own [mean [lmap sink [dict get $hanger sinks] {sink_arrival $sink}]]
  set faces [mean [lmap face [dict get $hanger faces] {sink_arrival $face}]]
  puts [format "  %-8s %+.3f ns against its face flops" [dict get $hanger name] [expr {$own - $faces}]]
}
set parasitics_source -placement
elapsed "tree sized on the global route"

detailed_placement -max_displacement {600 500}
estimate_parasitics -placement
set clock_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(core_clk|reg_clk)_} [$inst getName]]} {
    incr clock_cells
  }
}
puts "clock cells: $clock_cells buffers, [expr {[tcl::mathop::+ {*}[dict values $gate_uses]]}] clock gates"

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

detailed_placement -max_displacement {600 500}
optimize_mirroring
estimate_parasitics -placement

# Legalizing and mirroring move what repair placed, so each repair runs
# once more where its slack is still negative.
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
  detailed_placement -max_displacement {600 500}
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
