# Die and core derived from the partition stack, before the floorplan is made
source $::env(FIE_TOP_FLOW)/dont_use.tcl
source $::env(FIE_TOP_FLOW)/stack.tcl

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts "fie_top die $die_width x $die_height um, [llength $stack] partitions, widest $widest um"
