# ------------------------------------------------------------------
# config.mk
# ORFS settings for the Jones unit partition
# ------------------------------------------------------------------

export DESIGN_NAME = jones_unit
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

export MACROS = fakeram_256x128 fakeram7_128x64

# ------------------------------------------------------------------
# Floorplan and grid
# ------------------------------------------------------------------

# Height over width of the core. The unit spans both engine rows and
# the spine, which keeps the top at 2:1.
export CORE_ASPECT_RATIO = 1.732
export CORE_MARGIN       = 1.08
export PDN_TCL           = $(FLOW_DIR)/scripts/pdn_partition.tcl

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export MAX_ROUTING_LAYER = M6
