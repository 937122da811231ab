# Slew repair of the routed top by ECO: a buffer halfway along every net whose extracted slew breaks
# the limit, then incremental routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
# Slew is measured with scan_en free, as a switching net, so that the scan enable's nets count; the
# session writes no constraints (scan_enable.tcl gives the reason)
source $::env(FIE_TOP_FLOW)/scan_enable.tcl
fie_free_scan_enable
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  read_spef $::env(OBJECTS_DIR)/$name.spef
}

proc slew_violations {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets over the limit, from the routed wires
extract eco_before
set pins [slew_violations]
puts "eco: [llength $pins] pins over the slew limit: $pins"

if {[llength $pins]} {
  remove_fillers
  global_route -start_incremental

  # The buffer goes to the midpoint of driver and load. Over a partition that point has no rows, and
  # detailed placement then takes it to the nearest free site in a column or channel, which is where the
  # router had taken the wire round the partition.
  set changed {}
  set before [$block getInsts]
  foreach name $pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set driver NULL
    foreach member [$net getITerms] {
      if {[$member isOutputSignal]} {
        set driver $member
      }
    }
    lassign [centre $driver] driver_x driver_y
    lassign [centre $iterm] load_x load_y
    # The channel repeaters and their nets are held from the flow's repairs, so the hold is lifted
    # for the edit and put back on the buffered net
    set load [$iterm getInst]
    set load_held [$load isDoNotTouch]
    set net_held [$net isDoNotTouch]
    $load setDoNotTouch 0
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::env(FIE_TOP_REPEATER) -load_pins [get_pins $name] \
      -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
      -buffer_name eco_slew -net_name eco_slew]
    set inst [$block findInst [get_full_name $buffer]]
    set new_net [[$inst findITerm Y] getNet]
    $load setDoNotTouch $load_held
    $net setDoNotTouch $net_held
    $new_net setDoNotTouch $net_held
    $inst setDoNotTouch $load_held
    lappend changed $net $new_net
  }

  # Only the new buffers move
  set held {}
  foreach inst $before {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # The repair must leave no pin over the limit
  extract eco_after
  set left [slew_violations]
  if {[llength $left]} {
    error "eco: [llength $left] pins still over the slew limit: $left"
  }
  puts "eco: every pin within the slew limit"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
