# Copy slice partition, placed four times in the top

export DESIGN_NAME = fie_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../partition.mk

# Outline, 1.6:1 with the long side north to south, sized for 55% of
# standard cells over the core less the two queue SRAMs in the final netlist,
# which is the final RTL drop's. Its routed slice holds 2,779 um2 of cells,
# taps included and fill left out. The core wants 2,779 / 0.55 = 5,053 um2
# free plus 2 x 16.72 x 42.0 = 1,404 um2 of SRAM: 6,457 um2, taken as 1,177
# sites of 0.054 um by 376 rows of 0.27 um (63.56 x 101.52 um). The base
# revision's slice holds 4.6% less cell area and lands near 52.5%.
# The die keeps a margin of 1.08 um round the core for the pins.
export CORE_AREA = 1.08 1.08 64.638 102.60
export DIE_AREA = 0 0 65.718 103.68
export SCAN_CHAINS = 8

# Stage 4 (mask build) keeps 60 ps of setup slack for the final drop's burst
# decode; the place checks report the slack into these registers.
export STAGE_REGISTERS = g_copy*.u_copy.stage4_f*
