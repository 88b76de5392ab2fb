# clock wires estimated on M5, where the tree is routed, not at the platform's mean
set_wire_rc -clock -layer M5

# SRAM clock pins leave their gated clocks while the tree is built: on them the tree
# builder would make a macro tree of its own, clocked well before the registers
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]

    # The port's clock gate goes beside the pin: placed for its enable, it sat up to
    # 100 ps of wire away, and the SRAM then needed that much more hold on every input.
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set pin_box [$iterm getBBox]
      set macro_box [$inst getBBox]
      set gap [ord::microns_to_dbu 1.5]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set to_west [expr {$x - [$macro_box xMin]}]
      set to_east [expr {[$macro_box xMax] - $x}]
      set to_south [expr {$y - [$macro_box yMin]}]
      set to_north [expr {[$macro_box yMax] - $y}]
      set nearest [lindex [lsort -integer [list $to_west $to_east $to_south $to_north]] 0]
      if {$nearest == $to_west} {
        set x [expr {[$macro_box xMin] - $gap - [[[$driver getInst] getMaster] getWidth]}]
      } elseif {$nearest == $to_east} {
        set x [expr {[$macro_box xMax] + $gap}]
      } elseif {$nearest == $to_south} {
        set y [expr {[$macro_box yMin] - $gap}]
      } else {
        set y [expr {[$macro_box yMax] + $gap}]
      }
      [$driver getInst] setLocation $x $y

      # The wrapper's gate drives an SRAM clock pin, which an x2 gate takes 88 ps to switch
      # at the slow corner: a stronger gate of the same pins brings the SRAM clock nearer the flops'.
      set stronger [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
      if {[[[$driver getInst] getMaster] getName] ne $::env(SRAM_CLOCK_GATE)} {
        [$driver getInst] swapMaster $stronger
      }
    }
    $iterm disconnect
  }
}
utl::report "SRAM clock pins set aside for the tree: [llength $::sram_clock_pins]"

# The gates that clock whole partitions stand together at the spine centre, where the
# tree's root is, so that each partition's branch starts from one point.
if {[info exists ::env(CLOCK_ROOT)]} {
  lassign $::env(CLOCK_ROOT) root_x root_y
  set root_gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend root_gates $inst
        break
      }
    }
  }
  set step [ord::microns_to_dbu 1.08]
  set x [expr {[ord::microns_to_dbu $root_x] - [llength $root_gates] * $step / 2}]
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
    $gate setLocation $x [ord::microns_to_dbu $root_y]
    $gate setPlacementStatus PLACED
    incr x $step
  }
  detailed_placement

  # held there: left free, later legalization and repair moved them up to 105 um away
  foreach gate $root_gates {
    $gate setPlacementStatus FIRM
  }
  utl::report "Partition clock gates at the spine centre: [llength $root_gates]"
}

# Each register group's gate goes to the centre of the registers it clocks, so that its
# branch of the tree starts from the middle of its sinks. Left where the placer put it,
# near its enable's logic, a gate sat at one end of its group.
if {[info exists ::env(GROUP_GATES_AT_CENTRE)] && $::env(GROUP_GATES_AT_CENTRE)} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach load [$net getITerms] {
      set sink [$load getInst]
      if {$sink eq $inst || ![$load isInputSignal] || [[$sink getMaster] isBlock]} {
        continue
      }
      lassign [$sink getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
    if {$sinks < 2} {
      continue
    }
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    incr moved
  }
  detailed_placement
  utl::report "Register group clock gates at their groups' centres: $moved"
}
