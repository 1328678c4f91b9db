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

# The outline is fixed at RTL freeze: it was sized for 54% starting
# utilization of the frozen netlist. Engine rows of 76 um and a Jones unit
# as tall as both rows and the spine give the top its 2:1 outline.
# The core keeps a 1.08 um margin and snaps to the row and site grid.
export CORE_UTILIZATION =
export DIE_AREA         = 0 0 112.51 76.43
export CORE_AREA        = 1.08 1.08 111.43 75.35
export PDN_TCL           = $(FLOW_DIR)/scripts/pdn_partition.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Leaf buffers go back to their registers after the tree (post_cts.tcl)
export CLOCK_LEAF_RELOCATE = 1

# Branch means spread 40 ps at SS in run S1, within the port skew limit.
# The late free branch holds the accumulator's saturation flag, the
# engine's worst setup path, so the branches are left as built.
export CLOCK_BRANCH_BALANCE = 0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export MAX_ROUTING_LAYER = M6
