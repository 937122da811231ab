# Pin placement by interface

# The flow sources hooks inside a procedure, so the state that these procedures use is global.
set ::pin_block [ord::get_db_block]
set ::pin_dbu [$::pin_block getDbUnitsPerMicron]
array unset ::pin_used
array set ::pin_used {}

proc die_box {} {
  global pin_block pin_dbu
  set die [$pin_block getDieArea]
  return [list [expr {[$die xMin] / double($pin_dbu)}] [expr {[$die yMin] / double($pin_dbu)}] \
              [expr {[$die xMax] / double($pin_dbu)}] [expr {[$die yMax] / double($pin_dbu)}]]
}

proc core_box {} {
  global pin_block pin_dbu
  set core [$pin_block getCoreArea]
  return [list [expr {[$core xMin] / double($pin_dbu)}] [expr {[$core yMin] / double($pin_dbu)}] \
              [expr {[$core xMax] / double($pin_dbu)}] [expr {[$core yMax] / double($pin_dbu)}]]
}

# Bits of a bus from one index to the other, in that order
proc bus_bits {name from to} {
  set step [expr {$from <= $to ? 1 : -1}]
  set bits {}
  for {set i $from} {$i != $to + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Track positions of a layer across the edge's direction, in um
proc edge_tracks {edge layer} {
  global pin_block pin_dbu
  set tech_layer [[$pin_block getTech] findLayer $layer]
  set grid [$pin_block findTrackGrid $tech_layer]
  if {$edge in {west east}} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  return [lmap position $positions { expr {$position / double($pin_dbu)} }]
}

# A group of ports spread evenly along a stretch of one die edge on one layer,
# every pin on its own track with a free track on either side
proc place_edge_pins {ports edge layer from to} {
  global pin_used
  if {![llength $ports]} {
    error "pin group on the $edge edge is empty"
  }
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set tracks [edge_tracks $edge $layer]
  set count [llength $ports]
  set key $edge,$layer

  # Ideal places, evenly spread from one end of the stretch to the other
  set span [expr {$to - $from}]
  set gap [expr {$count > 1 ? $span / ($count - 1) : 0.0}]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  if {$count > 1 && abs($gap) < 2 * $track_pitch} {
    error "$count pins on $layer do not fit between $from and $to um on the $edge edge"
  }

  set index 0
  foreach port $ports {
    if {$count > 1} {
      set ideal [expr {$from + $index * $gap}]
    } else {
      set ideal [expr {($from + $to) / 2.0}]
    }
    incr index

    # Nearest track that is free and has a free track on either side
    set nearest [expr {int(round(($ideal - [lindex $tracks 0]) / $track_pitch))}]
    set chosen -1
    for {set offset 0} {$offset < [llength $tracks]} {incr offset} {
      foreach candidate [list [expr {$nearest + $offset}] [expr {$nearest - $offset}]] {
        if {$candidate < 1 || $candidate >= [llength $tracks] - 1} continue
        if {[info exists pin_used($key,[expr {$candidate - 1}])]} continue
        if {[info exists pin_used($key,$candidate)]} continue
        if {[info exists pin_used($key,[expr {$candidate + 1}])]} continue
        set chosen $candidate
        break
      }
      if {$chosen >= 0} break
    }
    if {$chosen < 0} {
      error "no free $layer track for $port on the $edge edge"
    }
    set pin_used($key,$chosen) 1
    set position [lindex $tracks $chosen]

    switch $edge {
      west  { set location [list $die_x0 $position] }
      east  { set location [list $die_x1 $position] }
      south { set location [list $position $die_y0] }
      north { set location [list $position $die_y1] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

# Every port must have been placed by the plan.
proc check_all_pins_placed {} {
  global pin_block
  set missing {}
  foreach bterm [$pin_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports left without a pin: [lrange $missing 0 19]"
  }
}
