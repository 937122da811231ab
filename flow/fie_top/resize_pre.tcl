# Ahead of the placement step's design repair, which runs alone in its session: the scan enable's nets
# are repaired for slew with scan_en free (scan_enable.tcl gives the reason). The session writes no
# constraints, so later steps read them with the case analysis in place.
source $::env(FIE_TOP_FLOW)/scan_enable.tcl
fie_free_scan_enable
