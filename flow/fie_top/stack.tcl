# Stack of the partitions, north to south, and the die around it

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instances in stack order
set stack {}
foreach master_name {fie_slice fie_observer} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name in [$block getName]"
  }
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend stack [lindex $pair 1]
  }
}

# Outlines from the partitions' own LEF
set widest 0.0
set stack_height 0.0
foreach inst $stack {
  set master [$inst getMaster]
  set widest [expr {max($widest, [$master getWidth] / double($dbu))}]
  set stack_height [expr {$stack_height + [$master getHeight] / double($dbu)}]
}

# Strips for the top's own cells, all edge to block outline
set column $::env(FIE_TOP_COLUMN)
set north_strip $::env(FIE_TOP_NORTH_STRIP)
set south_strip $::env(FIE_TOP_SOUTH_STRIP)
set channel $::env(FIE_TOP_CHANNEL)
set observer_channel $::env(FIE_TOP_OBSERVER_CHANNEL)
set core_margin $::env(FIE_TOP_CORE_MARGIN)

# Die snapped to whole sites and rows inside the margin
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set sites [expr {round(($column * 2 + $widest - 2 * $core_margin) / $site_width)}]
set rows [expr {round(($north_strip + $stack_height + $channel * ([llength $stack] - 2) + $observer_channel + $south_strip \
  - 2 * $core_margin) / $row_height)}]
set die_width [expr {$sites * $site_width + 2 * $core_margin}]
set die_height [expr {$rows * $row_height + 2 * $core_margin}]

# Block origins: west edges aligned, the widest block centred so that both columns are alike, and every
# origin on a multiple of the site and track pitches, so that each partition pin meets a track of the top
set x_grid 0.432
set y_grid 0.192
set block_x [expr {round(($die_width - $widest) / 2.0 / $x_grid) * $x_grid}]
set origins {}
set top_edge [expr {$die_height - $north_strip}]
foreach inst $stack {
  set master [$inst getMaster]
  set gap 0.0
  if {[llength $origins]} {
    set gap [expr {[$master getName] eq "fie_observer" ? $observer_channel : $channel}]
  }
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {round(($top_edge - $gap - $height) / $y_grid) * $y_grid}]
  lappend origins [list $block_x $y]
  set top_edge $y
}
