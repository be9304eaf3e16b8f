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

# No padding for the whole design: one site on each side added almost
# half the cell area. The density and the routability mode come from the Makefile, since
# floorplan probes compare them.
set place_arguments [list -density $::env(GLOBAL_PLACE_DENSITY)]
if { $::env(GLOBAL_PLACE_ROUTABILITY) } {
  lappend place_arguments -routability_driven
}
if { $::env(GLOBAL_PLACE_TIMING) } {
  lappend place_arguments -timing_driven
}
# face registers
# The flops that capture a macro's read data (dout0 at the write face,
# dout1 at the read face) and the port-0 registers that drive it are placed
# in the rows in front of their face, under their pins, and held there
# through global placement. A dbRegion fence per face was tried first, but
# global placement diverged (GPL-0304) because it counted the fixed area of
# the whole core against each region. Scan insertion recreates every flop,
# so the cells are found here. Floorplan g holds the capture flops alone,
# in the face rows that it keeps for them; other floorplans only in probes
# that set FACE_REGISTERS.
set face_cells {}
set face_inputs [expr { $::env(FLOORPLAN_CANDIDATE) ne "g" }]
if { $::env(FLOORPLAN_CANDIDATE) eq "g" || ([info exists ::env(FACE_REGISTERS)] && $::env(FACE_REGISTERS)) } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr { round(2.0 * $dbu) }]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]

  proc flop { inst } {
    return [[$inst getMaster] isSequential]
  }
  proc capture_flops { macro pattern } {
    set cells {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![string match $pattern [[$iterm getMTerm] getName]] } {
        continue
      }
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [flop [$load getInst]] } {
          lappend cells [$load getInst]
        }
      }
    }
    return $cells
  }
  # A register drives its pin straight or through one inverter (csb0, web0).
  proc input_registers { macro patterns } {
    set cells {}
    foreach iterm [$macro getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { $net eq "NULL" || ![llength [lmap pattern $patterns { expr { [string match $pattern $name] ? 1 : [continue] } }]] } {
        continue
      }
      set driver [lindex [lmap term [$net getITerms] { expr { [$term isOutputSignal] ? $term : [continue] } }] 0]
      if { $driver eq "" } {
        continue
      }
      set inst [$driver getInst]
      if { [flop $inst] } {
        lappend cells $inst
        continue
      }
      set inputs [lmap term [$inst getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]
      if { [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL" } {
        continue
      }
      foreach term [[[lindex $inputs 0] getNet] getITerms] {
        if { [$term isOutputSignal] && [flop [$term getInst]] } {
          lappend cells $inst [$term getInst]
        }
      }
    }
    return [lsort -unique $cells]
  }
  proc face_side { macro pin } {
    set box [$macro getBBox]
    set pin_box [[$macro findITerm $pin] getBBox]
    return [expr { [$box yMax] - [$pin_box yMax] < [$pin_box yMin] - [$box yMin] ? "north" : "south" }]
  }

  # Obstacles in front of a face: macros and hard blockages over its span
  set obstacles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend obstacles [$blockage getBBox]
    }
  }

  # A face takes the rows between it and the next obstacle, but no more
  # than its cells would fill by half.
  proc face_region { macro face cells } {
    set box [$macro getBBox]
    set low [$box xMin]
    set high [$box xMax]
    set usable [expr { $high - $low - 2 * $::halo }]
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    set wanted [expr { int(ceil(2.0 * $width / $usable)) }]
    set core_ly [$::core yMin]
    if { $face eq "north" } {
      set first [expr { $core_ly + int(ceil(double([$box yMax] + $::halo - $core_ly) / $::row_height)) * $::row_height }]
      set limit [$::core yMax]
      foreach obstacle $::obstacles {
        if { [$obstacle xMin] < $high && [$obstacle xMax] > $low && [$obstacle yMin] >= [$box yMax] } {
          set limit [expr { min($limit, [$obstacle yMin]) }]
        }
      }
      set rows [expr { min($wanted, ($limit - $first) / $::row_height) }]
      set region_box [list $low $first $high [expr { $first + $rows * $::row_height }]]
    } else {
      set first [expr { $core_ly + int(floor(double([$box yMin] - $::halo - $core_ly) / $::row_height)) * $::row_height }]
      set limit $core_ly
      foreach obstacle $::obstacles {
        if { [$obstacle xMin] < $high && [$obstacle xMax] > $low && [$obstacle yMax] <= [$box yMin] } {
          set limit [expr { max($limit, [$obstacle yMax]) }]
        }
      }
      set rows [expr { min($wanted, ($first - $limit) / $::row_height) }]
      set region_box [list $low [expr { $first - $rows * $::row_height }] $high $first]
    }
    set fill [expr { $rows > 0 ? double($width) / ($rows * $usable) : 1e9 }]
    return [list $region_box $rows $fill]
  }

  # Cells go in the order of their pins, each into the row where it lands
  # nearest its pin.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  proc pin_x { cell macro } {
    set positions {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [[$iterm getMTerm] getName] ni {D Q A Y} } {
        continue
      }
      foreach term [$net getITerms] {
        if { [$term getInst] eq $macro } {
          set box [$term getBBox]
          lappend positions [expr { ([$box xMin] + [$box xMax]) / 2 }]
        }
      }
    }
    if { [llength $positions] == 0 } {
      set box [$macro getBBox]
      return [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
    return [lindex [lsort -integer $positions] 0]
  }
  proc place_face { macro cells region_box rows } {
    lassign $region_box low bottom high top
    set core_lx [$::core xMin]
    set cursors [lrepeat $rows $low]
    set order {}
    foreach cell $cells {
      lappend order [list [pin_x $cell $macro] $cell]
    }
    set unplaced 0
    foreach entry [lsort -integer -index 0 $order] {
      lassign $entry target cell
      set width [[$cell getMaster] getWidth]
      set best {}
      for { set row 0 } { $row < $rows } { incr row } {
        set x [expr { max([lindex $cursors $row], $target - $width / 2) }]
        set x [expr { $core_lx + (($x - $core_lx + $::site_width - 1) / $::site_width) * $::site_width }]
        if { $x + $width <= $high && ($best eq "" || abs($x - $target) < abs([lindex $best 1] - $target)) } {
          set best [list $row $x]
        }
      }
      if { $best eq "" } {
        incr unplaced
        continue
      }
      lassign $best row x
      set y [expr { $bottom + $row * $::row_height }]
      $cell setOrient [dict get $::row_orient $y]
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      lappend ::face_cells $cell
      lset cursors $row [expr { $x + $width }]
    }
    return $unplaced
  }

  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set name [lindex [split [$macro getName] "./"] 0]
    set write_cells [capture_flops $macro {dout0*}]
    if { $face_inputs } {
      lappend write_cells {*}[input_registers $macro {din0* wmask0* addr0* csb0 web0}]
    }
    set groups [list read [face_side $macro {dout1[0]}] [capture_flops $macro {dout1*}] \
      write [face_side $macro {din0[0]}] $write_cells]
    foreach { port face cells } $groups {
      lassign [face_region $macro $face $cells] region_box rows fill
      if { $fill > 0.8 } {
        utl::error FLW 30 "the $port face of $name has no room for its [llength $cells] registers"
      }
      set unplaced [place_face $macro $cells $region_box $rows]
      puts [format "Face registers %s %s (%s): %d cells in %d rows, %.0f%% full, %d left to the placer" \
        $name $port $face [llength $cells] $rows [expr { 100 * $fill }] $unplaced]
    }
  }
  puts "Face registers held: [llength $face_cells]"
}

global_placement {*}$place_arguments
foreach cell $face_cells {
  $cell setPlacementStatus PLACED
}

report_design_area
save_stage 6_global_place.odb
