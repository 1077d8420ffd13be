read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set signal_top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

proc microns {value} {
  set text [expr {$value / double($::dbu)}]
  regsub {\.0$} $text {} text
  return $text
}

# Shapes are written from the lower left corner of the die, the abstract's
# origin.
proc rect_line {box} {
  lassign $box x0 y0 x1 y1
  set x [$::die xMin]
  set y [$::die yMin]
  return "        RECT [microns [expr {$x0 - $x}]] [microns [expr {$y0 - $y}]] [microns [expr {$x1 - $x}]] [microns [expr {$y1 - $y}]] ;"
}

# The parts of each rectangle that a cut leaves, as rectangles.
proc subtract {rects cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set kept {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend kept $rect
      continue
    }
    if {$cy0 > $y0} {
      lappend kept [list $x0 $y0 $x1 $cy0]
    }
    if {$cy1 < $y1} {
      lappend kept [list $x0 $cy1 $x1 $y1]
    }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} {
      lappend kept [list $x0 $low $cx0 $high]
    }
    if {$cx1 < $x1} {
      lappend kept [list $cx1 $low $x1 $high]
    }
  }
  return $kept
}

# signal pins
# Each pin is cut out of the obstruction of its layer, widened along the
# edge by the layer's spacing, so that the top can reach it from outside.
set signal_terms {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_terms [list [$term getName] $term]
}
set signal_terms [lsort -dictionary -index 0 $signal_terms]

foreach entry $signal_terms {
  lassign $entry name term
  set shapes($name) {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes($name) [list [$layer getName] $rect]
      if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $signal_top} {
        error "abstract: pin $name lies on [$layer getName], above the signal layers"
      }
      lassign $rect x0 y0 x1 y1
      set spacing [$layer getSpacing]
      if {$y0 == [$die yMin] || $y1 == [$die yMax]} {
        set x0 [expr {$x0 - $spacing}]
        set x1 [expr {$x1 + $spacing}]
      }
      if {$x0 == [$die xMin] || $x1 == [$die xMax]} {
        set y0 [expr {$y0 - $spacing}]
        set y1 [expr {$y1 + $spacing}]
      }
      lappend cuts([$layer getName]) [list $x0 $y0 $x1 $y1]
    }
  }
  if {![llength $shapes($name)]} {
    error "abstract: pin $name has no shape"
  }
}

# supply pins
# The supplies leave the block on the layer of their own pins, and every
# strap of that layer becomes a pin shape. The supply layers between it and
# the signal layers are blocked where their straps run.
set supply_layer ""
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set supply_layer [[$box getTechLayer] getName]
    }
  }
}
if {$supply_layer eq ""} {
  error "abstract: the supplies have no pins"
}
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]

set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set supply [$net getName]
  lappend supplies [list $supply [$net getSigType]]
  set straps($supply) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set level [[$box getTechLayer] getRoutingLevel]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq $supply_layer} {
        lappend straps($supply) $rect
      } elseif {$level > $signal_top && $level < $supply_level} {
        lappend obstructions($layer) $rect
      }
    }
  }
  if {![llength $straps($supply)]} {
    error "abstract: $supply has no straps on $supply_layer"
  }
}

# obstructions of the signal layers
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level > $signal_top} {
    continue
  }
  set rects [list $die_box]
  if {[info exists cuts([$layer getName])]} {
    foreach cut $cuts([$layer getName]) {
      set rects [subtract $rects $cut]
    }
  }
  set obstructions([$layer getName]) $rects
}

# LEF
set lef [open $::env(OUTPUT_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS"
puts $lef ""
set design [$block getName]
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

foreach entry $signal_terms {
  lassign $entry name term
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$term getIoType] ;"
  puts $lef "    USE [$term getSigType] ;"
  puts $lef "    PORT"
  foreach shape $shapes($name) {
    lassign $shape layer rect
    puts $lef "      LAYER $layer ;"
    puts $lef [rect_line $rect]
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

foreach entry $supplies {
  lassign $entry supply use
  puts $lef "  PIN $supply"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $supply_layer ;"
  foreach rect $straps($supply) {
    puts $lef [rect_line $rect]
  }
  puts $lef "    END"
  puts $lef "  END $supply"
}

puts $lef "  OBS"
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![info exists obstructions($name)]} {
    continue
  }
  puts $lef "      LAYER $name ;"
  foreach rect $obstructions($name) {
    puts $lef [rect_line $rect]
  }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "abstract: [llength $signal_terms] signal pins, supplies [lmap entry $supplies {lindex $entry 0}] on $supply_layer"
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[info exists obstructions($name)]} {
    puts "abstract: $name [llength $obstructions($name)] obstruction rectangles"
  }
}
