# obs_ channel registers into the channel below their slice, after global placement

# The placer, which sees no route over the partitions, put many of these registers in the west column,
# and their 544 wires then overflowed it. Each register goes to the channel right below its slice, under
# the slice pin that feeds it, so that the registers spread along the channel. The run to the observer
# goes down over the partitions on M7, on a lane of its own, with a repeater on that lane in each
# channel that it crosses, and turns to the observer pin in the channel above the observer. Detailed
# placement legalizes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] yMax] $inst]
  }
}
set partitions [lmap pair [lsort -integer -decreasing -index 0 $partitions] { lindex $pair 1 }]
set observer [lindex $partitions end]

proc net_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The observer pin behind a register, through buffers and inverters, and the cells on the way
proc observer_pin {register observer} {
  set cells {}
  set net [output_net $register]
  for {set hops 0} {$hops < 8 && $net ne "NULL"} {incr hops} {
    set next NULL
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {$inst eq $observer} {
        return [list $iterm $cells]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend cells $inst
        set next [output_net $inst]
      }
    }
    set net $next
  }
  return {}
}

# Channel centres from north to south; channel i lies below partition i
set channel_ys {}
foreach upper [lrange $partitions 0 end-1] lower [lrange $partitions 1 end] {
  lappend channel_ys [expr {([[$upper getBBox] yMin] + [[$lower getBBox] yMax]) / 2}]
}

set moved 0
set held 0
set unread 0
set runs {}
foreach slice [lrange $partitions 0 end-1] channel_y $channel_ys {
  foreach iterm [$slice getITerms] {
    if {![regexp {^obs_} [[$iterm getMTerm] getName]] || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set ahead {}
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend registers $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend ahead $inst
          lappend nets [output_net $inst]
        }
      }
    }
    foreach register $registers {
      # The observer does not read some of these registers (obs_burst in the base revision)
      set found [observer_pin $register $observer]
      if {[llength $found]} {
        lassign $found pin cells
      } else {
        set pin $iterm
        set cells {}
        incr unread
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach inst [concat $ahead [list $register] $cells] {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] \
          [expr {$channel_y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
      }
      incr moved

      # Runs that cross a partition on the way to the observer get their repeaters below
      set channel [lsearch -exact $channel_ys $channel_y]
      if {[llength $found] && $channel < [llength $channel_ys] - 1} {
        set pin_box [$pin getBBox]
        lappend runs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $pin $channel]
      }
    }
  }
}

# M7 lanes of the runs over the partitions
# Over a partition M7 is the only layer, and the router counts about one track in two of it. The runs
# of the three upper slices all cross the lowest slice, 408 of them, close to what M7 holds across a
# slice. Repeaters at the x of their observer pin crowded the runs of the upper slices into the west
# part of each partition, where M7 ran out, and the router took the rest down the west column on M3
# (one such run broke the slew limit). Each run instead gets its own lane, spread evenly over the free
# M7 tracks over the partitions and the tracks of the east column, in the order of the observer pins,
# and turns to its pin in the channel above the observer. M7 over a slice holds only some 440 runs as
# the router counts it, so some 40% of the lanes lie in the east column, which has room for them.
set tech_layer [[ord::get_db_tech] findLayer M7]
set tracks [lsort -integer -unique [[$block findTrackGrid $tech_layer] getGridX]]
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} continue
      lappend straps [list [$wire xMin] [$wire xMax]]
    }
  }
}
# Lanes keep 4 um from the partitions' west edge, whose M7 also carries wires of the crowded west column
set clearance [expr {round(0.1 * $dbu)}]
set partition_low [expr {[[[lindex $partitions 0] getBBox] xMin] + round(4.0 * $dbu)}]
set partition_high [expr {[[[lindex $partitions 0] getBBox] xMax] - $clearance}]
set free {}
set position 0
foreach track $tracks {
  if {$track < $partition_low || $track > $partition_high} continue
  set clear 1
  foreach strap $straps {
    if {$track > [lindex $strap 0] - $clearance && $track < [lindex $strap 1] + $clearance} {
      set clear 0
      break
    }
  }
  if {!$clear} continue

  # The router counts about one free M7 track in two over a partition, so lanes take one in three
  # there and keep a third of that in hand
  if {$position % 3 == 0} {
    lappend free $track
  }
  incr position
}

