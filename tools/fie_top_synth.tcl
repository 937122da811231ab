# gatesyn script for the top level at the ASAP7 slow corner; the partitions stay instances of their views

set top $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(NUM_CORES)

# Libraries, as for the partitions, with the partitions' slow views last
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty {*}$::env(PARTITION_LIBS)

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library {*}$::env(PARTITION_LEFS)
flow_source $platform/setRC.tcl

# Cells kept out, as for the partitions
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DHLx* DLLx*
}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# The partitions are laid out on their own: their RTL only declares them, and their views time them
read_rtl -top $top -blackbox fie_slice -blackbox fie_observer {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*_ASAP7_75t_*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -fields {fanout cap slew} > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
