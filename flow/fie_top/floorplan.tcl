# Partitions and top pins of fie_top
source $::env(FIE_TOP_FLOW)/stack.tcl

set slices [lrange $stack 0 end-1]
set observer [lindex $stack end]

# Partitions as blocks
foreach inst $stack origin $origins {
  place_macro -macro_name [$inst getName] -location $origin -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Pins by interface. Ports that feed or take a partition pin sit beside that pin on the facing edge and
# layer. The rest are spread over the stretch of edge that the architecture gives their interface.
set die [$block getDieArea]
array unset ::fie_taken
array unset ::fie_tracks

proc track_list {layer_name axis} {
  if {![info exists ::fie_tracks($layer_name,$axis)]} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set ::fie_tracks($layer_name,$axis) [lsort -integer -unique [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]]
  }
  return $::fie_tracks($layer_name,$axis)
}

proc free_track {edge layer want low high} {
  set tracks [track_list $layer [expr {$edge in {west east} ? "y" : "x"}]]
  set near [lsearch -sorted -integer -bisect $tracks $want]
  for {set reach 0} {$reach < [llength $tracks]} {incr reach} {
    foreach index [list [expr {$near - $reach}] [expr {$near + 1 + $reach}]] {
      set track [lindex $tracks $index]
      if {$track eq "" || $track < $low || $track > $high || [info exists ::fie_taken($edge,$layer,$track)]} continue
      set ::fie_taken($edge,$layer,$track) 1
      return $track
    }
  }
  error "no free $layer track on the $edge edge"
}

# Pins keep 2 um from the die's corners
proc put_pin {port edge layer want} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set edge_keepout [expr {round(2.0 * $dbu)}]
  if {$edge in {west east}} {
    set track [free_track $edge $layer $want [expr {[$die yMin] + $edge_keepout}] [expr {[$die yMax] - $edge_keepout}]]
    set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
    set location [list [expr {$x / double($dbu)}] [expr {$track / double($dbu)}]]
  } else {
    set track [free_track $edge $layer $want [expr {[$die xMin] + $edge_keepout}] [expr {[$die xMax] - $edge_keepout}]]
    set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    set location [list [expr {$track / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M4 M6}} {
        return $layer
      }
    }
  }
  return M4
}

proc pin_centre {iterm edge} {
  set box [$iterm getBBox]
  if {$edge in {west east}} {
    expr {([$box yMin] + [$box yMax]) / 2}
  } else {
    expr {([$box xMin] + [$box xMax]) / 2}
  }
}

# Lanes, strobes, results and scan chains: beside their partner pin. Chain k enters and leaves the top
# on the south edge where it leaves the observer.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[regexp {^(seg_in_data|seg_out_data)\[(\d+)\]$} $port -> bus bit]} {
    set inst [lindex $slices [expr {$bit / 256}]]
    set pin "$bus\[[expr {$bit % 256}]\]"
    set edge [expr {$bus eq "seg_in_data" ? "west" : "east"}]
  } elseif {[regexp {^strobe_} $port]} {
    set inst $observer
    set pin $port
    set edge west
  } elseif {[regexp {^result_} $port]} {
    set inst $observer
    set pin $port
    set edge east
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction chain]} {
    set inst $observer
    set pin "scan_out\[$chain\]"
    set edge south
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin for port $port"
  }
  set layer [expr {$edge eq "south" ? "M5" : [pin_layer $iterm]}]
  put_pin $port $edge $layer [pin_centre $iterm $edge]
}

proc spread {ports edge layers centre span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ports [lsort -dictionary $ports]
  set count [llength $ports]
  set step [expr {$span / double(max($count, 1))}]
  set index 0
  foreach port $ports {
    set want [expr {round(($centre - $span / 2.0 + ($index + 0.5) * $step) * $dbu)}]
    put_pin $port $edge [lindex $layers [expr {$index % [llength $layers]}]] $want
    incr index
  }
}

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Segment control and fault-list load: west, in the channel between the middle slices
set upper [lindex $slices [expr {[llength $slices] / 2 - 1}]]
set lower [lindex $slices [expr {[llength $slices] / 2}]]
set middle_of_stack [expr {([[$upper getBBox] yMin] + [[$lower getBBox] yMax]) / 2.0 / $dbu}]
spread [ports_matching {^(seg_in_index|seg_in_step|seg_in_valid|load_)}] west {M4 M6} $middle_of_stack 40.0

# Engine clock and reset: west, middle of the die
set middle_of_die [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
spread [ports_matching {^(clk_emu|rst_emu_n)$}] west {M4} $middle_of_die 2.0

# Register port with its clock and reset: north
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
spread [ports_matching {^(reg_|clk_reg$|rst_reg_n$)}] north {M5} [expr {$width / 2}] [expr {$width - 8.0}]

# Scan enable: south, in the middle
spread [ports_matching {^scan_en$}] south {M5} [expr {$width / 2}] 2.0

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] belongs to no interface of the floorplan"
  }
}
