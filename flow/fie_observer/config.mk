# Observer partition, placed once at the south end of the stack

export DESIGN_NAME = fie_observer
include $(dir $(lastword $(MAKEFILE_LIST)))../partition.mk

# Outline, 1.6:1 with the long side north to south, sized for 53.5% of
# standard cells over the core less the two result buffers (55% after the
# final RTL drop). The placed netlist holds 2,747 um2 of cells, so the core
# wants 2,747 / 0.535 = 5,134 um2 free plus 2 x 16.72 x 42.0 = 1,404 um2 of
# SRAM: 6,539 um2, or 63.94 x 102.3 um, taken as 1,184 sites of 0.054 um by
# 379 rows of 0.27 um. The die keeps a margin of 1.08 um round the core for
# the pins.
export CORE_AREA = 1.08 1.08 65.016 103.41
export DIE_AREA = 0 0 66.096 104.49
export SCAN_CHAINS = 8
