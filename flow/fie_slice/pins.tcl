# Slice pins: lanes west and east by copy band, control west, obs_ south, scan north and south

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set band [expr {($core_y1 - $core_y0) / 4.0}]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set width [expr {$core_x1 - $core_x0}]

# Lanes
# Copy c owns the c-th band from the north, and its 64 lanes enter and leave
# across that band, bit 0 at the north end. Lanes in are on M4 and lanes out
# on M6, because the SRAM column blocks M1 to M4 along most of the east edge.
for {set copy 0} {$copy < 4} {incr copy} {
  set north [expr {$core_y1 - $copy * $band - 0.5}]
  set south [expr {$core_y1 - ($copy + 1) * $band + 0.5}]
  set low [expr {64 * $copy}]
  set high [expr {$low + 63}]
  place_edge_pins [bus_bits seg_in_data $low $high] west M4 $north $south
  place_edge_pins [bus_bits seg_out_data $low $high] east M6 $north $south
}

# Clock at the middle of the west edge, where the top's trunk arrives
place_edge_pins clk_emu west M6 $middle $middle

# Index, step and valid reach every band, so they enter mid-edge, with the
# reset, the window handshake and the slice number.
set centre_ports [concat \
  seg_in_valid [bus_bits seg_in_index 9 0] [bus_bits seg_in_step 15 0] \
  rst_emu_n win_end win_ready [bus_bits slice_id 1 0]]
place_edge_pins $centre_ports west M6 [expr {$middle + 7.0}] [expr {$middle - 7.0}]

# Register bus north of the middle, queue load south of it
set register_ports [concat rb_valid rb_we [bus_bits rb_addr 7 0] [bus_bits rb_wdata 31 0] \
  rb_rvalid [bus_bits rb_rdata 31 0]]
place_edge_pins $register_ports west M6 [expr {$core_y1 - 2.0}] [expr {$middle + 8.0}]
set queue_ports [concat ql_valid ql_commit [bus_bits ql_data 63 0] ql_ready]
place_edge_pins $queue_ports west M6 [expr {$middle - 8.0}] [expr {$core_y0 + 2.0}]

# Scan: chain k enters on the north edge and leaves on the south edge, both
# at the middle of the k-th eighth of the width, where its flops are stitched.
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $width / $chains}]
  place_edge_pins "scan_in\[$chain\]" north M5 $x $x
  place_edge_pins "scan_out\[$chain\]" south M5 $x $x
}
place_edge_pins scan_en north M5 [expr {$core_x0 + $width / 2.0}] [expr {$core_x0 + $width / 2.0}]

# Fault state to the observer, copy by copy from west to east
set observed_ports {}
for {set copy 0} {$copy < 4} {incr copy} {
  lappend observed_ports {*}[bus_bits obs_id [expr {12 * $copy}] [expr {12 * $copy + 11}]]
  lappend observed_ports "obs_loaded\[$copy\]" "obs_fired\[$copy\]"
  lappend observed_ports {*}[bus_bits obs_fire_step [expr {16 * $copy}] [expr {16 * $copy + 15}]]
  lappend observed_ports "obs_late\[$copy\]" "obs_dropped\[$copy\]"
  lappend observed_ports {*}[bus_bits obs_burst [expr {2 * $copy}] [expr {2 * $copy + 1}]]
}
place_edge_pins $observed_ports south M5 [expr {$core_x0 + 2.0}] [expr {$core_x1 - 2.0}]
