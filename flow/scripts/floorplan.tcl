# After the floorplan: pins by interface, then every flop swapped for its scan twin

source $::env(FLOW_DIR)/scripts/pins.tcl
source $::env(PIN_PLAN)
check_all_pins_placed

source $::env(FLOW_DIR)/scripts/scan_swap.tcl
