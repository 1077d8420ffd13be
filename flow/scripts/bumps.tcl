read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# The bump array is centred on the die, with as many columns and rows as have
# their landings on it, and VDD and VSS alternate along both axes.
set pitch $::env(BUMP_PITCH)
set landing $::env(BUMP_LANDING)
set columns [expr {int(($die_width - $landing) / $pitch) + 1}]
set rows [expr {int(($die_height - $landing) / $pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]

# M9 straps of each supply as {x ymin ymax width}
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
        [expr {[$box getDX] / double($dbu)}]]
    }
  }
}

# Each bump feeds every strap of its net under its landing, at the centre
# and near both ends of the landing, since M9 alone is too resistive to
# take the current from a single point.
set points(VDD) {}
set points(VSS) {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set fed 0
    foreach strap $straps($net) {
      lassign $strap strap_x strap_ymin strap_ymax strap_width
      if {abs($strap_x - $x) > $landing / 2.0} {
        continue
      }
      foreach dy [list [expr {-0.4 * $landing}] 0 [expr {0.4 * $landing}]] {
        set point_y [expr {min(max($y + $dy, $strap_ymin), $strap_ymax)}]
        lappend points($net) [list $strap_x $point_y $strap_width]
      }
      incr fed
    }
    if {!$fed} {
      error "bumps: no $net strap under the bump at $x $y"
    }
  }
}
puts [format "bumps: %d by %d at %.1f um from (%.3f %.3f), %d VDD and %d VSS points" \
  $columns $rows $pitch $x0 $y0 [llength $points(VDD)] [llength $points(VSS)]]

# sources for sign-off
set toml [open $::env(BUILD_DIR)/bumps.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \["
  foreach point $points($net) {
    puts $toml [format {  ["M9", %.3f, %.3f],} {*}[lrange $point 0 1]]
  }
  puts $toml "\]"
}
close $toml

# the same sources for the flow's own grid analysis
foreach net {VDD VSS} volts [list $::env(SUPPLY_VOLTAGE) 0] {
  set vsrc [open $::env(BUILD_DIR)/$net.vsrc w]
  foreach point $points($net) {
    puts $vsrc [format "%.3f, %.3f, %.3f, %s" {*}$point $volts]
  }
  close $vsrc
}
