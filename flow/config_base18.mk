# the base's settings, with release 1.2's pins
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# A new layout of the base keeps release 1.2's pins, so they are placed and fixed from release 1.2's
# pin table before placement, as in the derivative (the table is the derivative's, made by make
# b8-pin-table from release 1.2's final DEF). The placer's own pin placement follows the netlist.
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins_from_table.tcl
export PIN_TABLE = $(PROJECT_ROOT)/b8/pins.csv
