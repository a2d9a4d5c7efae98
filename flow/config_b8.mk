# the base's settings, with the derivative's own name, count banks and pins
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = perham_repl_b8
export DESIGN_NICKNAME = perham_repl_b8

# libraries
# the eight count banks are the kit's 256x32 macro
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# floorplan
# The outline is release 1.2's (DIE_AREA and CORE_AREA above). The pins are those of release 1.2's
# final layout, placed and fixed from its pin table before placement.
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins_from_table.tcl
export PIN_TABLE = $(PROJECT_ROOT)/b8/pins.csv
