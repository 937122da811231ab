# Abstract and timing view of the final partition at one corner

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)

set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Port delays count from the built tree, as in the layout flow.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
