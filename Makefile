# Ebetsu-BSM build and checks. Tool calls live in tools/tools.mk.

SHELL := /bin/bash
FIT_LANES ?= 2
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
EARLY_DEF ?= build/flow/placed.def

.PHONY: all test model unit bench bench-1.1 mutants coverage early signoff check-layout check-layout-fault pictures clean

all: place

# Release 1.2's patched sources and ECO builds
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src

# LAYOUT UNDER CHECK
# Sign-off, the project's checks and the hand-off read release 1.2's ECO'd layout. RELEASE=1.1 points
# them at release 1.1's layout, which make still builds from its own sources.
RELEASE ?= 1.2
ifeq ($(RELEASE),1.1)
CONFIG = signoff/bsm.toml
CHECK_RESULTS = $(FLOW_RESULTS)
CHECK_REPORTS = $(FLOW_REPORTS)
CHECK_WORK = $(FLOW_WORK)
CHECK_ROUTED = $(STAMPS)/route-$(ROUTE_HASH)
CHECK_FINAL = $(STAMPS)/gds-$(FINAL_HASH)
CHECK_HASH = $(FINAL_HASH)
CHECK_SYNTH = $(SYNTH_OUT)
CHECK_SOURCES = $(BSM_SOURCES) tb/bsm_tb_pkg.sv tb/bsm_tb.sv
CHECK_RTL = $(BSM_SOURCES)
CHECK_BENCH = tb/bsm_tb_pkg.sv tb/bsm_tb.sv
HANDOFF = $(BUILD)/handoff-1.1
else ifeq ($(RELEASE),1.2)
CONFIG = signoff/bsm_eco.toml
CHECK_RESULTS = $(ECO_RESULTS)
CHECK_REPORTS = $(ECO_REPORTS)
CHECK_WORK = $(ECO_WORK)
CHECK_ROUTED = $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH)
CHECK_FINAL = $(ECO_STAMPS)/final-$(ECO_FINAL_HASH)
CHECK_HASH = $(ECO_FINAL_HASH)
CHECK_SYNTH = $(ECO_SYNTH)
CHECK_SOURCES = $(ECO_SRC)/design.json
CHECK_RTL = $$(ls $(ECO_SRC)/rtl/*.sv | sort)
CHECK_BENCH = $(ECO_SRC)/tb/bsm_tb_pkg.sv $(ECO_SRC)/tb/bsm_tb.sv
HANDOFF = $(BUILD)/handoff
else
$(error RELEASE is 1.1 or 1.2)
endif

include tools/tools.mk
include tools/eco.mk
include tools/handoff.mk
include tools/checks.mk
include tools/layout_checks.mk

# REFERENCE MODEL
model:
	$(PYTHON) -m unittest discover -s model -v

# UNIT BENCHES
# The unit benches run on release 1.1's RTL and, from the patched copy, on release 1.2's.
unit: $(ECO_SRC)/design.json
	for bench in tests/unit/*.sh $(ECO_SRC)/tests/unit/*.sh; do \
	  BUILD_DIR=$(abspath build/unit)/$$(dirname $$bench | tr / _) bash $$bench > /dev/null \
	    || { echo "$$bench FAIL"; exit 1; }; echo "$$bench PASS"; \
	done
	FIT_BUILD=build/fit bash tests/fit/run.sh 2

# SIGN-OFF GROUPS
# These run on the release under check; bench-1.1 keeps release 1.1's bench in the test command.
bench: $(CHECK_SOURCES)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff_bench-$(RELEASE)

bench-1.1:
	$(SIGNOFF) run signoff/bsm.toml --only lock,design,bench --out build/signoff_bench-1.1

mutants: $(CHECK_SOURCES)
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff_mutants-$(RELEASE)

coverage: $(CHECK_SOURCES)
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff_coverage-$(RELEASE)

early: $(EARLY_DEF)
	$(SIGNOFF) run signoff/bsm.toml --early $(EARLY_DEF) --out build/signoff_early

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
SIGNOFF_ARGS ?=
# Release 1.2 adds the ECO's frozen table check and the mutant draw that stands in for the pending
# row (signoff/pending).
ECO_CHECKS = $(if $(filter 1.1,$(RELEASE)),,eco-frozen-check eco-frozen-check-fault mutants-unqualified)
signoff: $(CHECK_FINAL) chains
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) netlist-checks layout-checks layout-checks-fault region-density clock-report load-power $(ECO_CHECKS)

# ECO SOURCES
# Release 1.2 changes the RTL, the bench and their tests by the patches in eco/, which are applied
# to a copy. The copy's design.json names the patched files.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tests/unit/* tests/fit/*)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $@

# MUTANTS WITHOUT THE QUALIFIED SCAN ENABLE
# Sign-off sets aside a mutant that shows only when a clock gate's test pin is high, where the
# test pin comes from a held input; it does not follow the AND with test_mode of release 1.2, so one
# such mutant survives the draw over all modules (signoff/pending). The same draw on a copy with the
# AND taken out stands in: it must pass.
.PHONY: mutants-unqualified

mutants-unqualified: $(ECO_SRC)/design.json
	rm -rf $(ECO_BUILD)/src_unqualified && cp -r $(ECO_SRC) $(ECO_BUILD)/src_unqualified
	patch -s -p1 -d $(ECO_BUILD)/src_unqualified < tests/cases/scan_enable_unqualified.patch
	sed -i 's#"$(ECO_SRC)/#"$(ECO_BUILD)/src_unqualified/#' $(ECO_BUILD)/src_unqualified/design.json
	$(SIGNOFF) run signoff/bsm_eco.toml -D src=$(ECO_BUILD)/src_unqualified --only mutants -j $(THREADS) \
	  --out build/signoff_mutants_unqualified

# ECO FROZEN TABLE
# The cells that the ECO removes stand under except in the sign-off configuration's frozen table.
# make eco-frozen writes the table from the ECO's report, and eco-frozen-check fails when the committed
# table differs from it. The fault case adds a cell to the report's list.
ECO_REMOVED = $(ECO_REPORTS)/removed.txt
.PHONY: eco-frozen eco-frozen-check eco-frozen-check-fault

eco-frozen: $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH)
	$(PYTHON) scripts/eco_frozen.py --removed $(ECO_REMOVED) --out signoff/bsm_eco_frozen.toml

eco-frozen-check: $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH)
	$(PYTHON) scripts/eco_frozen.py --removed $(ECO_REMOVED) --out signoff/bsm_eco_frozen.toml --check

eco-frozen-check-fault: $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH)
	(cat $(ECO_REMOVED); echo u_tracker/eco_fault_cell) > $(ECO_BUILD)/removed_fault.txt
	! $(PYTHON) scripts/eco_frozen.py --removed $(ECO_BUILD)/removed_fault.txt --out signoff/bsm_eco_frozen.toml --check

# PROJECT CHECKS
check-layout: $(EARLY_DEF) build/flow/scan_chains.tsv
	$(PYTHON) scripts/check_layout.py --def $(EARLY_DEF) --config flow/config.mk --chains build/flow/scan_chains.tsv

# LAYOUT PICTURES
pictures: $(CHECK_FINAL)
	LAYOUT_DEF=$(CHECK_WORK)/final.def LAYOUT_IMAGE=$(CURDIR)/runs/bsm_routed.png LAYOUT_LAYERS="Metal3 Metal4" \
	  LAYOUT_WIRES=1 LAYOUT_RESOLUTION=5 QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl
	$(PYTHON) scripts/unit_image.py --def $(CHECK_WORK)/final.def --out runs/bsm_placed.png
	$(PYTHON) scripts/congestion_image.py $(CHECK_WORK)/final.def \
	  $(FLOW_REPORTS)/congestion_post_recover_power.rpt runs/bsm_congestion.png

# CI ENTRY
test: model unit bench-1.1 bench coverage mutants place early check-layout check-layout-fault route equivalence \
  eco-route eco-equivalence

clean:
	rm -rf build/*
