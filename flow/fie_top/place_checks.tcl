# Timing and checks of the placed top level after its placement-stage repair; exits 1 on any failure

# Slow corner only. The committed constraints are read afresh, so a port pattern that matches nothing
# stops the run.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/3_7_place_checks.rpt
set failures {}

proc um2 {area} {
  expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

# Setup at the slow corner
set wns 1e30
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  set wns [expr {min($wns, [get_property $path slack])}]
}
set tns 0.0
set failing 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  set tns [expr {$tns + [get_property $path slack]}]
  incr failing
}

# Worst slack by boundary class
set slices [get_cells u_slice*]
set observer [get_cells u_observer]
set classes [list \
  "lanes in, pin to stage 1" [list -from [get_ports seg_in_data*]] \
  "index, step, valid, pin to stage-1 copies" [list -from [get_ports {seg_in_index* seg_in_step* seg_in_valid}]] \
  "stage 1 and queue load into the slices" [list -to [get_pins -of_objects $slices -filter "direction == input"]] \
  "slices to the top" [list -from $slices] \
  "lanes out, stage 7 to pin" [list -to [get_ports seg_out_data*]] \
  "strobes, pin to register" [list -from [get_ports strobe_*]] \
  "into the observer" [list -to [get_pins -of_objects $observer -filter "direction == input"]] \
  "observer to the top" [list -from $observer] \
  "fault-list load ports" [list -through [get_ports {load_valid load_data* load_ready}]] \
  "result ports" [list -through [get_ports {result_valid result_data* result_ready}]] \
  "register port, clk_reg" [list -to [get_clocks clk_reg]] \
]
set class_lines {}
foreach {label filter} $classes {
  set path [lindex [find_timing_paths -path_delay max {*}$filter -group_path_count 1] 0]
  if {$path eq ""} {
    lappend class_lines [format "  %-44s no path" $label]
  } else {
    lappend class_lines [format "  %-44s %7.1f ps" $label [get_property $path slack]]
  }
}

# Utilization of the top's own rows
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cells 0
set flops 0
set gates 0
set fast_cells 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
    continue
  }
  set name [$master getName]
  incr cells
  incr cell_area $area
  if {[regexp {^SDF} $name]} { incr flops }
  if {[regexp {^ICG} $name]} { incr gates }
  if {[regexp {_SL$} $name]} { incr fast_cells }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] - $macro_area}]

# Constraint gaps
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
  lappend failures "constraints: [string trim $gaps]"
}

# Partitions: fixed blocks inside the core, on the grid and clear of each other
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "partition $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "partition $name is turned [$inst getOrient]; its pins face the top only in R0"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "partition $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "partition $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "partitions $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch { check_placement -verbose } illegal]} {
  lappend failures "placement: $illegal"
} elseif {$illegal ne "" && $illegal > 0} {
  lappend failures "placement: $illegal violations"
}

# Supplies: every supply pin, the partitions' too, on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    lappend failures "grid $net: $message"
  }
}

# Scan: every scan flop and partition on a chain, and every scan output driven
set open_inputs 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs} {
  lappend failures "scan: $open_inputs flops with an open SI"
}
for {set chain 0} {$chain < 8} {incr chain} {
  foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    foreach inst $macros {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend failures "scan: [$inst getName]/$pin is open"
      }
    }
  }
}

# Bump feed points: the sign-off configuration includes the committed list, which must match this grid
set written [exec cat $::env(RESULTS_DIR)/power_sources.toml]
set committed ""
if {[file exists $::env(FIE_TOP_FLOW)/power_sources.toml]} {
  set committed [exec cat $::env(FIE_TOP_FLOW)/power_sources.toml]
}
if {$written ne $committed} {
  lappend failures "power sources: the committed list differs from $::env(RESULTS_DIR)/power_sources.toml"
}

# Report
set out [open $report_file w]
puts $out "setup at the slow corner: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, $failing failing endpoints"
puts $out "worst setup slack by class:"
puts $out [join $class_lines \n]
set slvt_share [expr {100.0 * $fast_cells / $cells}]
puts $out "cells $cells, scan flops $flops, clock gates $gates, SLVT [format %.1f $slvt_share]%"
puts $out [format "standard-cell area %.1f um2 over %.1f um2 of core less partitions: %.2f%%" \
  [um2 $cell_area] [um2 $free_area] [expr {100.0 * $cell_area / $free_area}]]
puts $out [format "over %.1f um2 of the top's own rows: %.2f%%" [um2 $row_area] [expr {100.0 * $cell_area / $row_area}]]
close $out
report_checks -path_delay max -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report_file

puts [exec cat $report_file]
write_def $::env(RESULTS_DIR)/3_6_place_repair_timing.def

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAILED: $failure"
  }
  exit 1
}
puts "place checks passed"
