# SRAM column 2 um inside the east edge of the core

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {![llength $macros]} {
  error "no macro to place"
}

# Stack height, centred on the core's height. The SRAMs stand 0.96 um (20 M4
# tracks) apart: the lowest pin of fakeram lies 48 nm above its edge, and a
# wire leaving it breaks the M4 spacing to the obstruction of an SRAM that
# abuts it from below.
set gap [expr {round(0.96 * $dbu)}]
set stack [expr {([llength $macros] - 1) * $gap}]
set width 0
foreach inst $macros {
  set master [$inst getMaster]
  incr stack [$master getHeight]
  set width [expr {max($width, [$master getWidth])}]
}

# The pins of fakeram lie on its left edge, so R0 faces them west, towards
# the logic. Every corner is put on the site and row grid first.
set east_gap [expr {round(2.0 * $dbu)}]
set x [expr {[$core xMax] - $east_gap - $width}]
set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
set y [expr {([$core yMin] + [$core yMax] - $stack) / 2}]
set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

# place_macro may move each SRAM by less than a track from the place asked,
# so that its M4 pins lie on the routing tracks; without that the router
# finds no access to them.
set halo [expr {round(2.0 * $dbu)}]
foreach inst [lreverse $macros] {
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  lassign [$inst getLocation] x y
  puts "macro [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] R0"
  incr y [expr {[[$inst getMaster] getHeight] + $gap}]
}
