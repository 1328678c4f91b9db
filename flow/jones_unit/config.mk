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

# The outline is fixed at RTL freeze: it was sized for 54% starting
# utilization of the frozen netlist. The unit spans both engine rows and
# the spine, which keeps the top at 2:1.
# The core keeps a 1.08 um margin and snaps to the row and site grid.
export CORE_UTILIZATION =
export DIE_AREA         = 0 0 100.42 172.35
export CORE_AREA        = 1.08 1.08 99.34 171.27
export PDN_TCL           = $(FLOW_DIR)/scripts/pdn_partition.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Leaf buffers go back to their registers after the tree (post_cts.tcl)
export CLOCK_LEAF_RELOCATE = 1

# The branches behind clock gates are moved onto the register mean.
# Their means spread 55 ps at SS in run S1, and the late free branch
# broke the port skew limit.
export CLOCK_BRANCH_BALANCE = 1

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export MAX_ROUTING_LAYER = M6
