# fie_top constraints, ps and fF; FIE_MODE selects func or shift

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

# A pattern that matches no port stops the read, so a renamed port can't silently drop its budget.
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

# Clocks
if {$mode eq "func"} {
  create_clock -name clk_emu -period 1000 [boundary_ports clk_emu]
  create_clock -name clk_reg -period 5000 [boundary_ports clk_reg]
  set_clock_uncertainty -setup 30 [get_clocks clk_emu]
  set_clock_uncertainty -hold 8 [get_clocks clk_emu]
  set_clock_uncertainty -setup 150 [get_clocks clk_reg]
  set_clock_uncertainty -hold 8 [get_clocks clk_reg]
} else {
  create_clock -name clk_emu -period 10000 [boundary_ports clk_emu]
  create_clock -name clk_reg -period 10000 [boundary_ports clk_reg]
  set_clock_uncertainty -setup 30 [get_clocks {clk_emu clk_reg}]
  set_clock_uncertainty -hold 8 [get_clocks {clk_emu clk_reg}]
}

# Scan enable
if {$mode eq "func"} {
  # Functional operation holds scan enable at 0.
  set_case_analysis 0 [boundary_ports scan_en]
} else {
  # Scan shift holds scan enable at 1.
  set_case_analysis 1 [boundary_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set emu [at_mean_arrival clk_emu]
set reg [at_mean_arrival clk_reg]

set segment_inputs [boundary_ports seg_in_data* seg_in_index* seg_in_step* seg_in_valid]
set strobe_inputs [boundary_ports strobe_copy* strobe_golden* strobe_valid strobe_sig]
set load_inputs [boundary_ports load_valid load_data*]
set result_inputs [boundary_ports result_ready]
set register_inputs [boundary_ports reg_req reg_we reg_addr* reg_wdata*]
set reset_inputs [boundary_ports rst_emu_n rst_reg_n]
set scan_inputs [boundary_ports scan_in*]

set segment_outputs [boundary_ports seg_out_data*]
set load_outputs [boundary_ports load_ready]
set result_outputs [boundary_ports result_valid result_data*]
set register_outputs [boundary_ports reg_rdata* reg_ack]
set scan_outputs [boundary_ports scan_out*]

if {$mode eq "func"} {

  # Segment path
  set_input_delay {*}$emu -max 450 $segment_inputs
  set_input_delay {*}$emu -min 0 $segment_inputs
  set_output_delay {*}$emu -max 450 $segment_outputs
  set_output_delay {*}$emu -min 0 $segment_outputs

  # Strobes
  set_input_delay {*}$emu -max 500 $strobe_inputs
  set_input_delay {*}$emu -min 0 $strobe_inputs

  # Fault-list load
  set_input_delay {*}$emu -max 550 $load_inputs
  set_input_delay {*}$emu -min 0 $load_inputs
  set_output_delay {*}$emu -max 550 $load_outputs
  set_output_delay {*}$emu -min 0 $load_outputs

  # Result drain
  set_input_delay {*}$emu -max 550 $result_inputs
  set_input_delay {*}$emu -min 0 $result_inputs
  set_output_delay {*}$emu -max 550 $result_outputs
  set_output_delay {*}$emu -min 0 $result_outputs

  # Register port
  set_input_delay {*}$reg -max 2000 $register_inputs
  set_input_delay {*}$reg -min 0 $register_inputs
  set_output_delay {*}$reg -max 2000 $register_outputs
  set_output_delay {*}$reg -min 0 $register_outputs

  # Scan ports carry nothing that functional operation uses, but the first and last register of each
  # chain still see them. Outside gets only a quarter of the cycle, because each chain starts at the south
  # edge and takes its first register at the north end, some 600 um away.
  set_input_delay {*}$emu -max 250 $scan_inputs
  set_input_delay {*}$emu -min 0 $scan_inputs
  set_output_delay {*}$emu -max 250 $scan_outputs
  set_output_delay {*}$emu -min 0 $scan_outputs

  # Each reset pin feeds only first stages of synchronizers: rst_reg_n that of clk_reg, rst_emu_n those
  # of clk_emu and the one in clk_reg that holds reg_ack low. Its domain's clock launches it only so that
  # the path is timed at all.
  set_input_delay {*}$emu 0 [boundary_ports rst_emu_n]
  set_input_delay {*}$reg 0 [boundary_ports rst_reg_n]

  # The reset pins are asynchronous to both clocks. The wire to the synchronizer is bounded to one clk_emu
  # period, without clock latency, and hold is not checked.
  set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
  set_false_path -hold -from $reset_inputs

  # clk_reg and clk_emu are asynchronous. The request crosses through a two-stage synchronizer, and address
  # and write data stay still under the handshake until it has arrived. These paths are bounded to one
  # clk_emu period, without clock latency, and hold is not checked.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_emu]
  set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_emu]

  # The way back crosses through the synchronizers of the acknowledge and of the reset state, and read
  # data stays still until the synchronized acknowledge loads reg_rdata. The same bound applies, well
  # inside a clk_reg cycle, and hold is not checked.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_emu] -to [get_clocks clk_reg]
  set_false_path -hold -from [get_clocks clk_emu] -to [get_clocks clk_reg]

} else {

  # Shift at 100 MHz from the tester, which runs both clocks in step, so the chain passes from clk_reg to
  # clk_emu as a timed path. Every port keeps 4 ns outside, against its own clock.
  set emu_inputs [concat $segment_inputs $strobe_inputs $load_inputs $result_inputs $scan_inputs \
    [boundary_ports rst_emu_n]]
  set emu_outputs [concat $segment_outputs $load_outputs $result_outputs $scan_outputs]
  set reg_inputs [concat $register_inputs [boundary_ports rst_reg_n]]

  set_input_delay {*}$emu -max 4000 $emu_inputs
  set_input_delay {*}$emu -min 0 $emu_inputs
  set_output_delay {*}$emu -max 4000 $emu_outputs
  set_output_delay {*}$emu -min 0 $emu_outputs
  set_input_delay {*}$reg -max 4000 $reg_inputs
  set_input_delay {*}$reg -min 0 $reg_inputs
  set_output_delay {*}$reg -max 4000 $register_outputs
  set_output_delay {*}$reg -min 0 $register_outputs
}
