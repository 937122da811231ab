# Global routing resources of fie_top. The columns beside the partitions carry the vertical traffic of
# the top, and the layers above M3 hold no cell pins, so M4 to M7 keep more of their tracks than the
# platform's flat 25%. With M4 at 25% and M5 at 15%, the obs_ runs that turn west from the east column
# in the channel above the observer overflowed 17 gcell edges there, and the last hold repair another 16
# in the west column beside the load pins, one or two tracks each.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The strips between the die and the core hold no cells and reach the whole height of the die. With
# their vertical layers free, the router took obs_ runs off their lanes and down these strips on M3 and
# M5, as far as it had once taken them down the west column, so the vertical layers are closed there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top [expr {[$die yMax] / double($dbu)}]
foreach layer {M3 M5 M7} {
  set_global_routing_region_adjustment [list [expr {[$die xMin] / double($dbu)}] 0 [expr {[$core xMin] / double($dbu)}] $top] \
    -layer $layer -adjustment 1.0
  set_global_routing_region_adjustment [list [expr {[$core xMax] / double($dbu)}] 0 [expr {[$die xMax] / double($dbu)}] $top] \
    -layer $layer -adjustment 1.0
}
