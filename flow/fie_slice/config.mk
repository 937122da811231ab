# Copy slice partition, placed four times in the top

export DESIGN_NAME = fie_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../partition.mk

# Outline, 1.6:1 with the long side north to south, sized for 50% of
# standard cells over the core less the two queue SRAMs (55% after the final
# RTL drop). The placed netlist at SLOTS = 6 holds 3,100 um2 of cells, so the
# core wants 3,100 / 0.50 = 6,200 um2 free plus 2 x 16.72 x 42.0 = 1,404 um2
# of SRAM: 7,604 um2, or 68.94 x 110.3 um, taken as 1,277 sites of 0.054 um
# by 409 rows of 0.27 um. The die keeps a margin of 1.08 um round the core
# for the pins.
export CORE_AREA = 1.08 1.08 70.038 111.51
export DIE_AREA = 0 0 71.118 112.59
export SCAN_CHAINS = 8

# Stage 4 (mask build) keeps 60 ps of setup slack for the final drop's burst
# decode; the place checks report the slack into these registers.
export STAGE_REGISTERS = g_copy*.u_copy.stage4_f*
