proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc every_other {names first} {
  set picked {}
  for {set index $first} {$index < [llength $names]} {incr index 2} {
    lappend picked [lindex $names $index]
  }
  return $picked
}

# fixed pins spread evenly over the free tracks of one layer within the spans
# given as {start end} pairs along one die edge, in the order given, of the given
# {width depth} or else the least size
proc place_pin_row {names side layer spans {size {}}} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set die [$block getDieArea]
  if {$side eq "left" || $side eq "right"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set free {}
  foreach track $tracks {
    set micron [expr {double($track) / $dbu}]
    foreach span $spans {
      lassign $span start end
      if {$micron >= $start && $micron <= $end} {
        lappend free $micron
        break
      }
    }
  }
  if {[llength $free] < $count} {
    error "place_pin_row: $count pins on $layer, [llength $free] tracks in $spans"
  }
  switch $side {
    left   { set edge [expr {double([$die xMin]) / $dbu}] }
    right  { set edge [expr {double([$die xMax]) / $dbu}] }
    bottom { set edge [expr {double([$die yMin]) / $dbu}] }
    top    { set edge [expr {double([$die yMax]) / $dbu}] }
  }
  set step [expr {double([llength $free]) / $count}]
  set index 0
  foreach name $names {
    set along [lindex $free [expr {int($step * ($index + 0.5))}]]
    if {$side eq "left" || $side eq "right"} {
      set location [list $edge $along]
    } else {
      set location [list $along $edge]
    }
    if {$size ne ""} {
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
    incr index
  }
}

# scan ports of a range of chains, input and output of each chain side by side
proc scan_port_names {first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}

proc without {names removed} {
  set kept {}
  foreach name $names {
    if {[lsearch -exact $removed $name] < 0} {
      lappend kept $name
    }
  }
  return $kept
}

proc macro_names {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc expect_count {names count what} {
  if {[llength $names] != $count} {
    error "floorplan: expected $count $what, found [llength $names]"
  }
}

# rows cut back out of a box given in microns, so that it takes no cells, taps or end caps
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set box_x0 [ord::microns_to_dbu $x0]
  set box_y0 [ord::microns_to_dbu $y0]
  set box_x1 [ord::microns_to_dbu $x1]
  set box_y1 [ord::microns_to_dbu $y1]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $box_y1 || [$bounds yMax] <= $box_y0
        || [$bounds xMin] >= $box_x1 || [$bounds xMax] <= $box_x0} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set start [$bounds xMin]
    set end [$bounds xMax]
    set y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set west_sites [expr {($box_x0 - $start) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_start [expr {$start + (($box_x1 - $start + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($end - $east_start) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

proc block_wires {layers x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "block_wires: no layer $name"
    }
    odb::dbObstruction_create $block $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
}
