# Bump feed points for the IR-drop check: points on each bump's own M9 straps under its 16 um pad
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::fie_bumps first_x first_y columns rows pitch
set pad_half 8.0

# M9 strap centres of each supply net
array set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
        [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}]]
    }
  }
}

array set points {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set found 0
    foreach strap $straps($net) {
      lassign $strap centre low high half_width
      if {abs($centre - $x) + $half_width > $pad_half} continue
      foreach dy {-6.0 0.0 6.0} {
        if {$y + $dy < $low || $y + $dy > $high} continue
        lappend points($net) [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
        incr found
      }
    }
    if {!$found} {
      error "no $net strap under the bump at $x $y"
    }
  }
}

set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "# Feed points of fie_top: $columns x $rows bumps at $pitch um, written by the power grid step"
puts $file {[power]}
foreach net {VDD VSS} {
  puts $file "sources.$net = \[\n  [join $points($net) ",\n  "]\n\]"
}
close $file
