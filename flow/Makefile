# ------------------------------------------------------------------
# Makefile
# Physical design runs for every level
# ------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build/flow
FLOW_HOME    ?= /opt/orfs/flow
LEVELS       := baseline_engine jones_unit visibility_predictor

# One run at a time per level, with a fixed thread count; two levels
# can run side by side on 15 cores
NUM_CORES := 7
.NOTPARALLEL:

# The platform sets DONT_USE_CELLS with '=', so only the command line
# can add to it. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

# Views of a partition from one stage, one session per corner
views = $(foreach corner,slow fast typical,$(call orfs,$(1)) ABSTRACT_SOURCE=$(2) CORNERS=$(corner) do-generate_abstract &&) true

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# Pattern rules never match phony targets, so each level gets its own
define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) abstract-$(1) timing-$(1) check-$(1) clean-$(1)
.PHONY: cts-$(1) route-$(1) final-$(1) views-$(1)

synth-$(1):
	$$(call orfs,$(1)) synth

floorplan-$(1): synth-$(1)
	$$(call orfs,$(1)) floorplan

place-$(1): floorplan-$(1)
	$$(call orfs,$(1)) place
	$$(MAKE) -f $$(FLOW_DIR)/Makefile timing-$(1) check-$(1)

# Views of the placed partition for the top: LEF, and Liberty for
# each corner, written in one session per corner.
abstract-$(1): place-$(1)
	$$(call views,$(1),3_place)

# Clock tree with the scan chains stitched ahead of it, then routing
# and the final database, GDS and extracted parasitics
cts-$(1): place-$(1)
	$$(call orfs,$(1)) cts

route-$(1): cts-$(1)
	$$(call orfs,$(1)) route

final-$(1): route-$(1)
	$$(call orfs,$(1)) finish

# Hand-off views of the routed partition: LEF, and Liberty for each
# corner from a session of its own
views-$(1):
	$$(foreach corner,slow fast typical,$$(call orfs,$(1)) CORNERS=$$(corner) VIEW_SOURCE=6_final \
		RUN_SCRIPT=$$(FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$(corner) run &&) true

timing-$(1):
	$$(call orfs,$(1)) RUN_SCRIPT=$$(FLOW_DIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing run

check-$(1):
	python3 $$(PROJECT_ROOT)/scripts/check_floorplan.py \
		--level $(1) --odb $$(call results,$(1))/3_place.odb

clean-$(1):
	$$(call orfs,$(1)) clean_all
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

CI_LEVEL   := baseline_engine
CI_RESULTS  = $(call results,$(CI_LEVEL))
ci_check    = $(call orfs,$(CI_LEVEL)) RUN_SCRIPT=$(FLOW_DIR)/scripts/check_constraints.tcl \
	RUN_LOG_NAME_STEM=check_constraints_$(1) CHECK_MODE=$(1) $(2) run

# Baseline engine through global placement. The supply check stops
# the floorplan stage, and the constraint and floorplan checks follow.
.PHONY: ci-place ci-selftest
ci-place:
	$(call orfs,$(CI_LEVEL)) $(CI_RESULTS)/3_3_place_gp.odb
	$(call ci_check,func)
	$(call ci_check,shift)
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --level $(CI_LEVEL) --global-placement \
		--odb $(CI_RESULTS)/3_3_place_gp.odb

# Each check must fail on its fault, so a run that passes is an error
ci-selftest:
	! $(call ci_check,func,CHECK_EXTRA_SDC=$(FLOW_DIR)/faults/unmatched.sdc)
	! $(call ci_check,func,CHECK_EXTRA_SDC=$(FLOW_DIR)/faults/unconstrained.sdc)
	! $(call orfs,$(CI_LEVEL)) RUN_SCRIPT=$(FLOW_DIR)/faults/floating_supply.tcl RUN_LOG_NAME_STEM=floating_supply run
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --level $(CI_LEVEL) --selftest \
		--odb $(CI_RESULTS)/3_3_place_gp.odb

# Early views for the top's constraint check in CI: the engine from
# global placement, the Jones unit from its floorplan
.PHONY: ci-views
ci-views:
	$(call views,baseline_engine,3_3_place_gp)
	$(call orfs,jones_unit) floorplan
	$(call views,jones_unit,2_floorplan)
