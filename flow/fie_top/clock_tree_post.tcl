# After the clock tree of fie_top: scan chains by leaf, port budgets against the built tree, then timing repair

source $::env(FIE_TOP_FLOW)/scan_restitch.tcl

# The constraints are read again now that the tree is built, so that their port delays count from the
# mean clock arrival at the top's registers
set ::clock_tree_built 1
read_sdc $::env(FIE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_reg against clk_emu
# In scan shift the tester runs both clocks in step, and every path from clk_reg into clk_emu is timed.
# The clk_reg tree is some 200 ps shorter at the slow corner, so buffers at its root delay it to the
# clk_emu registers' mean arrival at the fast corner, and those paths hold without delay cells of their
# own. Functional operation does not see it, because the two clocks are asynchronous there.
proc mean_arrivals {clock} {
  set means {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict set means $corner [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  }
  return $means
}

set emu_means [mean_arrivals clk_emu]
set block [ord::get_db_block]
set root [[$block findBTerm clk_reg] getNet]
for {set added 0} {$added < 16} {incr added} {
  set reg_means [mean_arrivals clk_reg]
  set gap [expr {[dict get $emu_means fast] - [dict get $reg_means fast]}]
  puts [format "clk_reg mean arrival %.1f ps before clk_emu's at the fast corner, %.1f at the slow" $gap \
    [expr {[dict get $emu_means slow] - [dict get $reg_means slow]}]]
  if {$gap < $::env(FIE_TOP_CLOCK_GAP)} break
  set load [lindex [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
  set box [[$load getInst] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(FIE_TOP_CLOCK_DELAY) -net [$root getName] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clk_reg_delay -net_name clk_reg_delay
  estimate_parasitics -placement
}
puts "clk_reg delayed by $added buffers at its root"
estimate_parasitics -placement

# Setup and hold at both corners. Every scan link and every input port is repaired for hold at the
# fast corner, well over the repair's usual cap of a fifth of the cells.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
