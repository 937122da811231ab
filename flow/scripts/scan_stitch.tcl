# Scan stitching by location after global placement

source $::env(FLOW_DIR)/scripts/scan_chains.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set strip [expr {round(4 * 0.27 * $dbu)}]

# The core is cut into columns by location, and chain k runs through column k
# from its scan_in pin on the north edge to its scan_out pin on the south edge.
set columns [scan_columns [lsort -integer -index 0 [scan_units $block]] $chains]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# flop, then 1 where its QN carries the complement of the bit that entered the chain"
set chain 0
foreach column $columns {
  # Strips of four rows, north to south, snaking east and west
  set ordered {}
  set top [tcl::mathfunc::max {*}[lmap unit $column { lindex $unit 1 }]]
  foreach unit $column {
    lassign $unit x y
    set band [expr {($top - $y) / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $along $unit]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  scan_link_chain $block $chain [scan_port_net $block "scan_in\[$chain\]"] \
    [lmap entry $ordered { lindex $entry 2 }] $report
  incr chain
}
close $report

# Supplies of the new buffers
global_connect
