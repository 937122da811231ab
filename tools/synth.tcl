# gatesyn script for one partition at the ASAP7 slow corner (SS, 0.63 V, 100 C)

set top $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(NUM_CORES)

# Libraries
# LVT comes first: it sets the units and gives the flops and clock gates.
# SLVT is there for the critical paths. RVT is left out because its only
# gain, leakage, is not a target of the partitions.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Cells kept out of the netlist
# The platform's small and congested cells, the scan flops and clock gates
# (the layout swaps in the first, the RTL places the second), and every flop
# without a scan twin: DFFHQx4 and DFFLQx4 (output Q only), the flop with
# asynchronous set and reset, and the latches.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DHLx* DLLx*
}

# Registers as written
# Every register of the RTL keeps its own flop and stores its own value, not
# the complement, so the sign-off register check and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each tied output gets its own tie cell, so scan stitching can drop the
# ones on scan_out without touching other nets.
set_tie_cells -per_port

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates stay, even one whose enable turns out constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*_ASAP7_75t_*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -fields {fanout cap slew} > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
