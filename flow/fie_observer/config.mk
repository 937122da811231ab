# Observer partition, placed once at the south end of the stack

export DESIGN_NAME = fie_observer
include $(dir $(lastword $(MAKEFILE_LIST)))../partition.mk

# Outline, 1.6:1 with the long side north to south, sized for 55% of
# standard cells over the core less the two result buffers in the final
# netlist, which is the final RTL drop's. Its routed observer holds 3,088 um2
# of cells, taps included and fill left out. The core wants 3,088 / 0.55 =
# 5,615 um2 free plus 2 x 16.72 x 42.0 = 1,404 um2 of SRAM: 7,019 um2, taken
# as 1,220 sites of 0.054 um by 393 rows of 0.27 um (65.88 x 106.11 um),
# where the routed cells come to 54.9%. The die keeps a margin of 0.81 um
# round the core for the pins, three rows where the slice keeps four, since
# with 1.08 um the die would be 7,367 um2, over its goal of 7,340 um2.
export CORE_AREA = 0.81 0.81 66.69 106.92
export DIE_AREA = 0 0 67.50 107.73
export SCAN_CHAINS = 8
