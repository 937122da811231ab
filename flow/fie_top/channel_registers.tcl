# obs_ channel registers into the channel below their slice, after global placement

# The placer, which sees no route over the partitions, put many of these registers in the west column,
# and their 544 wires then overflowed it. Each register goes to the channel right below its slice, under
# the slice pin that feeds it, so that the registers spread along the channel. The run to the observer
# goes down over the partitions on M7, with a repeater at the x of the observer pin in each channel that
# it crosses, so the wires turn in those channels. Detailed placement legalizes.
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
foreach partition [lrange $partitions 0 end-1] {
  lappend channel_ys [expr {[[$partition getBBox] yMin] - round($::env(FIE_TOP_CHANNEL) / 2.0 * $dbu)}]
}

set moved 0
set repeaters {}
set held 0
set unread 0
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

      # Repeaters in the register's own channel and in each channel that the run to the observer crosses,
      # the last one above the observer aside, so that every stretch spans one partition and starts at a
      # repeater. Repair would otherwise buffer the run for slew and put its buffers in the west column,
      # the nearest free rows to a point over a partition.
      if {![llength $found]} continue
      set observer_pin $pin
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set last [expr {[llength $channel_ys] - 2}]
      for {set channel $last} {$channel >= [lsearch -exact $channel_ys $channel_y]} {incr channel -1} {
        set y [expr {[lindex $channel_ys $channel] / double($dbu)}]
        set buffer [insert_buffer -buffer_cell $::env(FIE_TOP_REPEATER) -load_pins [get_pins [$pin getName]] \
          -location [list [expr {$x / double($dbu)}] $y] -buffer_name obs_repeater -net_name obs_repeater]
        lappend repeaters $buffer
        set pin [[$block findInst [get_full_name $buffer]] findITerm A]
      }

      # The stretches over the partitions are held as they are, so that no step buffers them again
      if {[lsearch -exact $channel_ys $channel_y] < [llength $channel_ys] - 1} {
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
    }
  }
}
foreach buffer $repeaters {
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
}
puts "channel registers: $moved obs_ registers moved below their slices ($unread not read by the observer),\
  [llength $repeaters] repeaters, $held nets held"
