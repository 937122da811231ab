# Timing report and checks of the placed partition after its repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb

# The committed constraints are read afresh, not the flow's copy, so a port
# pattern that matches nothing stops the run here.
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/3_7_place_checks.rpt
set failures {}

# Setup at the slow corner
set worst [lindex [find_timing_paths -scenes slow -path_delay max -group_path_count 1] 0]
set wns [get_property $worst slack]
set tns 0.0
set failing 0
foreach path [find_timing_paths -scenes slow -path_delay max -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1] {
  set tns [expr {$tns + [get_property $path slack]}]
  incr failing
}
set hold [get_property [lindex [find_timing_paths -scenes fast -path_delay min -group_path_count 1] 0] slack]

# Cells
set cells 0
set flops 0
set gates 0
set fast_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^SDF} $name]} { incr flops }
  if {[regexp {^ICG} $name]} { incr gates }
  if {[regexp {_SL$} $name]} { incr fast_cells }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Constraint gaps
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
  lappend failures "constraints: [string trim $gaps]"
}

# Macros: fixed, inside the core, on the grid, clear of each other and of cells
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch { check_placement -verbose } message]} {
  lappend failures "placement: $message"
}

# Supplies: every supply pin on its net, and each net's grid in one piece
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

# Report
set out [open $report_file w]
puts $out "setup at the slow corner: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, $failing failing endpoints"
puts $out "hold at the fast corner before the clock tree: [format %.1f $hold] ps"
puts $out "cells $cells, scan flops $flops, clock gates $gates, SLVT [format %.1f [expr {100.0 * $fast_cells / $cells}]]%"
puts $out "standard-cell area [format %.1f $cell_area] um2 over [format %.1f $free_area] um2: [format %.2f [expr {100.0 * $cell_area / $free_area}]]%"
close $out

# Functional data inputs of the named stage's registers; their scan inputs are left out.
if {[info exists ::env(STAGE_REGISTERS)] && $::env(STAGE_REGISTERS) ne ""} {
  set stage_pins [get_pins -quiet $::env(STAGE_REGISTERS)/D]
  if {![llength $stage_pins]} {
    lappend failures "no register matches $::env(STAGE_REGISTERS)"
    set stage_pins [get_pins -quiet $::env(STAGE_REGISTERS)/D]
  }
  set stage_path [lindex [find_timing_paths -scenes slow -path_delay max -to $stage_pins -group_path_count 1] 0]
  set out [open $report_file a]
  puts $out "worst setup slack into $::env(STAGE_REGISTERS) ([llength $stage_pins] registers): [format %.1f [get_property $stage_path slack]] ps"
  close $out
  report_checks -scenes slow -path_delay max -to $stage_pins -fields {fanout cap slew} >> $report_file
}
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $report_file
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report_file

puts [exec cat $report_file]
write_def $::env(RESULTS_DIR)/3_6_place_repair_timing.def

# Any gap in the constraints, illegal macro or open supply pin fails the step.
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAILED: $failure"
  }
  exit 1
}
puts "place checks passed"
