# Scan replacement ahead of global placement
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
open_stage 4_taps.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# flops
# Only plain and enable flops without a reset come out of synthesis. Any
# other register (a reset or set pin, a falling edge) has no scan twin here
# and stops the stage. The SRAMs count as registers too and stay as they are.
set flops {}
set synchronizers {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![regexp {^sky130_fd_sc_hd__e?dfxtp_[0-9]+$} $master] } {
    utl::error FLW 10 "register [$inst getName] is a $master, which has no scan twin"
  }
  # The reset synchronizers stay plain flops outside the chains. In test
  # mode the raw reset port bypasses them, and a chain through them would
  # put scan data on the first stage's output.
  if { [string match "*reset_sync/stage_*" [$inst getName]] } {
    lappend synchronizers [$inst getName]
  } else {
    lappend flops [$inst getName]
  }
}
puts "Flops: [llength $flops] to replace, [llength $synchronizers] synchronizer stages kept"

# swap
# The scan masters have two pins more, so swapMaster refuses them. Each flop
# is rebuilt under its own name and module with its nets, and SCD reads its
# own Q. That holds the bit in shift mode and gives the placer no new net
# until the chains are stitched after global placement.
set replaced [dict create]
set scan_enable_pins {}
foreach name $flops {
  set inst [$block findInst $name]
  set old_master [[$inst getMaster] getName]
  regsub {__(e?)dfxtp_} $old_master {__s\1dfxtp_} new_master
  set module [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $new_master] $name 0 $module]
  foreach { pin net } $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend scan_enable_pins [$inst findITerm SCE]
  set q_net [[$inst findITerm Q] getNet]
  if { $q_net eq "NULL" } {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$inst findITerm Q] connect $q_net
  }
  [$inst findITerm SCD] connect $q_net
  dict incr replaced "$old_master -> $new_master"
}
dict for { swap count } $replaced {
  puts [format "%6d %s" $count $swap]
}

# scan enable
# Wired straight to every SCE pin, scan_en made repair_design reduce that
# net's parasitics again after each repair, and it had not finished after
# 25 minutes. A buffer drives every 24 pins, level by level, until scan_en
# has 24 loads or fewer. The stitch stage replaces this tree with one that
# follows the chains.
proc enable_buffer { name master } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer"]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm X] connect $output
  foreach pin {VPWR VPB} {
    [$buffer findITerm $pin] connect [$block findNet VDD]
  }
  foreach pin {VGND VNB} {
    [$buffer findITerm $pin] connect [$block findNet VSS]
  }
  return $buffer
}

set group_size 24
set sinks $scan_enable_pins
set level 0
set enable_buffers 0
while { [llength $sinks] > $group_size } {
  set inputs {}
  for { set first 0 } { $first < [llength $sinks] } { incr first $group_size } {
    set master [expr { $level == 0 ? "sky130_fd_sc_hd__buf_4" : "sky130_fd_sc_hd__buf_8" }]
    set buffer [enable_buffer "scan_enable_level${level}_group[expr { $first / $group_size }]" $master]
    set output [[$buffer findITerm X] getNet]
    foreach sink [lrange $sinks $first [expr { $first + $group_size - 1 }]] {
      $sink connect $output
    }
    lappend inputs [$buffer findITerm A]
    incr enable_buffers
  }
  set sinks $inputs
  incr level
}
foreach sink $sinks {
  $sink connect $scan_enable
}
puts "Scan enable: $enable_buffers buffers in $level levels"

report_design_area
save_stage 5_scan.odb