# In the east column a lane is every M5 track, since the run may take any vertical layer there
set column_low [expr {[[[lindex $partitions 0] getBBox] xMax] + round(0.3 * $dbu)}]
set column_high [expr {[[$block getCoreArea] xMax] - round(1.0 * $dbu)}]
foreach track [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]] {
  if {$track >= $column_low && $track <= $column_high} {
    lappend free $track
  }
}
set runs [lsort -integer -index 0 $runs]
if {[llength $runs] > [llength $free]} {
  error "channel registers: [llength $runs] runs over the partitions for [llength $free] free M7 tracks"
}

# Repeaters on the lane in the register's own channel and in each channel below it, down to the one
# above the observer, so that every stretch spans one partition and runs from repeater to repeater on
# its lane. With the last stretch ending at the observer pin instead, the router chose where it turned,
# and most turned west towards their pins and crowded M7 over the lowest slice. Repair would otherwise
# buffer the run for slew and put its buffers in the west column, the nearest free rows to a point over
# a partition.
set repeaters {}
array unset slots
set index 0
foreach run $runs {
  lassign $run pin_x pin channel
  set lane [lindex $free [expr {int(($index + 0.5) * [llength $free] / double([llength $runs]))}]]
  incr index
  set observer_pin $pin
  for {set crossing [expr {[llength $channel_ys] - 1}]} {$crossing >= $channel} {incr crossing -1} {
    set y [expr {[lindex $channel_ys $crossing] / double($dbu)}]
    set buffer [insert_buffer -buffer_cell $::env(FIE_TOP_REPEATER) -load_pins [get_pins [$pin getName]] \
      -location [list [expr {$lane / double($dbu)}] $y] -buffer_name obs_repeater -net_name obs_repeater]
    lappend repeaters $buffer
    set inst [$block findInst [get_full_name $buffer]]
    lappend slots($crossing) [list $lane $inst]
    set pin [$inst findITerm A]
  }

  # The stretches over the partitions are held as they are, so that no step buffers them again
  set net [$observer_pin getNet]
  while {1} {
    $net setDoNotTouch 1
    incr held
    set driver NULL
    foreach member [$net getITerms] {
      if {[$member isOutputSignal]} {
        set driver [$member getInst]
      }
    }
    if {$driver eq "NULL" || ![string match obs_repeater* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
}
foreach buffer $repeaters {
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
}

# Each repeater stands centred on its lane, on free sites of the rows nearest the channel's middle, and
# stays there. Neighbouring lanes lie closer than a repeater is wide, so they take turns over these
# rows. Detailed placement would otherwise push them aside for the hold buffers that come later, and the
# router would then be free to take their stretches anywhere.
proc row_taken {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  return $taken
}

proc free_x {taken x width site} {
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set candidate [expr {$x + $shift * $site}]
    set clear 1
    foreach interval $taken {
      if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $candidate
    }
  }
  error "channel registers: no free site for a repeater near x $x"
}

set row_count 12
foreach crossing [array names slots] {
  set centre [lindex $channel_ys $crossing]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre)}] $row
  }]]
  set rows [lmap entry [lrange $rows 0 [expr {$row_count - 1}]] { lindex $entry 1 }]
  array unset occupied
  foreach row $rows {
    set occupied($row) [row_taken $row]
  }
  set turn 0
  foreach slot [lsort -integer -index 0 $slots($crossing)] {
    lassign $slot lane inst
    set row [lindex $rows [expr {$turn % $row_count}]]
    incr turn
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($lane - $width / 2 - $origin) / $site) * $site}]
    set x [free_x $occupied($row) $x $width $site]
    lappend occupied($row) [list $x [expr {$x + $width}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
  }
}
array unset occupied
puts "channel registers: $moved obs_ registers moved below their slices ($unread not read by the observer),\
  [llength $repeaters] repeaters on [llength $runs] lanes of [llength $free], $held nets held"
