# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the visibility predictor
# ------------------------------------------------------------------

SHELL  := /bin/bash
LEVELS := baseline_engine jones_unit visibility_predictor
BUILD  := build
FLOW   := $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: all cases check-cases lint bench mutants mutant-equiv early latency xcheck ci place route cell-mix signoff clean

all: bench

# ------------------------------------------------------------------
# Testbench cases
# ------------------------------------------------------------------

cases:
	python3 model/generate_cases.py --out tests/cases

# The committed cases must equal a fresh run of the generator
check-cases:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/generate_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module visibility_predictor \
		$(shell python3 -c "import json; print(' '.join(json.load(open('designs/visibility_predictor.json'))['files']))") \
		rtl/memories/*.sv

bench-%:
	signoff run signoff/$*.toml -j 4 --only lock,design,bench --out $(BUILD)/signoff/bench/$*

bench: $(addprefix bench-,$(LEVELS))

mutants-%:
	signoff run signoff/$*.toml -j 4 --only mutants --out $(BUILD)/signoff/mutants/$*

mutants: $(addprefix mutants-,$(LEVELS))

latency:
	python3 scripts/measure_latency.py

# The top's own cells by unit, before and after clock gating
.PHONY: top-units
top-units:
	python3 scripts/top_units.py --run U1 --out doc/top_units.rst \
		--flat-stat $(BUILD)/flow/visibility_predictor/reports/asap7/visibility_predictor/base/synth_stat.txt

xcheck:
	python3 scripts/reset_xcheck.py

# The baseline engine alone at COMPLEX_MULTIPLIERS 2, 3 and 4: beats,
# saturation and cycles per source at its ports, and the self-test
.PHONY: engine-rate
engine-rate:
	python3 scripts/engine_rate.py
	python3 scripts/engine_rate.py --selftest

# Formal equivalence of the surviving mutants, one solver at a time
mutant-equiv:
	python3 scripts/mutant_equiv.py
	python3 scripts/mutant_equiv.py --selftest

# Formal equivalence of the top level against the release, and of its
# clock gates, one solver at a time
.PHONY: top-equiv
top-equiv:
	python3 scripts/top_equiv.py
	python3 scripts/top_equiv.py --selftest

# Gate-level checks of the routed netlists, or of another stage
NETLIST_STAGE ?= 6_final

.PHONY: xcheck-netlist
xcheck-netlist:
	python3 scripts/reset_xcheck.py --netlist --stage $(NETLIST_STAGE)

scan-shift-%:
	python3 scripts/scan_shift.py --level $* --stage $(NETLIST_STAGE)

# ------------------------------------------------------------------
# Physical design
# ------------------------------------------------------------------

$(foreach stage,synth floorplan place abstract timing check clean,$(addprefix $(stage)-,$(LEVELS))) ci-place ci-selftest:
	$(FLOW) $@

place:
	$(FLOW) place-baseline_engine abstract-baseline_engine
	$(FLOW) place-jones_unit abstract-jones_unit
	$(FLOW) place-visibility_predictor

# Every level to GDS. The partitions run side by side, each with its
# views written one corner a session, and the top follows on them.
part-baseline_engine part-jones_unit: part-%:
	$(FLOW) final-$* views-$*

# The top's clock trunk reads the routed partitions' latency table
route:
	$(MAKE) -j 2 part-baseline_engine part-jones_unit
	$(MAKE) latency-table
	$(FLOW) final-visibility_predictor

# Hold-buffer area and threshold mix of the routed levels
cell-mix:
	openroad -python -exit scripts/cell_mix.py \
		$(foreach level,$(LEVELS),--odb $(level)=$(BUILD)/flow/$(level)/results/asap7/$(level)/base/6_final.odb)

# Constraints and taps of each level before routing
early-baseline_engine early-jones_unit: early-%:
	signoff run signoff/$*.toml --early $(BUILD)/flow/$*/results/asap7/$*/base/3_3_place_gp.odb \
		--out $(BUILD)/signoff/early/$*

early-visibility_predictor:
	$(FLOW) synth-visibility_predictor
	signoff run signoff/visibility_predictor.toml \
		--early $(BUILD)/flow/visibility_predictor/results/asap7/visibility_predictor/base/1_2_yosys.v \
		--out $(BUILD)/signoff/early/visibility_predictor

early: $(addprefix early-,$(LEVELS))

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

SIGNOFF_JOBS ?= 8

signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/full/$*

# From a clean checkout: every level to GDS, the command at every
# level, then the project's own checks. The partitions' sign-off runs
# beside the top's flow, four threads each. Every check runs, and the
# target fails if any of them failed.
OWN_CHECKS := $(addprefix scan-shift-,$(LEVELS)) xcheck-netlist flat-timing flat-timing-selftest cell-mix \
	clock-groups floorplan-top

# The top's placed floorplan against its targets, and the check's
# self-test on the same database
.PHONY: floorplan-top
floorplan-top:
	$(FLOW) check-visibility_predictor
	python3 scripts/check_floorplan.py --level visibility_predictor --selftest \
		--odb $(call routed,visibility_predictor)/3_place.odb

.PHONY: top-route
top-route:
	$(FLOW) final-visibility_predictor

# A failed verdict of a partition must not stop the top's sign-off, so
# every step runs and the target fails at the end.
signoff:
	$(MAKE) -j 2 part-baseline_engine part-jones_unit
	$(MAKE) latency-table
	status=0; \
	$(MAKE) -k -j 3 top-route signoff-baseline_engine signoff-jones_unit SIGNOFF_JOBS=4 || status=1; \
	$(MAKE) -k signoff-visibility_predictor $(OWN_CHECKS) || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Flat timing of the routed levels
