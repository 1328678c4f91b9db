# ------------------------------------------------------------------
# common.mk
# ORFS settings shared by every level
# ------------------------------------------------------------------

export PLATFORM     = asap7
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------

# The first threshold named gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export VERILOG_FILES          = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_DIR)/scripts/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# The stock full-adder map gives slow carry chains at this period.
# Booth multipliers took the engine's partial products from -17.7 to
# +6.5 ps after placement, for 3% more cells.
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc -booth

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The flow reads the functional SDC with scan_en free
export SDC_FILE     = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc
export SCAN_EN_FREE = 1

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export CORE_UTILIZATION    = 54
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/check_supplies.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/repair_placed.tcl
export PLACE_DENSITY        = 0.65

# Margins of the repairs after the tree and after global routing, on
# estimated wires. Routing took the Jones unit's setup down by 2.9 ps
# and its hold by 4.6 ps from the tree's figures in run S3, so the
# repairs aim above the ECO's bars by more than that, and a routed
# database can meet the bars with no ECO round.
export SETUP_SLACK_MARGIN   = 10
export HOLD_SLACK_MARGIN    = 15
export MIN_ROUTING_LAYER    = M2

# A fanout bound for the flow's own repairs (set_rc.tcl)
export FLOW_MAX_FANOUT = 24

# Clock wires on M5 in every estimate, and M8 and M9 resistance
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/set_rc.tcl

# ------------------------------------------------------------------
# Scan and clock tree
# ------------------------------------------------------------------

# Chains are stitched by placement ahead of the tree (pre_cts.tcl).
# After the tree the SDC is read again, since port budgets follow
# the tree, and setup and hold are repaired there (post_cts.tcl).
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC              = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Two chains on core_clk, the partitions' default
export SCAN_CHAINS ?= scan_in[0] scan_out[0] core_clk scan_in[1] scan_out[1] core_clk

# ------------------------------------------------------------------
# Routing and ECO
# ------------------------------------------------------------------

# Repair on the routed database with extracted parasitics, after
# detailed routing and before fill: eco.tcl runs each round in a
# session of its own and keeps the best database. Every round routes
# the whole design again, which moves the figures by about as much as
# two clean runs differ, so the repair aims above the bars.
export ECO_ROUNDS       = 3
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 8
# Bars on the extracted wires, above the spread of the routed figures
# between clean runs of one commit (specification, section 15.4)
export ECO_SETUP_BAR    = 5
export ECO_HOLD_BAR     = 3
