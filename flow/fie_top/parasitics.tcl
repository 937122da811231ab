# Wire values as in the partitions, with the M8 and M9 mesh given the resistance that the platform lacks
source [file join $::env(FIE_TOP_FLOW) .. scripts parasitics.tcl]
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Estimates follow the extraction rules, read last so that the values above do not replace them
source $::env(FIE_TOP_ESTIMATES)
