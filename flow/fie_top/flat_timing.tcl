# Flat timing of fie_top with its partitions' final netlists and parasitics, at one corner in func mode.
# Exits 1 if a file can't be read, the design does not link or a net lacks parasitics, or if any setup or
# hold slack is negative.

set corner $::env(FLAT_CORNER)
set project $::env(PROJECT_DIR)
set out_dir $::env(FLAT_DIR)
set partitions {fie_slice fie_observer}

proc fail {message} {
  puts "flat timing: $message"
  exit 1
}

proc checked {args} {
  if {[catch {uplevel 1 $args} message]} {
    fail "[lindex $args 0] failed: $message"
  }
  return $message
}

proc require {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Libraries of the corner, both threshold flavours, and the queue SRAM inside the partitions
set key [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${key}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "expected one $group $vt library at $corner, found [llength $found]"
    }
    checked read_liberty [require [lindex $found 0]]
  }
}
checked read_liberty [require $lib_dir/fakeram_256x64.lib]

# Netlists, partitions first, and the top linked over them
foreach level [concat $partitions fie_top] {
  checked read_verilog [require $project/build/$level/final/$level.v]
}
checked link_design fie_top

set missing 0
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq ""} {
    incr missing
  }
}
if {$missing} {
  fail "$missing leaf instances have no library cell"
}

# Parasitics: the top's own, and each partition's at every instance of it
checked read_spef [require $project/build/fie_top/final/fie_top.spef]
set instances {}
foreach level $partitions {
  set spef [require $project/build/$level/final/$level.spef]
  foreach inst [get_cells -quiet -filter "ref_name == $level" *] {
    checked read_spef -path [get_full_name $inst] $spef
    lappend instances [get_full_name $inst]
  }
}
if {[llength $instances] != 5} {
  fail "expected 5 partition instances, found [llength $instances]: $instances"
}

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}
# A driver whose net has no load, such as an adder's unused carry, has no wire to extract and nothing
# to time, so only loaded drivers count.
if {$unannotated} {
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set loaded {}
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
      lappend loaded $name
    }
  }
  puts "flat timing: [expr {$unannotated - [llength $loaded]}] unannotated drivers without a load"
  if {[llength $loaded]} {
    puts [join $loaded "\n"]
    fail "[llength $loaded] drivers have no parasitics"
  }
}

# Port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off,
# where the partitions are Liberty views. Flat, their registers would join the mean and move it by some
# 30 ps at the fast corner, so the helper that the constraints source is made to leave them out.
rename source ::flat_source
proc source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""
      && [info commands ::clock_arrival::all_latencies] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
          if {![regexp {^u_(slice[0-9]+|observer)/} [sta::get_full_name $pin]]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  return $result
}

# The top's constraints against the built trees. The partitions' own constraints add nothing here but
# their clock, which the top's reaches, and the derate of the SRAM, which has a typical view only.
set ::FIE_MODE func
set ::clock_tree_built 1
checked read_sdc [require $project/constraints/fie_top.sdc]
set_propagated_clock [all_clocks]
set sram [get_lib_cells -quiet */fakeram_256x64]
if {![llength $sram]} {
  fail "no timing view of fakeram_256x64"
}
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Slacks, in the SDC's unit (ps)
set results {}
foreach side {max min} kind {setup hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  lappend results $kind $wns $tns
}

file mkdir $out_dir
set report $out_dir/$corner.rpt
set file [open $report w]
puts $file "flat timing of fie_top at the $corner corner, func mode"
puts $file "partition instances: [join $instances {, }]"
foreach {kind wns tns} $results {
  puts $file [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $kind $wns $tns]
}
close $file
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

set negative 0
foreach {kind wns tns} $results {
  puts [format "flat timing %s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $kind $wns $tns]
  if {$wns < 0} {
    set negative 1
  }
}
if {$negative} {
  fail "negative slack at the $corner corner, see $report"
}
puts "flat timing: $corner corner met"
