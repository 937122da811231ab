# Observer partition, placed once at the south end of the stack

export DESIGN_NAME = fie_observer
include $(dir $(lastword $(MAKEFILE_LIST)))../partition.mk

# Outline, 1.6:1 with the long side north to south, sized for 53.5% of
# standard cells over the core less the two result buffers in the final
# netlist (55% after the final RTL drop). The routed netlist holds 2,967 um2
# of cells, taps included and fill left out: 2,733 um2 as placed and 234 um2
# of clock tree and hold buffers. The core wants 2,967 / 0.535 = 5,546 um2
# free plus 2 x 16.72 x 42.0 = 1,404 um2 of SRAM: 6,950 um2, taken as 1,220
# sites of 0.054 um by 391 rows of 0.27 um (65.88 x 105.57 um). The die
# keeps a margin of 1.08 um round the core for the pins.
export CORE_AREA = 1.08 1.08 66.96 106.65
export DIE_AREA = 0 0 68.04 107.73
export SCAN_CHAINS = 8
