# Taps of fie_top

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short row segments
# The partitions cut the rows beside them into segments of 8.4 to 12 um in the west and east columns, and
# the tap command puts a tap at both ends of each, 8,460 taps in all. Within half the 25 um tap distance
# one tap serves the whole segment, as it serves 12.5 um on either side of it in a full row, so each such
# segment keeps only its tap at the die's edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(12.5 * $dbu)}]
set die [$block getDieArea]

set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  set tap [$inst getBBox]
  dict lappend taps [$tap yMin] [list [$tap xMin] [$tap xMax] $inst]
}

set removed 0
set segments 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] > $reach || ![dict exists $taps [$box yMin]]} continue
  set ends {}
  foreach tap [dict get $taps [$box yMin]] {
    lassign $tap low high inst
    if {$low >= [$box xMin] && $high <= [$box xMax]} {
      set edge [expr {min($low - [$die xMin], [$die xMax] - $high)}]
      lappend ends [list $edge $inst]
    }
  }
  if {[llength $ends] < 2} continue
  incr segments
  foreach end [lrange [lsort -integer -index 0 $ends] 1 end] {
    odb::dbInst_destroy [lindex $end 1]
    incr removed
  }
}
puts "taps: $removed taken out of $segments row segments of at most 12.5 um"
