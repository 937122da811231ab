# Timing repair on the global routes of fie_top, in both modes

# Modes
# Scan shift times paths that functional operation leaves out: the resets as inputs, and the paths
# between the two clocks, which the tester runs in step. Both modes are read afresh against the built
# trees, and shift gets a scene at each corner, so that every repair below sees all four.
set ::clock_tree_built 1
set ::FIE_MODE func
read_sdc -mode func $::env(FIE_SDC_FILE)
set ::FIE_MODE shift
read_sdc -mode shift $::env(FIE_SDC_FILE)
set_propagated_clock [all_clocks]
set ::FIE_MODE func
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set_propagated_clock [all_clocks]

# Slew is repaired with scan_en free in both modes, so that the scan enable's nets count (scan_enable.tcl)
source $::env(FIE_TOP_FLOW)/scan_enable.tcl
proc repair_slew {} {
  fie_free_scan_enable {func shift}
  set_mode func
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(FIE_TOP_ROUTE_SLEW_MARGIN) -verbose
  fie_hold_scan_enable {func shift}
  set_mode func
  estimate_parasitics -global_routing
}

global_route -start_incremental
repair_slew
repair_timing_helper -max_buffer_percent 50

# Hold repair puts delay cells of weak drive at the start of long wires (rb_rdata from the partitions to
# the north strip), whose slew then broke the 320 ps limit at 66 pins. Slew is repaired once more behind
# them, and hold after that where a larger driver took back some of the delay. Hold is repaired only if
# an end then misses the margin: the repair otherwise pads ends that already meet it, 3,301 buffers in
# one run.
repair_slew
proc worst_hold {} {
  set worst 1e30
  foreach scene {slow fast shift_slow shift_fast} {
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set worst [worst_hold]
puts [format "worst hold slack behind the slew repair: %.1f ps" $worst]
if {$worst < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing_helper -hold -max_buffer_percent 50
}
detailed_placement
check_placement -verbose
# The router writes the report only where an edge is over, so an older one is removed first
file delete -force $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scene $scene -group_path_count 1 -format end
}
fie_free_scan_enable {func shift}
set_mode func
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
fie_hold_scan_enable {func shift}
set_mode func

# obs_ runs over the partitions
# Each run goes straight down its lane, which over a partition is M7, the only layer free there, and
# some 40% lie in the east column. A run that went round a partition through the west column
# came out over the slew limit, with 178 um of wire for 124, 78 of them on M3. Within a partition's
# height a run may move to other M7 tracks over the partition, which is counted; a run from a lane over
# the partition that leaves M7 there, or any run that reaches west of the partition, fails the step.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
set edge [expr {round(1.5 * $dbu)}]
set reach [expr {round(3.0 * $dbu)}]
set runs 0
set in_column 0
set moved 0
set around {}
foreach net [$block getNets] {
  set driver NULL
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    lappend ys [[$iterm getBBox] yMin]
  }
  if {$driver eq "NULL" || ![string match obs_repeater* [[$driver getInst] getName]]} continue
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set crossed [lmap box $partitions { if {$low < [$box yMin] && $high > [$box yMax]} { set box } else continue }]
  if {![llength $crossed]} continue
  incr runs
  set lane [expr {([[$driver getBBox] xMin] + [[$driver getBBox] xMax]) / 2}]
  set over [expr {$lane < [[lindex $crossed 0] xMax] - $reach}]
  if {!$over} {
    incr in_column
  }
  set away 0
  set round 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach partition $crossed {
      if {[$box yMax] <= [$partition yMin] + $edge || [$box yMin] >= [$partition yMax] - $edge} continue
      set distance [expr {max(abs([$box xMin] - $lane), abs([$box xMax] - $lane))}]
      set away [expr {max($away, $distance)}]
      if {$distance > $reach && ([$box xMin] < [$partition xMin] ||
          ($over && [[$guide getLayer] getName] ne "M7"))} {
        set round 1
      }
    }
  }
  if {$round} {
    lappend around "[$net getName] [format %.1f [expr {$away / double($dbu)}]] um"
  } elseif {$away > $reach} {
    incr moved
  }
}
puts "obs_ runs over the partitions: $runs, $in_column of them on lanes in the east column,\
  $moved moved to other M7 tracks, [llength $around] round a partition"
if {[llength $around]} {
  error "obs_ runs routed round a partition: [join $around {, }]"
}
