# ------------------------------------------------------------------
# config.mk
# ORFS settings for the baseline engine partition
# ------------------------------------------------------------------

export DESIGN_NAME = baseline_engine
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

export MACROS = fakeregfile_128x64

# ------------------------------------------------------------------
# Floorplan and grid
# ------------------------------------------------------------------

# Height over width of the core. Engine rows of 76 um and a Jones unit
# as tall as both rows and the spine give the top its 2:1 outline.
export CORE_ASPECT_RATIO = 0.673
export CORE_MARGIN       = 1.08
export PDN_TCL           = $(FLOW_DIR)/scripts/pdn_partition.tcl

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export MAX_ROUTING_LAYER = M6
