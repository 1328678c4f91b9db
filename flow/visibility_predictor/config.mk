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

# Enabled datapath registers without a synchronous reset get a clock
# gate, as in the partitions (synth.tcl). The gates stand in the local
# trees under the region taps (clock_taps.tcl), each region's gated and
# ungated branches are balanced before the trunk, and the trunk counts
# a gate by the sinks behind it (clock_trunk.tcl).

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

# Gated and free branches are balanced below each region tap before
# the trunk (post_cts.tcl). A free branch may take several buffers a
# pass, since a gate and its subtree put its registers 60 to 120 ps
# after the tap's free ones.
export CLOCK_BRANCH_BALANCE = 1
export CLOCK_BRANCH_ROOTS   = clock_tap_*_net
export CLOCK_BRANCH_PASSES  = 6

# The chains take one gate's flops, or one region's free flops, in a
# run (scan_stitch.tcl), so that a shift path seldom crosses from one
# gate's branch to another's
export SCAN_GROUP_BY_GATE = 1

# Sourced by every stage after the parasitics (set_rc.tcl)
export LEVEL_STAGE_TCL = $(FLOW_DIR)/visibility_predictor/legalizer.tcl

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export MAX_ROUTING_LAYER = M7

# Repair margin of hold after the tree and after global routing. With
# the gates, a register's data input is most often wired straight to
# the previous stage's output, and a shift or FIFO path within one
# gate's branch reads 10 to 14 ps of hold after the tree. At the
# partitions' 15 ps nearly every such path took a buffer (3,520
# endpoints in run T4), and repair stopped at its buffer limit.
export HOLD_SLACK_MARGIN = 8

# Paths from a partition into the top's registers lost up to 11.5 ps of
# hold from global to detailed routing (run S7: 8 ps after global
# routing, -3.5 ps routed). Their capturing clock pins carry 22 ps of
# hold uncertainty in the repairs after the tree and after global
# routing, 12 ps over the SDC's 10, so that they reach routing with
# room for the ECO's 5 ps bar.
export BOUNDARY_MASTERS          = baseline_engine jones_unit
export BOUNDARY_HOLD_UNCERTAINTY = 22
export POST_GLOBAL_ROUTE_TCL     = $(FLOW_DIR)/visibility_predictor/post_grt.tcl

# Hold across a boundary read 5 ps worse in flat timing than at the top
# against the partitions' views (run T2), so the top's ECO bar keeps
# 5 ps. Two clean runs of one commit now give the same routed figures
# (runs S5 and S6), so the bars need no room for a run-to-run spread.
export ECO_HOLD_MARGIN = 8
export ECO_HOLD_BAR    = 5
export ECO_SETUP_BAR   = 10
