# Scan stitching of fie_top by location, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# Partitions in stack order, north to south
set stack {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend stack [list [[$inst getBBox] yMax] $inst]
  }
}
set stack [lmap pair [lsort -integer -decreasing -index 0 $stack] { lindex $pair 1 }]

# Clock port behind a register, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  error "scan stitch: no clock port behind [$inst getName]"
}

# Scan flops by clock. A synchronizer's first stage travels with its second, right ahead of it, so that
# no chain ends on it and its output reaches nothing but that second stage.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set units(clk_emu) {}
set units(clk_reg) {}
dict for {name inst} $flops {
  if {[regexp {^(.*)stage1(.*)$} $name -> head tail] && [dict exists $flops ${head}stage0$tail]} continue
  set members [list $inst]
  if {[regexp {^(.*)stage0(.*)$} $name -> head tail] && [dict exists $flops ${head}stage1$tail]} {
    lappend members [dict get $flops ${head}stage1$tail]
  }
  set box [$inst getBBox]
  set clock [clock_root $inst]
  if {![info exists units($clock)]} {
    error "scan stitch: [$inst getName] is clocked by $clock"
  }
  lappend units($clock) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}

proc unit_size {units} {
  tcl::mathop::+ 0 {*}[lmap unit $units { llength [lindex $unit 2] }]
}

# Bands of clk_emu flops: band i lies beside partition i and in the channel or strip north of it, so
# the chain takes it between partition i-1 and partition i. The last band lies south of the observer
# and ends the chains.
set band_count [expr {[llength $stack] + 1}]
for {set band 0} {$band < $band_count} {incr band} {
  set band_units($band) {}
}
foreach unit $units(clk_emu) {
  set band [llength $stack]
  for {set index 0} {$index < [llength $stack]} {incr index} {
    if {[lindex $unit 1] >= [[[lindex $stack $index] getBBox] yMin]} {
      set band $index
      break
    }
  }
  lappend band_units($band) $unit
}

# Order in a band: down the west side, then up the east side; south of the observer, west to east
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
for {set band 0} {$band < $band_count} {incr band} {
  if {$band == $band_count - 1} {
    set ordered($band) [lsort -integer -index 0 $band_units($band)]
    continue
  }
  set west {}
  set east {}
  foreach unit $band_units($band) {
    if {[lindex $unit 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set ordered($band) [concat [lsort -integer -decreasing -index 1 $west] [lsort -integer -index 1 $east]]
}

# Each chain gets the same number of the top's flops, chain 0 counting its clk_reg segment, and each band
# is cut into contiguous pieces in that proportion
set reg_count [unit_size $units(clk_reg)]
set emu_count [unit_size $units(clk_emu)]
set even [expr {($emu_count + $reg_count) / double($chains)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set quota($chain) $even
}
set quota(0) [expr {max(0.0, $even - $reg_count)}]
for {set band 0} {$band < $band_count} {incr band} {
  set band_size [unit_size $ordered($band)]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set piece($band,$chain) {}
  }
  set taken 0
  set chain 0
  set target [expr {$quota(0) / $emu_count * $band_size}]
  foreach unit $ordered($band) {
    while {$chain < $chains - 1 && $taken >= $target} {
      incr chain
      set target [expr {$target + $quota($chain) / $emu_count * $band_size}]
    }
    lappend piece($band,$chain) {*}[lindex $unit 2]
    incr taken [llength [lindex $unit 2]]
  }
}

# Links
set ::scan_stitch_nets 0

proc new_net {} {
  incr ::scan_stitch_nets
  odb::dbNet_create [ord::get_db_block] "scan_stitch_$::scan_stitch_nets"
}

# Threads flops from a net, SI on the previous link and QN on to the next, and returns the last net. A
# link taps the flop's own QN net, so the chain adds one load there and no cell.
proc thread {from flops} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $from
    set output [$flop findITerm QN]
    set from [$output getNet]
    if {$from eq "NULL"} {
      set from [new_net]
      $output connect $from
    }
  }
  return $from
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
}

set reg_segment {}
foreach unit [lsort -integer -index 0 $units(clk_reg)] {
  lappend reg_segment {*}[lindex $unit 2]
}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set observer [lindex $stack end]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# top flop, then 1 where its QN carries the complement of the bit that entered its segment;"
puts $report "# a partition line stands for that partition's own chain of the same number and starts a segment"

proc list_flops {report flops parity} {
  foreach flop $flops {
    set parity [expr {1 - $parity}]
    puts $report "  [$flop getName] $parity"
  }
  return $parity
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $report "chain $chain"
  set parity 0
  set count 0

  # Bands ahead of each partition, north to south
  for {set index 0} {$index < [llength $stack]} {incr index} {
    set partition [lindex $stack $index]
    set entry [$partition findITerm "scan_in\[$chain\]"]
    set from [$entry getNet]
    $entry disconnect

    # Chain 0 takes the clk_reg segment in the middle of its first clk_emu flops, ahead of the first
    # partition. The segment does not head the chain: scan_in[0] lies on the south edge, and its long path
    # to the north strip would then cross into clk_reg, whose capture ignores the tree while the port's
    # budget counts from the later clk_emu tree. Nor does the lockup latch feed the partition itself,
    # because a crossing into a partition pin can't be seen to reach only scan inputs. The clk_emu flop
    # ahead of the segment needs no latch: clk_reg is timed against clk_emu only in shift, where its root
    # is delayed to the same arrival. The lockup latch behind the segment, open while clk_reg is low,
    # holds the last clk_reg bit through the high phase, so the clk_emu flop behind it may clock up to
    # half a cycle late.
    set flops $piece($index,$chain)
    set split [llength $flops]
    if {$index == 0 && $chain == 0 && [llength $reg_segment]} {
      set split [expr {[llength $flops] / 2}]
    }
    set head [lrange $flops 0 [expr {$split - 1}]]
    set tail [lrange $flops $split end]
    set from [thread $from $head]
    set parity [list_flops $report $head $parity]
    incr count [llength $head]

    if {$index == 0 && $chain == 0 && [llength $reg_segment]} {
      set from [thread $from $reg_segment]
      set parity [list_flops $report $reg_segment $parity]
      incr count [llength $reg_segment]
      set last [lindex $reg_segment end]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_clk_reg]
      [$latch findITerm D] connect $from
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set from [new_net]
      [$latch findITerm Q] connect $from
      set box [$last getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      puts $report "  scan_lockup_clk_reg $parity"

      set from [thread $from $tail]
      set parity [list_flops $report $tail $parity]
      incr count [llength $tail]
    }

    $entry connect $from
    puts $report "  [$partition getName] chain $chain"
    set parity 0
  }

  # Tail south of the observer, then the port's own net
  set tail $piece([llength $stack],$chain)
  set exit [$observer findITerm "scan_out\[$chain\]"]
  set out_net [$exit getNet]
  set from [new_net]
  $exit disconnect
  $exit connect $from
  set last [thread $from $tail]
  set parity [list_flops $report $tail $parity]
  incr count [llength $tail]
  move_loads $out_net $last
  if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
    odb::dbNet_destroy $out_net
  }
  puts $report "  length $count top flops"
  lappend lengths $count
}
close $report

# Supplies of the lockup latch
global_connect
puts "scan stitch: top flops per chain [join $lengths], $reg_count of them on clk_reg behind a lockup latch"
