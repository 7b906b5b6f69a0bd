# -----------------------------------------------------------------------------
# config.mk    Flow settings of the low-power revision
# -----------------------------------------------------------------------------

# Release 1.1's settings, then what the revision changes. The later
# assignment wins.
LP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LP_DIR)/../config.mk

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline, and with it the macros, pins and supply taps, stays release
# 1.1's, so the die is given rather than sized from the new netlist.
export PRE_FLOORPLAN_TCL    = $(LP_DIR)/floorplan.tcl
export RELEASED_DIE         = 2464 1848

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Spare groups with an exclusive-OR gate
export PRE_DETAIL_PLACE_TCL = $(LP_DIR)/place.tcl

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

include $(LP_DIR)/cts.mk
