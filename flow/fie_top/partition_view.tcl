# Interim abstract and Liberty view of a placed partition, for the top until the partition flow writes its own
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner_key [dict get {slow SS typical TT fast FF} $corner]

# One corner per session. With several loaded, every view would get the slow clock-to-output.
foreach vt {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner_key}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# The constraints come without their board drivers, which the timing model would count into every arc
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source [file join $::env(FIE_TOP_FLOW) .. scripts parasitics.tcl]
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
