# After the clock tree: SRAM clocks, small gated groups, port budgets, repair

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

# SRAM clocks
# Each SRAM clock pin gets a buffer of its own beside it, driven by the net
# that feeds the nearest leaf buffer of the register tree, so that it is
# clocked with the registers around it and its 25 fF stays off their leaf.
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
  foreach input [$nearest getITerms] {
    if {[$input isInputSignal]} {
      set feed [$input getNet]
    }
  }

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
detailed_placement

# Port budgets
# The constraints are read again now that the tree is built, so that their
# port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FIE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every scan link and every input port needs hold buffers at the fast corner,
# well over the repair's usual cap of a fifth of the cells.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
