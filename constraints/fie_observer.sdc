# fie_observer constraints, ps and fF; FIE_MODE selects func or shift

if {[info exists ::FIE_MODE]} {
  set mode $::FIE_MODE
} elseif {[info exists ::env(FIE_MODE)]} {
  set mode $::env(FIE_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "FIE_MODE must be func or shift, not $mode"
}

# A pattern that matches no port stops the read, so a renamed port can't
# silently drop its budget.
proc boundary_ports {args} {
  set found {}
  foreach pattern $args {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# clk_emu
if {$mode eq "func"} {
  create_clock -name clk_emu -period 1000 [boundary_ports clk_emu]
} else {
  create_clock -name clk_emu -period 10000 [boundary_ports clk_emu]
}
set_clock_uncertainty -setup 30 [get_clocks clk_emu]
set_clock_uncertainty -hold 8 [get_clocks clk_emu]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The result buffer SRAM has a typical view only, so it gets 10% instead of 5%.
set sram [get_lib_cells -quiet */fakeram_256x64]
if {![llength $sram]} {
  error "no timing view of fakeram_256x64"
}
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Scan enable
if {$mode eq "func"} {
  # Functional operation holds scan enable at 0.
  set_case_analysis 0 [boundary_ports scan_en]
} else {
  # Scan shift holds scan enable at 1.
  set_case_analysis 1 [boundary_ports scan_en]
}

# Drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set lane_inputs [boundary_ports strobe_* result_ready result_taken]
set lane_outputs [boundary_ports result_valid result_data*]
set channel_inputs [boundary_ports rst_emu_n obs_* rb_valid rb_we rb_addr* rb_wdata* scan_in*]
set channel_outputs [boundary_ports rb_rvalid rb_rdata* scan_out*]

# Port budgets, against the mean clock arrival of the observer's registers.
# Every boundary path is a register in the top, its wire and a register here,
# so the top's share is clock to output (72 ps), its wire and up to 50 ps of
# skew between the two levels. The top gets about twice that, in steps of 50 ps.
#   lanes: strobes come from the top's port registers in its west column and
#   results go to its east column, at most 25 um away (one repeater, 41 ps):
#   163 ps, budget 350 ps. result_ready is the registered ready of the top's
#   result buffer, and result_taken its registered transfer, both in the east column too.
#   channel: obs_, rb_ and the reset come from a register in the channel north
#   of the observer or in the port column, up to 60 um along the edge (two
#   repeaters): 204 ps, budget 450 ps.
# The observer keeps 620 ps (lanes) and 520 ps (channel) after uncertainty.
# Shift: the tester's 40% of the 10 ns cycle on every port.
# Least input delay: every input but the clock and scan enable comes from a
# register, in the top or at the end of another partition's chain. Those are
# LVT scan flops, whose clock to QN at the fast corner is at least 26.8 ps at
# the least load and clock slew of the Liberty tables, 25.5 ps after the 5%
# early derate, and their wire only adds. We take 20 ps, in both modes,
# which leaves 5 ps for the launching register being clocked ahead of our
# mean. The top must hold every input to it, and it sees the requirement in
# our timing views and in flat timing.
set least_input 20
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_emu]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 350 $lane_inputs
  set_input_delay {*}$outside -min $least_input $lane_inputs
  set_input_delay {*}$outside -max 450 $channel_inputs
  set_input_delay {*}$outside -min $least_input $channel_inputs
  set_output_delay {*}$outside -max 350 $lane_outputs
  set_output_delay {*}$outside -min 0 $lane_outputs
  set_output_delay {*}$outside -max 450 $channel_outputs
  set_output_delay {*}$outside -min 0 $channel_outputs
} else {
  set shift_inputs [concat $lane_inputs $channel_inputs]
  set shift_outputs [concat $lane_outputs $channel_outputs]
  set_input_delay {*}$outside -max 4000 $shift_inputs
  set_input_delay {*}$outside -min $least_input $shift_inputs
  set_output_delay {*}$outside -max 4000 $shift_outputs
  set_output_delay {*}$outside -min 0 $shift_outputs
}
