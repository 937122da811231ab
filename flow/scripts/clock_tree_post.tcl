# After the clock tree: SRAM clocks, gated groups, scan chains, port budgets, repair

set block [ord::get_db_block]

proc tree_cell {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc register_clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]] &&
        [[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  return $count
}

# Buffers of the tree below a net that drive registers, without passing a clock gate
proc leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![tree_cell $inst]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[register_clock_loads [$output getNet]]} {
          lappend leaves $inst
        }
        lappend nets [$output getNet]
      }
    }
  }
  return $leaves
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [$block getDbUnitsPerMicron]

# Net that feeds the tree buffer the given number of levels above a leaf
# buffer (0: the leaf itself)
proc tree_feed {inst levels} {
  while 1 {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set feed [$input getNet]
      }
    }
    set driver NULL
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$levels == 0 || $driver eq "NULL" || ![tree_cell $driver]} {
      return $feed
    }
    set inst $driver
    incr levels -1
  }
}

# SRAM clocks
# Each SRAM clock pin gets a buffer of its own beside it, so that its 25 fF
# stays off the registers' leaves. The buffer is driven from the tree three
# levels above the nearest leaf buffer, which clocks the SRAM about 40 ps
# ahead of the registers' mean at the fast corner (70 ps at the slow one).
# Its inputs need 50 ps of hold, and the early clock spares them one to
# three hold buffers each. The paths into it keep over 400 ps of setup at the
# slow corner, and its read data gains the time.
set ::sram_clock_levels 3
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [centre [$iterm getBBox]] pin_x pin_y

  set nearest ""
  set best 0
  foreach leaf [leaf_buffers [$block findNet $net_name]] {
    lassign [centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of the tree on $net_name for $inst_name"
  }
  set feed [tree_feed $nearest $::sram_clock_levels]

  $iterm connect $feed
  set location [list [expr {($pin_x - 3.0 * $dbu) / $dbu}] [expr {$pin_y / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell [[$nearest getMaster] getName] \
    -load_pins [get_pins [$iterm getName]] -location $location \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  puts "$inst_name/$pin_name on [get_full_name $buffer], beside [$nearest getName]"
}

# Small gated groups
# The tree builder leaves a clock gate with a few registers driving them
# itself, which is slow at its pins and leaves the group out of the
# balance. Each such group gets one buffer of the tree.
set leaf_master [[lindex [leaf_buffers [[$block findBTerm clk_emu] getNet]] 0] getMaster]
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set registers [register_clock_loads $gated]
  if {!$registers || $registers != [llength [$gated getITerms]] - 1} continue
  set buffer [insert_buffer -buffer_cell [$leaf_master getName] -net [$gated getName] \
    -buffer_name gated_clock_buffer -net_name gated_clock]
  puts "[$inst getName] with $registers registers behind [get_full_name $buffer]"
}

# Scan chains by tree leaf
# The chains are stitched again now that the tree is built, so that a link
# joins two flops of one leaf wherever it can. Such a link keeps over 10 ps
# of hold slack at the fast corner, while a link between two leaves carries
# their skew and the derates of both branches, and most of those needed a
# hold buffer. Leaves are taken west to east and cut into columns as before,
# and within a column north to south, each from the flop nearest to where
# the chain left the last one.
source $::env(FLOW_DIR)/scripts/scan_chains.tcl
set chains $::env(SCAN_CHAINS)

# Net that scan_in[k] brings to the chain's first scan input, through the
# port's buffers
proc scan_chain_head {block chain} {
  set net [scan_port_net $block "scan_in\[$chain\]"]
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      error "scan stitch: scan_in\[$chain\] reaches no scan input through buffers"
    }
    set net $next
  }
}

# Old links off
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heads [scan_chain_head $block $chain]
}
set old_nets {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $name]} {
    set iterm [$inst findITerm SI]
  } elseif {[regexp {^scan_out_buffer_} [$inst getName]]} {
    set iterm [$inst findITerm A]
  } else {
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# Units by leaf, leaves west to east by their centre
set leaves {}
foreach unit [scan_units $block] {
  dict lappend leaves [[[[lindex $unit 2 0] findITerm CLK] getNet] getName] $unit
}
set ranked {}
dict for {leaf units} $leaves {
  set x [expr {[tcl::mathop::+ {*}[lmap unit $units { lindex $unit 0 }]] / double([llength $units])}]
  lappend ranked [list $x [lsort -integer -index 0 $units]]
}
set sequence {}
foreach entry [lsort -real -index 0 $ranked] {
  lappend sequence {*}[lindex $entry 1]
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

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# flop, then 1 where its QN carries the complement of the bit that entered the chain"
set chain 0
foreach column [scan_columns $sequence $chains] {
  set groups {}
  foreach unit $column {
    dict lappend groups [[[[lindex $unit 2 0] findITerm CLK] getNet] getName] $unit
  }
  set ranked {}
  dict for {leaf units} $groups {
    set y [expr {[tcl::mathop::+ {*}[lmap unit $units { lindex $unit 1 }]] / double([llength $units])}]
    lappend ranked [list $y $units]
  }
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set ordered {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set path [nearest_path [lindex $entry 1] $x $y]
    lappend ordered {*}$path
    lassign [lindex $path end] x y
  }
  scan_link_chain $block $chain [lindex $heads $chain] $ordered $report
  incr chain
}
close $report

# Buffers that served only the old links
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    scan_remove_dangling $net
  }
}

# Hold buffers of placement
# Placement repairs hold against an ideal clock, which is no guide to the
# built tree, and nearly all of its buffers stood before the SRAMs, which are
# now clocked early. They are taken out, and the repair below puts back what
# the tree needs. remove_buffers without names would strip every buffer, the
# clock tree too.
set placement_holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend placement_holds [$inst getName]
  }
}
if {[llength $placement_holds]} {
  remove_buffers {*}$placement_holds
}
puts "hold buffers of placement taken out: [llength $placement_holds]"
detailed_placement

# Port budgets
# The constraints are read again now that the tree is built, so that their
# port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FIE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
