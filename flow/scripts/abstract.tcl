# LEF abstract
read_db $::env(FLOW_BUILD)/final.odb
set abstract $::env(FLOW_BUILD)/views/tufa_aclr.lef
write_abstract_lef -bloat_occupied_layers $abstract

# keep-out
# The abstract covers every occupied layer with one rectangle. The keep-out
# is opened again below met4, so that the chip can place its monitor there.
# It is the one hard blockage in the die's southeast corner; the others
# cover routing channels.
set block [ord::get_db_block]
set die [$block getDieArea]
set um [expr { double([$block getDbUnitsPerMicron]) }]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] } {
    lappend keepout $box
  }
}
if { [llength $keepout] != 1 } {
  utl::error FLW 61 "expected one hard blockage in the southeast corner as the keep-out, found [llength $keepout]"
}
set keepout [lindex $keepout 0]
set open_rects [format "RECT 0 0 %.3f %.3f ;\n     RECT %.3f %.3f %.3f %.3f ;" \
  [expr { [$keepout xMin] / $um }] [expr { [$die yMax] / $um }] \
  [expr { [$keepout xMin] / $um }] [expr { [$keepout yMax] / $um }] \
  [expr { [$die xMax] / $um }] [expr { [$die yMax] / $um }]]

set file [open $abstract]
set text [read $file]
close $file
foreach layer {nwell pwell li1 met1 met2 met3} {
  set pattern "(LAYER $layer ;\n\\s+)RECT\\s+0 0 \[0-9.\]+ \[0-9.\]+ ;"
  if { ![regsub $pattern $text "\\1$open_rects" text] } {
    utl::error FLW 63 "no full obstruction on $layer in the abstract"
  }
}
set file [open $abstract w]
puts -nonewline $file $text
close $file
puts "abstract: keep-out open on nwell, pwell, li1 and met1 to met3"
