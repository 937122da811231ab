# Scan chains of fie_top stitched again by clock-tree leaf, after the tree and before timing repair

# The chains keep their order through the partitions, their bands and the clk_reg segment with its
# lockup latch. Only the top's flops are dealt out again: each leaf goes whole to the band that holds
# its centre, and its flops run one after the other. A link between two flops of one leaf shares their
# clock branch, while a link across leaves carries their skew and the derates of both branches, which
# took most of the top's scan hold buffers.
source [file join $::env(FIE_TOP_FLOW) .. scripts scan_chains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

set stack {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend stack [list [[$inst getBBox] yMax] $inst]
  }
}
set stack [lmap pair [lsort -integer -decreasing -index 0 $stack] { lindex $pair 1 }]
set observer [lindex $stack end]

proc repair_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# Net at the end of the buffers that repair put behind a chain's source, where the first link starts.
# The walk stops at a net that reaches a port or the buffers in front of scan_out.
proc chain_source {net} {
  for {set hops 0} {$hops < 16} {incr hops} {
    set loads [input_loads $net]
    set outward 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        set outward 1
      }
    }
    if {$outward || [llength $loads] != 1 || ![repair_buffer [[lindex $loads 0] getInst]] ||
        [info exists ::scan_exit_pins([[lindex $loads 0] getName])]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  error "scan restitch: over 16 buffers behind a chain source"
}

# Pin where the chain's last link ends ahead of scan_out[k]: the input of the buffers in front of the
# port, or the port itself
proc chain_exit {block chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set sink [list bterm $bterm]
  for {set hops 0} {$hops < 16} {incr hops} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![repair_buffer [$driver getInst]]} {
      return $sink
    }
    set input [[$driver getInst] findITerm A]
    set sink [list iterm $input]
    set net [$input getNet]
  }
  error "scan restitch: over 16 buffers ahead of scan_out\[$chain\]"
}

# Clock port behind a register, through the tree and the clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set next [[$driver getInst] findITerm CLK]
    if {$next eq "NULL"} {
      set next [[$driver getInst] findITerm A]
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  error "scan restitch: no clock port behind [$inst getName]"
}

# Sources and ends of every chain, read before any link is cut
array unset ::scan_exit_pins
for {set chain 0} {$chain < $chains} {incr chain} {
  set last_exit($chain) [chain_exit $block $chain]
  lassign $last_exit($chain) kind pin
  if {$kind eq "iterm"} {
    set ::scan_exit_pins([$pin getName]) 1
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set source(0,$chain) [chain_source $port_net]
  for {set index 1} {$index <= [llength $stack]} {incr index} {
    set exit [[lindex $stack [expr {$index - 1}]] findITerm "scan_out\[$chain\]"]
    set source($index,$chain) [chain_source [$exit getNet]]
  }
}
set latch [$block findInst scan_lockup_clk_reg]

# Old links off
set old_nets {}
proc cut {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::old_nets [$net getName]
    $iterm disconnect
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
    cut [$inst findITerm SI]
  }
}
foreach partition $stack {
  for {set chain 0} {$chain < $chains} {incr chain} {
    cut [$partition findITerm "scan_in\[$chain\]"]
  }
}
if {$latch ne "NULL"} {
  cut [$latch findITerm D]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign $last_exit($chain) kind pin
  set net [$pin getNet]
  lappend old_nets [$net getName]
  $pin disconnect
}

# Units by clock and leaf. A synchronizer's first stage travels with its second, right ahead of it.
set units(clk_emu) {}
set units(clk_reg) {}
dict for {name inst} $flops {
  if {[regexp {^(.*)stage1(.*)$} $name -> head tail] && [dict exists $flops ${head}stage0$tail]} continue
  set members [list $inst]
  if {[regexp {^(.*)stage0(.*)$} $name -> head tail] && [dict exists $flops ${head}stage1$tail]} {
    lappend members [dict get $flops ${head}stage1$tail]
  }
  set clock [clock_port $inst]
  if {![info exists units($clock)]} {
    error "scan restitch: [$inst getName] is clocked by $clock"
  }
  set box [$inst getBBox]
  lappend units($clock) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $members [[[$inst findITerm CLK] getNet] getName]]
}

proc unit_size {units} {
  tcl::mathop::+ 0 {*}[lmap unit $units { llength [lindex $unit 2] }]
}

# Leaves as {x y units}, with their centre
proc leaves_of {units} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [lindex $unit 3] $unit
  }
  set leaves {}
  dict for {name members} $groups {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap unit $members { lindex $unit 0 }]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $members { lindex $unit 1 }]] / double($count)}]
    lappend leaves [list $x $y $members]
  }
  return $leaves
}

# Units of one leaf from the one nearest to a point, each then nearest to the last
proc nearest_path {units x y} {
  set ordered {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend ordered $unit
    set units [lreplace $units $best $best]
    lassign $unit x y
  }
  return $ordered
}

proc leaf_sequence {leaves x y} {
  set ordered {}
  foreach leaf $leaves {
    set path [nearest_path [lindex $leaf 2] $x $y]
    lappend ordered {*}$path
    lassign [lindex $path end] x y
  }
  return $ordered
}