# ------------------------------------------------------------------

.PHONY: flat-timing flat-timing-selftest latency-table

# Insertion delay, skew and boundary slack at SS and FF, top and
# partitions flat
flat-timing:
	python3 scripts/flat_timing.py

# The same with a delay planted on the Jones unit's clock pin, which
# must fail
flat-timing-selftest:
	python3 scripts/flat_timing.py --selftest

# Pin-to-sink latency of each partition alone
latency-table:
	python3 scripts/flat_timing.py --latency-table doc/latency_table.rst

# ------------------------------------------------------------------
# Clock pictures
# ------------------------------------------------------------------

.PHONY: clock-pictures

ORFS   := /opt/orfs/flow
routed  = $(BUILD)/flow/$(1)/results/asap7/$(1)/base

# A variable of a level's ORFS setup, printed by a plain make so that
# a dry run does not start it
orfs_variable = make -s --no-print-directory -C $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	print-$(2) | sed -n 's/^$(2): //p'

# The top is drawn once its routed database exists
CLOCK_LEVELS := baseline_engine jones_unit \
	$(if $(wildcard $(call routed,visibility_predictor)/6_final.odb),visibility_predictor)

# Late latency of every core_clk sink at SS over the die, with the
# tree buffers. The libraries are the level's own SS list from ORFS.
clock-pictures: $(addprefix clock-picture-,$(CLOCK_LEVELS))

clock-picture-%:
	mkdir -p $(BUILD)/clock runs/pictures
	rm -f $(BUILD)/clock/$*_sinks.txt
	LEVEL=$* RESULTS=$(call routed,$*) SDC=constraints/$*.func.sdc OUTPUT=$(BUILD)/clock/$*_sinks.txt \
	LIBERTY="$$($(call orfs_variable,$*,SLOW_LIB_FILES))" \
	openroad -no_splash -threads 2 -exit scripts/sink_latency.tcl > $(BUILD)/clock/$*.log 2>&1 \
		|| { tail -n 3 $(BUILD)/clock/$*.log; exit 1; }
	python3 scripts/clock_picture.py --input $(BUILD)/clock/$*_sinks.txt --png runs/pictures/$*_clock.png

top_sinks = LEVEL=visibility_predictor RESULTS=$(call routed,visibility_predictor) \
	SDC=constraints/visibility_predictor.func.sdc OUTPUT=$(BUILD)/clock/top_sinks_$(1).txt \
	LIBERTY="$$($(call orfs_variable,visibility_predictor,$(1)_LIB_FILES))" \
	openroad -no_splash -threads 2 -exit scripts/sink_latency.tcl > $(BUILD)/clock/top_sinks_$(1).log 2>&1 \
		|| { tail -n 3 $(BUILD)/clock/top_sinks_$(1).log; exit 1; }

# Clock gates of the top with their regions, and the late latency of
# its registers by region and by gated or free group at SS and FF
.PHONY: clock-groups
clock-groups:
	mkdir -p $(BUILD)/clock
	rm -f $(BUILD)/clock/gates.txt $(BUILD)/clock/top_sinks_*.txt $(BUILD)/clock/clock_groups.txt
	DATABASE=$(call routed,visibility_predictor)/6_final.odb OUTPUT=$(BUILD)/clock/gates.txt \
	openroad -no_splash -exit scripts/clock_gates.tcl > $(BUILD)/clock/gates.log 2>&1 \
		|| { tail -n 3 $(BUILD)/clock/gates.log; exit 1; }
	$(call top_sinks,SLOW)
	$(call top_sinks,FAST)
	python3 scripts/clock_groups.py --gates $(BUILD)/clock/gates.txt \
		--sinks SS=$(BUILD)/clock/top_sinks_SLOW.txt --sinks FF=$(BUILD)/clock/top_sinks_FAST.txt \
		> $(BUILD)/clock/clock_groups.txt; status=$$?; cat $(BUILD)/clock/clock_groups.txt; exit $$status

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

.PHONY: budgets handoff

RUN ?= local

# Port budgets of every level from the committed constraints
budgets:
	python3 scripts/budgets.py

# Views of every routed level, the pin check of the top's LEF, the
# generated tables, then the manifest. The manifest is removed first,
# so a failed step leaves none.
handoff:
	rm -f $(BUILD)/handoff/MANIFEST.txt
	$(FLOW) handoff
	python3 scripts/check_lef_pins.py --lef $(BUILD)/handoff/visibility_predictor/visibility_predictor.lef
	$(MAKE) latency-table budgets
	python3 scripts/manifest.py --handoff $(BUILD)/handoff --run '$(RUN)'

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci:
	$(MAKE) check-cases lint
	$(MAKE) -j 3 bench
	signoff run signoff/visibility_predictor.toml -j 4 --only coverage --out $(BUILD)/signoff/coverage
	$(MAKE) latency xcheck engine-rate
	$(MAKE) -j 3 mutants
	$(FLOW) ci-place
	$(FLOW) ci-selftest
	$(FLOW) ci-repeat
	python3 scripts/fixed_dates.py --selftest
	$(MAKE) early-baseline_engine
	$(FLOW) ci-views
	signoff run signoff/jones_unit.toml \
		--early $(BUILD)/flow/jones_unit/results/asap7/jones_unit/base/1_2_yosys.v \
		--out $(BUILD)/signoff/early/jones_unit
	$(MAKE) early-visibility_predictor

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/cases
