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

# ORFS's own rules are not safe in parallel, so each call runs serially
# even under a parallel make of the levels
orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

# Views of a partition from one stage, one session per corner
views = $(foreach corner,slow fast typical,$(call orfs,$(1)) ABSTRACT_SOURCE=$(2) CORNERS=$(corner) do-generate_abstract &&) true

# Hand-off views of a routed level, one corner a session
view_session = $(call orfs,$(1)) CORNERS=$(2) VIEW_SOURCE=6_final $(view_libs_$(1)) \
	RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(2) run

# The top's configuration lists the partitions' SS views among the
# libraries of every corner, so its TT session swaps in their TT views
view_libs_visibility_predictor = \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(patsubst %_slow.lib,%_typical.lib,$$(ADDITIONAL_LIBS))'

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
	$$(call orfs,$(1)) grt
	$$(MAKE) -f $$(FLOW_DIR)/Makefile $$(call results,$(1))/5_2_route.odb
	$$(call orfs,$(1)) route

# Detailed routing writes 5_2_eco_0.odb, and the routed-database ECO
# (eco.tcl) writes the database that it keeps as 5_2_route.odb, ahead
# of fill. A failed ECO leaves no 5_2_route.odb.
$$(call results,$(1))/5_2_route.odb: $$(call results,$(1))/5_1_grt.odb
	rm -f $$@
	$$(call orfs,$(1)) do-5_2_route
	mv $$@ $$(call results,$(1))/5_2_eco_0.odb
	$$(call orfs,$(1)) RUN_SCRIPT=$$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_2_eco run
	test -s $$@

final-$(1): route-$(1)
	$$(call orfs,$(1)) finish

# Hand-off views of the routed level: LEF, and Liberty for each
# corner from a session of its own
views-$(1):
	$$(foreach corner,slow fast typical,$$(call view_session,$(1),$$(corner)) &&) true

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
# Hand-off
# ------------------------------------------------------------------

HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
MODES       := func shift

handoff_views = 6_final.gds $(1).lef $(1)_slow.lib $(1)_fast.lib $(1)_typical.lib \
	6_final.v 6_final.spef $(foreach mode,$(MODES),$(1).$(mode).sdc)

# The top's views also rest on the partitions' views
view_inputs_visibility_predictor = $(foreach part,baseline_engine jones_unit, \
	$(foreach corner,slow fast typical,$(call results,$(part))/$(part)_$(corner).lib))

# Views are written again only where the final database, its
# parasitics or the views below it are newer. The SS session also
# writes the LEF. Each mode's SDC is the committed one as the final
# database reads it, with the tree built and scan_en held as the
# mode says.
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_views,$(1)))

$(call results,$(1))/$(1)_slow.lib $(call results,$(1))/$(1).lef &: $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef \
		$(view_inputs_$(1))
	$$(call view_session,$(1),slow)

$(call results,$(1))/$(1)_fast.lib: $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef \
		$(view_inputs_$(1))
	$$(call view_session,$(1),fast)

$(call results,$(1))/$(1)_typical.lib: $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef \
		$(view_inputs_$(1))
	$$(call view_session,$(1),typical)

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef \
		$(PROJECT_ROOT)/constraints/$(1).%.sdc $(view_inputs_$(1))
	mkdir -p $$(@D)
	$$(call orfs,$(1)) MODE_SDC=$(PROJECT_ROOT)/constraints/$(1).$$*.sdc HANDOFF_SDC=$$@ \
		RUN_SCRIPT=$$(FLOW_DIR)/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=mode_sdc_$$* run
	test -s $$@

# The GDS and SPEF carry the time they were written, so they go
# through scripts/fixed_dates.py to match between builds of one commit
$(addprefix $(HANDOFF_DIR)/$(1)/,$(filter-out %.sdc,$(call handoff_views,$(1)))): $(HANDOFF_DIR)/$(1)/%: $(call results,$(1))/%
	mkdir -p $$(@D)
	$$(if $$(filter %.gds %.spef,$$@),python3 $$(PROJECT_ROOT)/scripts/fixed_dates.py --$$(subst .,,$$(suffix $$@)),cp) $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(LEVELS))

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
	! $(call ci_check,shift,CHECK_EXTRA_SDC=$(FLOW_DIR)/faults/scan_en_held.sdc)
	! $(call orfs,$(CI_LEVEL)) RUN_SCRIPT=$(FLOW_DIR)/faults/floating_supply.tcl RUN_LOG_NAME_STEM=floating_supply run
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --level $(CI_LEVEL) --selftest \
		--odb $(CI_RESULTS)/3_3_place_gp.odb

# The flow must repeat exactly: a second build of the CI level through
# global placement, in a folder of its own, must match the first at
# every stage result (scripts/compare_builds.py)
REPEAT_DIR := $(PROJECT_ROOT)/build/repeat

.PHONY: ci-repeat
ci-repeat:
	rm -rf $(REPEAT_DIR)
	$(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(CI_LEVEL)/config.mk \
		WORK_HOME=$(REPEAT_DIR)/flow/$(CI_LEVEL) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
		$(REPEAT_DIR)/flow/$(CI_LEVEL)/results/asap7/$(CI_LEVEL)/base/3_3_place_gp.odb
	python3 $(PROJECT_ROOT)/scripts/compare_builds.py --level $(CI_LEVEL) $(BUILD_DIR)/.. $(REPEAT_DIR)
	python3 $(PROJECT_ROOT)/scripts/compare_builds.py --selftest

# Early views for the top's constraint check in CI: the engine from
# global placement, the Jones unit from its floorplan
.PHONY: ci-views
ci-views:
	$(call views,baseline_engine,3_3_place_gp)
	$(call orfs,jones_unit) floorplan
	$(call views,jones_unit,2_floorplan)
