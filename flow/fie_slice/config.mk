# Copy slice partition, placed four times in the top

export DESIGN_NAME = fie_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../partition.mk

# Outline, 1.6:1 with the long side north to south, sized for 50% of
# standard cells over the core less the two queue SRAMs in the final netlist
# (55% after the final RTL drop). The routed netlist at SLOTS = 6 holds about
# 3,290 um2 of cells, taps included and fill left out: 3,105 um2 as placed
# and 185 um2 of clock tree and hold buffers. The core wants 3,290 / 0.50 =
# 6,580 um2 free plus 2 x 16.72 x 42.0 = 1,404 um2 of SRAM: 7,984 um2, taken
# as 1,310 sites of 0.054 um by 418 rows of 0.27 um (70.74 x 112.86 um).
# The die keeps a margin of 1.08 um round the core for the pins.
export CORE_AREA = 1.08 1.08 71.82 113.94
export DIE_AREA = 0 0 72.9 115.02
export SCAN_CHAINS = 8

# Stage 4 (mask build) keeps 60 ps of setup slack for the final drop's burst
# decode; the place checks report the slack into these registers.
export STAGE_REGISTERS = g_copy*.u_copy.stage4_f*
