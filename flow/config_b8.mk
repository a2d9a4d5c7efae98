# the base's settings, with the derivative's own name, count banks and pins
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = perham_repl_b8
export DESIGN_NICKNAME = perham_repl_b8

# clock
# The derivative's one layout serves the 893 MHz and the 1.0 GHz grades, so it is built at the
# faster grade's core period, in ps, which the constraints read (the base keeps 1119.8). Synthesis
# takes the same period from here (b8/b8.mk).
export CORE_PERIOD_PS = 1000

# libraries
# the eight count banks are the kit's 256x32 macro
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# floorplan
# The outline is release 1.2's (DIE_AREA and CORE_AREA above). The pins are those of release 1.2's
# final layout, placed and fixed from its pin table before placement.
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins_from_table.tcl
export PIN_TABLE = $(PROJECT_ROOT)/b8/pins.csv

# tree
# Each macro is clocked through a clock gate in its wrapper, so the derivative's hooks take the
# gates off the clock net before the tree and join them after it (the base's hooks run within
# them). The delay from a gate's clock pin to its macro's clock pin, through the gate and the
# buffer, at the slow corner (77 to 83 ps in the first derivative tree with gates, after global
# routing), sets where a gate joins the tree.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_setup_b8.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_finish_b8.tcl
export SRAM_GATE_DELAY_PS = 79
