# the derivative's settings, with the second footprint's own name, outline, pins and placement density
include $(dir $(lastword $(MAKEFILE_LIST)))config_b8.mk

export DESIGN_NAME = perham_repl_b8s
export DESIGN_NICKNAME = perham_repl_b8s

# floorplan
# A die of at most 26,000 um2 with the core at 1.6:1 within 1%: 466 rows of 0.27 um and 3,722 sites
# of 0.054 um give a core of 200.988 x 125.820 um (aspect 1.597) and, with the margins of 1.08 um, a
# die of 203.148 x 127.980 um, 25,998.9 um2. The footprint is set by its die area, not by the
# specification's starting utilization of 53%.
export DIE_AREA = 0 0 203.148 127.980
export CORE_AREA = 1.080 1.080 202.068 126.900
export PIN_TABLE = $(PROJECT_ROOT)/b8s/pins.csv

# placement
# The footprint's padded cell area is 64.8% of its free standard-cell area (the band budget of run
# r34), above the derivative's target density of 0.64, at which the placer could not spread it.
export PLACE_DENSITY = 0.70

# tree
# The SRAM gate and buffer delay measured on this footprint's first tree after global routing at
# the slow corner (run r34): 76.6 to 80.6 ps over the twelve gates, mean 78.4 ps (release 1.5.1's
# tree: 79 ps).
export SRAM_GATE_DELAY_PS = 78
