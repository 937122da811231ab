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

global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -max_buffer_percent 50

# Hold repair puts delay cells of weak drive at the start of long wires (rb_rdata from the partitions to
# the north strip), whose slew then broke the 320 ps limit at 66 pins. Slew is repaired once more behind
# them, and hold after that, since a larger driver can take back some of the delay.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -hold -max_buffer_percent 50
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scene $scene -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -violators
