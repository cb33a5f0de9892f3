# Ebetsu-BSM build and checks. Tool calls live in tools/tools.mk.

SHELL := /bin/bash
FIT_LANES ?= 2
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
EARLY_DEF ?= build/flow/placed.def

.PHONY: all test model unit bench mutants coverage early signoff check-layout check-layout-fault pictures clean

all: place

# LAYOUT UNDER CHECK
# Sign-off, the project's checks and the hand-off read the mainline's layout (release 3.0). Earlier
# releases are built from their own commits (make release-signoff, README).
CONFIG = signoff/bsm.toml
CHECK_RESULTS = $(FLOW_RESULTS)
CHECK_REPORTS = $(FLOW_REPORTS)
CHECK_WORK = $(FLOW_WORK)
CHECK_ROUTED = $(STAMPS)/route-$(ROUTE_HASH)
CHECK_FINAL = $(STAMPS)/gds-$(FINAL_HASH)
CHECK_HASH = $(FINAL_HASH)
CHECK_SYNTH = $(SYNTH_OUT)
CHECK_SYNTH_STAMP = $(SYNTH_OUT)/stamp-$(SYNTH_HASH)
CHECK_SOURCES = $(BSM_SOURCES) tb/bsm_tb_pkg.sv tb/bsm_tb.sv tests/gating/bsm_gate_probe.sv
CHECK_SRC = .
CHECK_RTL = $(BSM_SOURCES)
CHECK_BENCH = tb/bsm_tb_pkg.sv tb/bsm_tb.sv
CHECK_SPARES_USED =
HANDOFF = $(BUILD)/handoff

include tools/tools.mk
include tools/handoff.mk
include tools/checks.mk
include tools/layout_checks.mk

# REFERENCE MODEL
model:
	$(PYTHON) -m unittest discover -s model -v

# UNIT BENCHES
unit: $(CHECK_SOURCES)
	for bench in tests/unit/*.sh; do \
	  BUILD_DIR=$(abspath build/unit)/$$(dirname $$bench | tr / _) bash $$bench > /dev/null \
	    || { echo "$$bench FAIL"; exit 1; }; echo "$$bench PASS"; \
	done
	FIT_BUILD=build/fit bash tests/fit/run.sh 2 3 4 5 6

# SIGN-OFF GROUPS
bench: $(CHECK_SOURCES)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff_bench

mutants: $(CHECK_SOURCES)
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff_mutants

coverage: $(CHECK_SOURCES)
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff_coverage

early: $(EARLY_DEF)
	$(SIGNOFF) run signoff/bsm.toml --early $(EARLY_DEF) --out build/signoff_early

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
SIGNOFF_ARGS ?=
signoff: $(CHECK_FINAL) $(CHECK_SOURCES) $(CHECK_SYNTH_STAMP) chains
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) netlist-checks exit-checks layout-checks layout-checks-fault region-density clock-report load-power

# MUTANTS WITHOUT THE QUALIFIED SCAN ENABLE
# Release 2.0 stood this draw, on a copy with the AND of scan_en and test_mode taken out, in for sign-off's
# draw over all modules. The gating bench, an extra bench of the sign-off configuration since release 2.1,
# catches the mutant that it was for, so make signoff no longer runs it; the target stays for comparison.
UNQUALIFIED = $(BUILD)/unqualified
.PHONY: mutants-unqualified

mutants-unqualified: $(CHECK_SOURCES)
	rm -rf $(UNQUALIFIED) && mkdir -p $(UNQUALIFIED)
	cp -r $(CHECK_SRC)/rtl $(CHECK_SRC)/tb $(CHECK_SRC)/design.json $(UNQUALIFIED)/
	patch -s -p1 -d $(UNQUALIFIED) < tests/cases/scan_enable_unqualified.patch
	sed -i -e 's#"\(.*/\)\?rtl/#"$(UNQUALIFIED)/rtl/#' -e 's#"\(.*/\)\?tb/#"$(UNQUALIFIED)/tb/#' $(UNQUALIFIED)/design.json
	$(SIGNOFF) run $(CONFIG) -D src=$(UNQUALIFIED) --only mutants -j $(THREADS) --out build/signoff_mutants_unqualified

# EARLIER RELEASES
# make release-signoff RELEASE_COMMIT=<commit> checks that commit out into a folder of its own under build/ and
# runs its own make signoff there, from an empty build folder. The commits are given in the README.
RELEASE_COMMIT ?=
RELEASE_DIR = $(BUILD)/release-$(RELEASE_COMMIT)
.PHONY: release-checkout release-signoff

release-checkout:
	test -n "$(RELEASE_COMMIT)"
	rm -rf $(RELEASE_DIR) && git clone -q --no-checkout $(CURDIR) $(RELEASE_DIR)
	git -C $(RELEASE_DIR) checkout -q $(RELEASE_COMMIT)

release-signoff: release-checkout
	$(MAKE) -C $(RELEASE_DIR) signoff THREADS=$(THREADS)

# PROJECT CHECKS
check-layout: $(EARLY_DEF) build/flow/scan_chains.tsv
	$(PYTHON) scripts/check_layout.py --def $(EARLY_DEF) --config flow/config.mk --chains build/flow/scan_chains.tsv

# LAYOUT PICTURES
pictures: $(CHECK_FINAL)
	LAYOUT_DEF=$(CHECK_WORK)/final.def LAYOUT_IMAGE=$(CURDIR)/runs/bsm_routed.png LAYOUT_LAYERS="Metal3 Metal4" \
	  LAYOUT_WIRES=1 LAYOUT_RESOLUTION=5 QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl
	$(PYTHON) scripts/unit_image.py --def $(CHECK_WORK)/final.def --spares $(if $(CHECK_SPARES_USED),--used \
	  $(CHECK_SPARES_USED)) --out runs/bsm_placed.png
	$(if $(CHECK_SPARES_USED),$(PYTHON) scripts/unit_image.py --def $(CHECK_WORK)/final.def --spares \
	  --used $(CHECK_SPARES_USED) --window 1440 560 2000 1340 --scale 0.6 --out runs/bsm_eco_spares.png)
	$(PYTHON) scripts/congestion_image.py $(CHECK_WORK)/final.def \
	  $(FLOW_REPORTS)/congestion_post_recover_power.rpt runs/bsm_congestion.png
	$(PYTHON) scripts/clock_image.py --def $(CHECK_WORK)/final.def --out runs/bsm_clock_top.png

# CI ENTRY
test: model unit arm-entry-sim arm-entry-sim-fault bench coverage mutants stage-hash-check place early \
  check-layout check-layout-fault route route-slack route-slack-fault route-clock-slew equivalence \
  equivalence-fault

clean:
	rm -rf build/*
