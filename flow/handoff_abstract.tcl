# abstract, netlists and pin orders of a routed level
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set name [$block getName]
set out $::env(HANDOFF_OUT)

write_abstract_lef -bloat_occupied_layers $out/$name.lef
write_verilog $out/$name.v
write_verilog -include_pwr_gnd $out/${name}_power.v

# pins by the die edge that their shape touches, ordered south to north on the west and
# east edges and west to east on the others; supply straps are no edge pins
set die [$block getDieArea]
set units [$block getDefUnits]
foreach edge {west north south east} {
  set pins($edge) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    error "pin [$bterm getName] has [llength $boxes] shapes, and the pin order takes one"
  }
  set box [lindex $boxes 0]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[llength $edges] != 1} {
    error "pin [$bterm getName] touches the edges {$edges}, not one"
  }
  set edge [lindex $edges 0]
  if {$edge in {west east}} {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  }
  lappend pins($edge) [list $along [$bterm getName] [[$box getTechLayer] getName]]
}
foreach edge {west north south east} {
  set channel [open $out/${name}_pins_$edge.csv w]
  puts $channel "pin,layer,position_um,order"
  set order 0
  foreach pin [lsort -real -index 0 $pins($edge)] {
    lassign $pin along pin_name layer
    puts $channel [format "%s,%s,%.4f,%d" $pin_name $layer $along [incr order]]
  }
  close $channel
}

foreach file [list $name.lef $name.v ${name}_power.v] {
  if {![file exists $out/$file] || [file size $out/$file] == 0} {
    error "$out/$file was not written"
  }
}
