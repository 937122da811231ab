# After global placement: obs_ channel registers, then the scan chains, which are stitched by location
source $::env(FIE_TOP_FLOW)/channel_registers.tcl
source $::env(FIE_TOP_FLOW)/scan_stitch.tcl
