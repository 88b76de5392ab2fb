# gcell usage and capacity of each routing layer, as the global route left them in the database
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  puts stderr "gcell_usage: $::env(CONGESTION_ODB) holds no gcell grid, so it was saved before the global route"
  exit 1
}

set out [open $::env(CONGESTION_OUT) w]
set die [$block getDieArea]
puts $out "source $::env(CONGESTION_ODB)"
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $out "grid_x $grid_x"
puts $out "grid_y $grid_y"

# one row of gcells per line, south to north
set layers 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set capacity_rows {}
  set usage_rows {}
  set total 0.0
  for {set y 0} {$y < [llength $grid_y]} {incr y} {
    set capacity_row {}
    set usage_row {}
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
      set capacity [$grid getCapacity $layer $x $y]
      lappend capacity_row $capacity
      lappend usage_row [$grid getUsage $layer $x $y]
      set total [expr {$total + $capacity}]
    }
    lappend capacity_rows $capacity_row
    lappend usage_rows $usage_row
  }
  if {$total == 0} {
    continue
  }
  incr layers
  puts $out "layer [$layer getName] [$layer getDirection] [$layer getPitch]"
  foreach capacity_row $capacity_rows usage_row $usage_rows {
    puts $out "capacity $capacity_row"
    puts $out "usage $usage_row"
  }
}
if {$layers == 0} {
  puts stderr "gcell_usage: no routing layer of $::env(CONGESTION_ODB) has gcell capacity"
  exit 1
}

# macros and partitions, whose obstructions take their layers' tracks
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set blocked {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [lsearch $blocked [$layer getName]] < 0} {
      lappend blocked [$layer getName]
    }
  }
  set box [$inst getBBox]
  puts $out "block [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $blocked"
}

# supply rails and straps, whose tracks count as used
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        puts $out "strap [$layer getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}
close $out
