# ------------------------------------------------------------------
# config.mk
# ORFS settings for the top level
# ------------------------------------------------------------------

export DESIGN_NAME = visibility_predictor
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

# Views of the placed partitions, one Liberty file per corner. The
# macros inside them are listed too, since the RTL reader sees every
# wrapper of the project.
export MACROS   = fakeregfile_128x64 fakeram_256x128 fakeram7_128x64
PARTITIONS      = baseline_engine jones_unit
partition_view  = $(PROJECT_ROOT)/build/flow/$(1)/results/asap7/$(1)/base/$(1)$(2)
macro_libs      = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                         $(foreach part,$(PARTITIONS),$(call partition_view,$(part),.lef))
export ADDITIONAL_LIBS = $(macro_libs) $(foreach part,$(PARTITIONS),$(call partition_view,$(part),_slow.lib))
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(macro_libs) \
                         $(foreach part,$(PARTITIONS),$(call partition_view,$(part),_fast.lib))

# The partitions' layouts, merged into the top's GDS
export ADDITIONAL_GDS = $(foreach part,$(PARTITIONS),$(PROJECT_ROOT)/build/flow/$(part)/results/asap7/$(part)/base/6_final.gds)

# The clock trunk delays each partition pin by its sinks' latency,
# from the routed partitions' latency table (make latency-table)
export CLOCK_TRUNK_TCL     = $(FLOW_DIR)/visibility_predictor/clock_trunk.tcl
export PARTITION_LATENCY   = $(PROJECT_ROOT)/build/flat_timing/partition_latency.txt

# The partitions' own RTL stays out, so that the reader binds them to
# their Liberty views. Read as source, their internal parameters
# reach the black boxes and stop elaboration.
export VERILOG_FILES = $(filter-out $(foreach part,$(PARTITIONS),%/$(part).sv), \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# No clock gates at the top. The tree builder puts every gate on the
# partitions' macro tree and hangs a tree of its own below each, which
# put the top's flops 370 ps after the partition pins.
export SYNTH_CLOCK_GATES = 0

# ------------------------------------------------------------------
# Floorplan and grid
# ------------------------------------------------------------------

# The outline follows the partitions instead of a utilization
export CORE_UTILIZATION  =
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/visibility_predictor/outline.tcl
export PDN_TCL           = $(FLOW_DIR)/scripts/pdn_top.tcl
export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Two core chains and one ring chain of the top's own flops. The
# first stage of every synchronizer stays off the chains, so that no
# scan path leads into it.
export SCAN_CHAINS  = scan_in[10] scan_out[10] core_clk scan_in[11] scan_out[11] core_clk \
                      scan_in[12] scan_out[12] ring_clk
export SCAN_EXCLUDE = *u_sync.meta*

# The ring flops join one group before the tree (pre_cts.tcl)
export PRE_CTS_TCL = $(FLOW_DIR)/visibility_predictor/pre_cts.tcl

# Sourced by every stage after the parasitics (set_rc.tcl)
export LEVEL_STAGE_TCL = $(FLOW_DIR)/visibility_predictor/legalizer.tcl

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export MAX_ROUTING_LAYER = M7

# Hold across a boundary read 5 ps worse in flat timing than at the top
# against the partitions' views (run T2), so the top's ECO keeps 10 ps
# as its repair target. Its bars lie above the spread of its routed
# figures between runs S3 and S4 (9.8 ps setup, 8.9 ps hold).
export ECO_HOLD_MARGIN = 10
export ECO_HOLD_BAR    = 9
export ECO_SETUP_BAR   = 10
