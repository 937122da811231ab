# Observer pins: strobes west, results east beside the result buffers, obs_ north, scan north and south

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set width [expr {$core_x1 - $core_x0}]

# Strobe words of the 16 copies, copy c in the c-th sixteenth of the west
# edge from the north, bit 0 at the north end
set band [expr {($core_y1 - $core_y0) / 16.0}]
for {set copy 0} {$copy < 16} {incr copy} {
  set north [expr {$core_y1 - $copy * $band - 0.2}]
  set south [expr {$core_y1 - ($copy + 1) * $band + 0.2}]
  set low [expr {32 * $copy}]
  place_edge_pins [bus_bits strobe_copy $low [expr {$low + 31}]] west M4 $north $south
}

# Clock at the middle of the west edge, where the top's trunk arrives
place_edge_pins clk_emu west M6 $middle $middle

# The golden word, strobe control and step reach all 16 compare lanes, so
# they enter mid-edge with the reset; the register bus comes north of them.
set centre_ports [concat [bus_bits strobe_golden 31 0] strobe_valid strobe_sig \
  [bus_bits strobe_step 15 0] rst_emu_n]
place_edge_pins $centre_ports west M6 [expr {$middle + 9.0}] [expr {$middle - 9.0}]
set register_ports [concat rb_valid rb_we [bus_bits rb_addr 7 0] [bus_bits rb_wdata 31 0] \
  rb_rvalid [bus_bits rb_rdata 31 0]]
place_edge_pins $register_ports west M6 [expr {$core_y1 - 2.0}] [expr {$middle + 10.0}]

# Result drain on the east edge, across the middle of the result buffer
# column, on M6 because the column blocks M1 to M4
set result_ports [concat result_valid [bus_bits result_data 63 0] result_ready result_taken]
place_edge_pins $result_ports east M6 [expr {$middle + 20.0}] [expr {$middle - 20.0}]

# Fault state from the slices, copy by copy from west to east. Scan input k
# goes in after copy 2k, at the middle of the k-th eighth of the width where
# its chain is stitched, and scan enable after copy 7.
set north_ports {}
for {set copy 0} {$copy < 16} {incr copy} {
  lappend north_ports {*}[bus_bits obs_id [expr {12 * $copy}] [expr {12 * $copy + 11}]]
  lappend north_ports "obs_loaded\[$copy\]" "obs_fired\[$copy\]"
  lappend north_ports {*}[bus_bits obs_fire_step [expr {16 * $copy}] [expr {16 * $copy + 15}]]
  lappend north_ports "obs_late\[$copy\]" "obs_dropped\[$copy\]"
  lappend north_ports {*}[bus_bits obs_burst [expr {2 * $copy}] [expr {2 * $copy + 1}]]
  if {$copy % 2 == 0} {
    lappend north_ports "scan_in\[[expr {$copy / 2}]\]"
  }
  if {$copy == 7} {
    lappend north_ports scan_en
  }
}
place_edge_pins $north_ports north M5 [expr {$core_x0 + 0.5}] [expr {$core_x1 - 0.5}]

set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $width / $chains}]
  place_edge_pins "scan_out\[$chain\]" south M5 $x $x
}
