# After the floorplan: partitions and pins, then every flop swapped for its scan twin

# No region holds the stage-1 copies beside their slice. The placer's regions are fences that keep every
# other cell out as well, so the lane registers, port buffers and repeaters of the same 7 um column were
# pushed into the strips. Timing-driven placement puts the index, step and valid copies at their slice's
# latitude; the queue-load copies stay near the load buffer, on paths with ample slack.
source $::env(FIE_TOP_FLOW)/floorplan.tcl
source $::env(FIE_SCAN_SWAP)

# Settings of the layout tool that later stages keep in the database
source $::env(FIE_TOP_LAYOUT_SETTINGS)