# Bands of clk_emu leaves, as in the first stitch but by the leaf's centre: band i beside partition i
# and in the channel or strip north of it, the last band south of the observer
set band_count [expr {[llength $stack] + 1}]
for {set band 0} {$band < $band_count} {incr band} {
  set band_leaves($band) {}
}
foreach leaf [leaves_of $units(clk_emu)] {
  set band [llength $stack]
  for {set index 0} {$index < [llength $stack]} {incr index} {
    if {[lindex $leaf 1] >= [[[lindex $stack $index] getBBox] yMin]} {
      set band $index
      break
    }
  }
  lappend band_leaves($band) $leaf
}

# Order in a band: leaves down the west side, then up the east side; south of the observer, west to
# east. Each leaf's flops in turn, from the nearest to where the chain left the leaf before.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
for {set band 0} {$band < $band_count} {incr band} {
  if {$band == $band_count - 1} {
    set leaves [lsort -real -index 0 $band_leaves($band)]
    set box [[$observer findITerm "scan_out\[0\]"] getBBox]
  } else {
    set west {}
    set east {}
    foreach leaf $band_leaves($band) {
      if {[lindex $leaf 0] < $middle} {
        lappend west $leaf
      } else {
        lappend east $leaf
      }
    }
    set leaves [concat [lsort -real -decreasing -index 1 $west] [lsort -real -index 1 $east]]
    set box [[lindex $stack $band] getBBox]
  }
  set ordered($band) [leaf_sequence $leaves [$box xMin] [$box yMax]]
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

# clk_reg segment: its leaves west to east
set reg_segment {}
foreach unit [leaf_sequence [lsort -real -index 0 [leaves_of $units(clk_reg)]] [$die xMin] [$die yMax]] {
  lappend reg_segment {*}[lindex $unit 2]
}
if {[llength $reg_segment] && $latch eq "NULL"} {
  error "scan restitch: the clk_reg segment has no lockup latch"
}

# Links
proc thread {from flops} {
  foreach flop $flops {
    [$flop findITerm SI] connect $from
    set from [scan_output_net [ord::get_db_block] $flop]
  }
  return $from
}

proc list_flops {report flops parity} {
  foreach flop $flops {
    set parity [expr {1 - $parity}]
    puts $report "  [$flop getName] $parity"
  }
  return $parity
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# top flop, then 1 where its QN carries the complement of the bit that entered its segment;"
puts $report "# a partition line stands for that partition's own chain of the same number and starts a segment"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $report "chain $chain"
  set count 0
  for {set index 0} {$index <= [llength $stack]} {incr index} {
    set from $source($index,$chain)
    set parity 0
    set members $piece($index,$chain)

    # Chain 0 takes the clk_reg segment in the middle of its first piece, as the first stitch did
    set split [llength $members]
    if {$index == 0 && $chain == 0 && [llength $reg_segment]} {
      set split [expr {[llength $members] / 2}]
    }
    set head [lrange $members 0 [expr {$split - 1}]]
    set from [thread $from $head]
    set parity [list_flops $report $head $parity]
    incr count [llength $head]
    if {$index == 0 && $chain == 0 && [llength $reg_segment]} {
      set from [thread $from $reg_segment]
      set parity [list_flops $report $reg_segment $parity]
      incr count [llength $reg_segment]
      [$latch findITerm D] connect $from
      set from [[$latch findITerm Q] getNet]
      puts $report "  scan_lockup_clk_reg $parity"
      set tail [lrange $members $split end]
      set from [thread $from $tail]
      set parity [list_flops $report $tail $parity]
      incr count [llength $tail]
    }

    if {$index < [llength $stack]} {
      set partition [lindex $stack $index]
      [$partition findITerm "scan_in\[$chain\]"] connect $from
      puts $report "  [$partition getName] chain $chain"
    } else {
      lassign $last_exit($chain) kind pin
      $pin connect $from
    }
  }
  puts $report "  length $count top flops"
  lappend lengths $count
}
close $report

# Buffers that served only the old links
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    scan_remove_dangling $net
  }
}

# Buffers left driving nothing
# Some slew buffers that the placement-stage repair put on the old links still drove a net without a
# load after the sweep above (28 in one top), so every such net is swept once more.
set idle {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {![llength $loads] && [llength [$net getITerms]]} {
    lappend idle [$net getName]
  }
}
foreach name $idle {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    scan_remove_dangling $net
  }
}
puts "scan restitch: [llength $idle] nets without a load swept"

# Links across leaves, for the record
set across 0
set links 0
dict for {name inst} $flops {
  set driver [net_driver [[$inst findITerm SI] getNet]]
  if {$driver eq "NULL"} continue
  set previous [$driver getInst]
  if {![regexp {^SDF[HL]x} [[$previous getMaster] getName]]} continue
  incr links
  if {[[[$previous findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
    incr across
  }
}
puts "scan restitch: top flops per chain [join $lengths], $reg_count on clk_reg; $links flop-to-flop links, $across across leaves"
