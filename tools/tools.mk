# SYNTHESIS AND LAYOUT
# Included by the top Makefile, or run alone from the repository root: make -f tools/tools.mk place
# Each stage leaves a stamp named by a hash of its inputs and of the stage before it, so a stage
# runs again exactly when something it reads has changed in content.

FIT_LANES ?= 2
BUILD ?= build
SYNTH_EFFORT ?= medium
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TOOL ?= /usr/local/bin/laypnr

BSM_SOURCES ?= $(sort $(wildcard rtl/*.sv))
BSM_SDC ?= $(firstword $(wildcard constraints/bsm_flow.sdc) $(BUILD)/standin/bsm_flow.sdc)
# Every stage reads the constraints, so the files that the flow's SDC sources join synthesis's hash.
BSM_SDC_SOURCED ?= $(addprefix $(dir $(BSM_SDC)),$(shell sed -n 's/^source .* \([a-z_]*\.sdc\)\]$$/\1/p' $(BSM_SDC)))
SYNTH_KEEP ?= bsm_*
SYNTH_OUT = $(BUILD)/synth/L$(FIT_LANES)
FLOW_WORK = $(BUILD)/flow/L$(FIT_LANES)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bsm/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/bsm/base
STAMPS = $(FLOW_WORK)/stamps

content_hash = $(shell (echo $(2); cat $(1)) | sha256sum | cut -c1-16)

SYNTH_HASH := $(call content_hash,$(BSM_SOURCES) $(BSM_SDC) $(BSM_SDC_SOURCED) tools/synth.tcl,$(FIT_LANES) $(SYNTH_EFFORT) $(SYNTH_KEEP))
FLOORPLAN_HASH := $(call content_hash,flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan.tcl flow/unscanned.tcl flow/pdn.tcl flow/taps.tcl flow/tracks.tcl flow/fastroute.tcl flow/parasitics.tcl,$(SYNTH_HASH))
PLACE_HASH := $(call content_hash,flow/spares.tcl,$(FLOORPLAN_HASH))
CTS_HASH := $(call content_hash,flow/cts_split.tcl flow/clock_top.tcl flow/clock_rule.tcl flow/cts.tcl flow/scan_chains.tcl flow/chain_order.py,$(PLACE_HASH))
ROUTE_HASH := $(call content_hash,flow/unloaded.tcl flow/global_route_post.tcl flow/clock_rule.tcl \
  flow/clock_balance.tcl scripts/extract_parasitics.tcl,$(CTS_HASH))
FINAL_HASH := $(call content_hash,,$(ROUTE_HASH))

# The stock flow runs with the layout tool in place of OpenROAD. Its own dependency checks are
# bypassed by calling the do- targets, since the stamps here decide what runs.
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
  FIT_LANES=$(FIT_LANES) SDC_FILE=$(abspath $(BSM_SDC)) SYNTH_NETLIST=$(abspath $(SYNTH_OUT)/bsm.v) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS)
write_def = DATABASE=$(1) DEF=$(2) $(3) $(LAYOUT_TOOL) -exit tools/write_def.tcl > /dev/null

.PHONY: synth floorplan place cts route final gds flow-clean

# SYNTHESIS
synth: $(SYNTH_OUT)/stamp-$(SYNTH_HASH)

$(SYNTH_OUT)/stamp-$(SYNTH_HASH):
	rm -rf $(SYNTH_OUT) && mkdir -p $(SYNTH_OUT)
	SYNTH_TOP=bsm SYNTH_DIR=$(SYNTH_OUT) FIT_LANES=$(FIT_LANES) SYNTH_THREADS=$(THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP="$(SYNTH_KEEP)" SYNTH_SDC=$(BSM_SDC) \
	  SYNTH_SOURCES="$(BSM_SOURCES)" gatesyn tools/synth.tcl > $(SYNTH_OUT)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_OUT)/synth.log; false)
	grep -h "FLOW-040\|cells without macros" $(SYNTH_OUT)/synth.log
	touch $@

# LAYOUT STAGES
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
place: $(STAMPS)/place-$(PLACE_HASH)
cts: $(STAMPS)/cts-$(CTS_HASH)
route: $(STAMPS)/route-$(ROUTE_HASH)
final: $(STAMPS)/final-$(FINAL_HASH)
gds: $(STAMPS)/gds-$(FINAL_HASH)

$(STAMPS)/floorplan-$(FLOORPLAN_HASH): $(SYNTH_OUT)/stamp-$(SYNTH_HASH)
	rm -rf $(FLOW_WORK) && mkdir -p $(FLOW_RESULTS) $(STAMPS)
	cp $(SYNTH_OUT)/bsm.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(BSM_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call write_def,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_RESULTS)/2_floorplan.def)
	touch $@

$(STAMPS)/place-$(PLACE_HASH): $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/place-* $(STAMPS)/cts-* $(STAMPS)/route-* $(STAMPS)/final-*
	$(ORFS) do-place
	$(call write_def,$(FLOW_RESULTS)/3_3_place_gp.odb,$(FLOW_RESULTS)/3_3_place_gp.def)
	$(call write_def,$(FLOW_RESULTS)/3_place.odb,$(FLOW_RESULTS)/3_place.def)
	touch $@

$(STAMPS)/cts-$(CTS_HASH): $(STAMPS)/place-$(PLACE_HASH)
	rm -f $(STAMPS)/cts-* $(STAMPS)/route-* $(STAMPS)/final-*
	$(ORFS) do-cts
	$(call write_def,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_RESULTS)/4_cts.def)
	touch $@

$(STAMPS)/route-$(ROUTE_HASH): $(STAMPS)/cts-$(CTS_HASH)
	rm -f $(STAMPS)/route-* $(STAMPS)/final-*
	$(ORFS) do-route
	$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_balance.tcl) RUN_LOG_NAME_STEM=5_4_clock_balance \
	  DATABASE=$(abspath $(FLOW_RESULTS)/5_route.odb) DATABASE_OUT=$(abspath $(FLOW_RESULTS)/5_route.odb) \
	  REPORT=$(abspath $(FLOW_REPORTS)/clock_balance.txt) THREADS=$(THREADS)
	$(call write_def,$(FLOW_RESULTS)/5_route.odb,$(FLOW_RESULTS)/5_route.def,NETLIST=$(FLOW_RESULTS)/5_route.v)
	touch $@

$(STAMPS)/final-$(FINAL_HASH): $(STAMPS)/route-$(ROUTE_HASH)
	rm -f $(STAMPS)/final-*
	$(ORFS) do-finish
	$(call write_def,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.def)
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/final.def
	touch $@

$(STAMPS)/gds-$(FINAL_HASH): $(STAMPS)/final-$(FINAL_HASH)
	rm -f $(STAMPS)/gds-*
	$(ORFS) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/final.gds
	touch $@

flow-clean:
	rm -rf $(FLOW_WORK) $(SYNTH_OUT)

# HAND-OFF NAMES
# The checks and sign-off read the placed and final layouts under fixed names.
# The chains are stitched once the clock tree is built.
$(BUILD)/flow/placed.def: $(STAMPS)/place-$(PLACE_HASH)
	cp $(FLOW_RESULTS)/3_place.def $@

$(BUILD)/flow/scan_chains.tsv: $(STAMPS)/cts-$(CTS_HASH)
	cp $(FLOW_REPORTS)/scan_chains.tsv $@

# LAYOUT CHECKS
# check-layout-fault runs the layout check on a copy of the placed DEF with known faults and
# passes only if the check reports them.
.PHONY: check-layout-fault region-density

check-layout-fault: $(BUILD)/flow/placed.def $(BUILD)/flow/scan_chains.tsv
	sed -f tests/cases/check_layout_bad.sed $(BUILD)/flow/placed.def > $(BUILD)/flow/check_layout_bad.def
	! python3 scripts/check_layout.py --def $(BUILD)/flow/check_layout_bad.def --config flow/config.mk \
	  --chains $(BUILD)/flow/scan_chains.tsv

region-density: $(STAMPS)/place-$(PLACE_HASH)
	python3 scripts/region_density.py $(FLOW_RESULTS)/3_3_place_gp.def --report $(FLOW_REPORTS)/region_density.txt

# CLOCK TREE FIGURES
# Skew, insertion delay and the macros' advance with the hold slack at their inputs, in every mode
# at both corners: on the tree before repair (placement estimates) and on the routed layout
# (extracted). One report per mode and corner under the level's reports.
CLOCK_MODES ?= func bist jtag shift capture
.PHONY: clock-report

clock-report: $(STAMPS)/route-$(ROUTE_HASH)
	for mode in $(CLOCK_MODES); do for corner in slow fast; do \
	  DATABASE=$(FLOW_RESULTS)/4_1_tree.odb MODE=$$mode CORNER=$$corner PARASITICS=placement \
	    REPORT=$(CHECK_REPORTS)/clock_tree_$${mode}_$$corner.txt \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit scripts/clock_report.tcl > /dev/null || exit 1; \
	  DATABASE=$(CHECK_RESULTS)/5_route.odb MODE=$$mode CORNER=$$corner PARASITICS=extraction \
	    REPORT=$(CHECK_REPORTS)/clock_routed_$${mode}_$$corner.txt \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit scripts/clock_report.tcl > /dev/null || exit 1; \
	done; done
	grep -h "^mode\|^clk \|^tck \|^macro advance" $(CHECK_REPORTS)/clock_tree_func_slow.txt \
	  $(CHECK_REPORTS)/clock_routed_func_slow.txt

# EQUIVALENCE
# Two proofs with scan_en held at 0, each passing only on exit 0: the RTL against the synthesized
# netlist, with the synthesis stages as hints, then the synthesized netlist against the routed one.
# One proof from the RTL to the routed netlist ends undecided where the layout's copies of a clock
# gate split a fit lane's multiplier registers. Another level or an ECO passes its own files:
# $(call equivalence_proof,WORK,ROUTED,SYNTHESIZED,STAGES,RTL)
EQCHECK_BUDGET ?= 600
EQCHECK_WORK = $(BUILD)/eqcheck/L$(FIT_LANES)
equivalence_proof = bash tools/eqcheck.sh $(1)/rtl $(3) $(4) $(FIT_LANES) $(THREADS) $(EQCHECK_BUDGET) $(5) \
  && bash tools/eqcheck_netlists.sh $(1)/netlists $(3) $(2) $(THREADS) $(EQCHECK_BUDGET)
.PHONY: equivalence equivalence-fault

equivalence: $(STAMPS)/route-$(ROUTE_HASH)
	$(call equivalence_proof,$(EQCHECK_WORK),$(FLOW_RESULTS)/5_route.v,$(SYNTH_OUT)/bsm.v,$(SYNTH_OUT)/stages,$(BSM_SOURCES))

# A copy of the routed netlist with one register's D inverted must fail the netlist proof with a
# difference (exit 1); no answer or a refused input fails the target. The RTL proof reads no routed
# netlist and is not repeated.
equivalence-fault: $(STAMPS)/route-$(ROUTE_HASH)
	mkdir -p $(EQCHECK_WORK)
	awk -f tests/cases/equivalence_inverted_d.awk $(FLOW_RESULTS)/5_route.v > $(EQCHECK_WORK)/inverted_d.v
	status=0; bash tools/eqcheck_netlists.sh $(EQCHECK_WORK)/fault $(SYNTH_OUT)/bsm.v $(EQCHECK_WORK)/inverted_d.v \
	  $(THREADS) $(EQCHECK_BUDGET) || status=$$?; test $$status -eq 1

# ROUTED SLACK
# Setup at the slow corner and hold at both, in every sign-off mode, on parasitics extracted from the
# routed database after the clock balance. A negative slack fails unless signoff/pending lists it.
# OpenROAD extracts, as for the hand-off, since laypnr has no adjust_rc (LPN-0002).
OPENROAD ?= openroad
ROUTE_SLACK = $(FLOW_WORK)/route_slack
ROUTE_SLACK_MODES ?= func bist jtag shift capture
.PHONY: route-slack route-slack-fault

route-slack: $(STAMPS)/route-$(ROUTE_HASH)
	rm -rf $(ROUTE_SLACK) && mkdir -p $(ROUTE_SLACK)
	DEF=$(FLOW_RESULTS)/5_route.def SPEF_DIR=$(ROUTE_SLACK) $(OPENROAD) -no_splash -threads $(THREADS) -exit \
	  scripts/extract_parasitics.tcl > $(ROUTE_SLACK)/extract.log 2>&1 || (tail -5 $(ROUTE_SLACK)/extract.log; false)
	for mode in $(ROUTE_SLACK_MODES); do for corner in slow fast; do echo $$mode $$corner; done; done | \
	  xargs -P $(THREADS) -L 1 sh -c 'DATABASE=$(FLOW_RESULTS)/5_route.odb SPEF=$(ROUTE_SLACK)/bsm_$$1.spef \
	    MODE=$$0 CORNER=$$1 REPORT=$(ROUTE_SLACK)/$$0_$$1.txt $(LAYOUT_TOOL) -threads 1 -exit scripts/route_slack.tcl \
	    > $(ROUTE_SLACK)/$$0_$$1.log 2>&1 || { tail -5 $(ROUTE_SLACK)/$$0_$$1.log; exit 255; }'
	$(PYTHON) scripts/check_route_slack.py --pending signoff/pending --modes "$(ROUTE_SLACK_MODES)" $(ROUTE_SLACK)/*_*.txt \
	  | tee $(ROUTE_SLACK)/check.txt; test $${PIPESTATUS[0]} -eq 0

# The same reports with the worst setup slack of func made negative must fail on that item.
route-slack-fault: route-slack
	sed -E 's#^(setup/func/slow) [0-9.]+#\1 -0.0010#' $(ROUTE_SLACK)/func_slow.txt > $(ROUTE_SLACK)/func_slow.bad
	status=0; $(PYTHON) scripts/check_route_slack.py --pending signoff/pending --modes "$(ROUTE_SLACK_MODES)" \
	  $(ROUTE_SLACK)/func_slow.bad $(filter-out $(ROUTE_SLACK)/func_slow.txt,$(wildcard $(ROUTE_SLACK)/*_*.txt)) \
	  > $(ROUTE_SLACK)/fault.log || status=$$?; tail -1 $(ROUTE_SLACK)/fault.log; test $$status -eq 1 \
	  && grep -q "^MISS setup/func/slow -0.001 ns" $(ROUTE_SLACK)/fault.log

# CLOCK SLEW AT ROUTE
# The layout checks' clock slew check (scripts/clock_slew.tcl) on the routed database, read with
# route-slack's extraction in sign-off's view: every mode at both corners, one a session. Then once
# with a clock-path limit that no tree meets, which must fail.
.PHONY: route-clock-slew

route-clock-slew: route-slack
	for mode in $(ROUTE_SLACK_MODES); do for corner in slow fast; do echo $$mode $$corner; done; done | \
	  xargs -P $(THREADS) -L 1 sh -c 'log=$(ROUTE_SLACK)/clock_slew_$$0_$$1.log; \
	    DATABASE=$(FLOW_RESULTS)/5_route.odb SPEF=$(ROUTE_SLACK)/bsm_$$1.spef MODE=$$0 CORNER=$$1 \
	    $(LAYOUT_TOOL) -threads 1 -exit scripts/clock_slew.tcl > $$log 2>&1; tail -1 $$log; \
	    grep -q "^clock slew PASS" $$log'
	status=0; DATABASE=$(FLOW_RESULTS)/5_route.odb SPEF=$(ROUTE_SLACK)/bsm_slow.spef MODE=func CORNER=slow \
	  SDC=tests/cases/clock_slew_tight.sdc $(LAYOUT_TOOL) -threads 1 -exit scripts/clock_slew.tcl \
	  > $(ROUTE_SLACK)/clock_slew_fault.log 2>&1 || status=$$?; tail -1 $(ROUTE_SLACK)/clock_slew_fault.log; \
	  test $$status -eq 1 && grep -q "^clock slew FAIL" $(ROUTE_SLACK)/clock_slew_fault.log

# STAGE HASH
# A copy of the constraints with a comment added to each file that the flow's SDC sources must give
# synthesis another hash, so that no stage is reused for changed constraints.
.PHONY: synth-hash stage-hash-check
synth-hash:
	@echo $(SYNTH_HASH)

stage-hash-check:
	rm -rf $(BUILD)/stage_hash && mkdir -p $(BUILD)/stage_hash
	test -n "$(BSM_SDC_SOURCED)"
	base=$$($(MAKE) -s --no-print-directory -f tools/tools.mk synth-hash); test -n "$$base"; \
	for sourced in $(notdir $(BSM_SDC_SOURCED)); do \
	  cp -r $(dir $(BSM_SDC)) $(BUILD)/stage_hash/$$sourced && echo "# changed" >> $(BUILD)/stage_hash/$$sourced/$$sourced; \
	  changed=$$($(MAKE) -s --no-print-directory -f tools/tools.mk synth-hash BSM_SDC=$(BUILD)/stage_hash/$$sourced/$(notdir $(BSM_SDC))); \
	  echo "$$sourced: $$base -> $$changed"; test -n "$$changed" && test "$$changed" != "$$base" || exit 1; \
	done
