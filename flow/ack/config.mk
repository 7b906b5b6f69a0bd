# -----------------------------------------------------------------------------
# config.mk    Flow settings of release 1.3
# -----------------------------------------------------------------------------

# Release 1.2's settings, then what release 1.3 changes. The later
# assignment wins.
ACK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(ACK_DIR)/../lp/config.mk

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline is sized again for 52% from release 1.2's routed cell area
# (run power-3), since release 1.2 kept release 1.1's larger outline.
export PRE_FLOORPLAN_TCL = $(ACK_DIR)/floorplan.tcl
export PLANNED_CELL_AREA = 781847
