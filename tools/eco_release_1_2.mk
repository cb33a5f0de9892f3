# RELEASE 1.2 ECO
# Included by the top Makefile after tools.mk. The patched RTL (make eco-src) is synthesized with the
# block's own script, scripts/eco_cones.py finds the registers and gates whose logic changed and
# writes their cones as edits, flow/eco.tcl makes them on release 1.1's routed database, and the
# stock flow's finish and GDS steps run on the result in a folder of their own. The patched sources
# follow from the RTL and the patches, so the stage hashes are taken over those.

ECO_SYNTH = $(ECO_BUILD)/synth
ECO_WORK = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/bsm/base
ECO_REPORTS = $(ECO_WORK)/reports/ihp-sg13g2/bsm/base
ECO_STAMPS = $(ECO_WORK)/stamps
ECO_SCOPE ?= u_tracker top
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

ECO_SYNTH_HASH := $(call content_hash,$(BSM_SOURCES) $(wildcard eco/rtl*.patch) $(BSM_SDC) tools/synth.tcl,$(FIT_LANES) $(SYNTH_EFFORT) $(SYNTH_KEEP))
ECO_EDIT_HASH := $(call content_hash,scripts/eco_cones.py flow/eco.tcl flow/unloaded.tcl,$(ECO_SYNTH_HASH) $(ROUTE_HASH))
ECO_ROUTE_HASH := $(call content_hash,flow/eco_repair.tcl constraints/bsm_func.sdc,$(ECO_EDIT_HASH))
ECO_FINAL_HASH := $(call content_hash,,$(ECO_ROUTE_HASH) $(FINAL_HASH))

ECO_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_WORK)) \
  FIT_LANES=$(FIT_LANES) SDC_FILE=$(abspath $(BSM_SDC)) SYNTH_NETLIST=$(abspath $(ECO_SYNTH)/bsm.v) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS)

.PHONY: eco-synth eco-route eco-final eco-gds eco-equivalence

eco-synth: $(ECO_SYNTH)/stamp-$(ECO_SYNTH_HASH)
eco-route: $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH)
eco-final: $(ECO_STAMPS)/final-$(ECO_FINAL_HASH)
eco-gds: eco-final

$(ECO_SYNTH)/stamp-$(ECO_SYNTH_HASH): $(ECO_SRC)/design.json
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	SYNTH_TOP=bsm SYNTH_DIR=$(ECO_SYNTH) FIT_LANES=$(FIT_LANES) SYNTH_THREADS=$(THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP="$(SYNTH_KEEP)" SYNTH_SDC=$(BSM_SDC) \
	  SYNTH_SOURCES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" gatesyn tools/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH)/synth.log; false)
	grep -h "FLOW-040\|cells without macros" $(ECO_SYNTH)/synth.log
	touch $@

# The edit stage reads release 1.1's routed database and netlist, and the repair stage the edit
# stage's routed database.
.PHONY: eco-edit
eco-edit: $(ECO_STAMPS)/edit-$(ECO_EDIT_HASH)

$(ECO_STAMPS)/edit-$(ECO_EDIT_HASH): $(ECO_SYNTH)/stamp-$(ECO_SYNTH_HASH) $(STAMPS)/route-$(ROUTE_HASH)
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_STAMPS)
	$(PYTHON) scripts/eco_cones.py --old $(FLOW_RESULTS)/5_route.v --new $(ECO_SYNTH)/bsm.v \
	  --liberty $(ECO_LIBERTY) --scope $(ECO_SCOPE) --tcl $(ECO_REPORTS)/edits.tcl --report $(ECO_REPORTS)/cones.txt \
	  > $(ECO_REPORTS)/cones.log 2>&1 || (tail -20 $(ECO_REPORTS)/cones.log; false)
	ECO_START=$(FLOW_RESULTS)/5_route.odb ECO_EDITS=$(ECO_REPORTS)/edits.tcl ECO_OUT=$(ECO_RESULTS)/5_1_eco.odb \
	  ECO_REPORTS=$(ECO_REPORTS) THREADS=$(THREADS) FILL_CELLS="$(ECO_FILL_CELLS)" BSM_SCAN_CHAINS=16 \
	  BSM_MACRO_HALO=40 ECO_SDC=$(BSM_SDC) FLOW_HOME=$(FLOW_HOME) $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/eco.tcl > $(ECO_REPORTS)/eco.log 2>&1 \
	  || (tail -30 $(ECO_REPORTS)/eco.log; false)
	cat $(ECO_REPORTS)/eco.txt
	touch $@

$(ECO_STAMPS)/route-$(ECO_ROUTE_HASH): $(ECO_STAMPS)/edit-$(ECO_EDIT_HASH)
	rm -f $(ECO_STAMPS)/route-* $(ECO_STAMPS)/final-*
	ECO_START=$(ECO_RESULTS)/5_1_eco.odb ECO_NEW=$(ECO_REPORTS)/new_cells.txt ECO_NEW_OUT=$(ECO_REPORTS)/eco_cells.txt \
	  ECO_OUT=$(ECO_RESULTS)/5_route.odb ECO_REPORTS=$(ECO_REPORTS) ECO_SDC=constraints/bsm_func.sdc THREADS=$(THREADS) \
	  FILL_CELLS="$(ECO_FILL_CELLS)" FLOW_HOME=$(FLOW_HOME) $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/eco_repair.tcl \
	  > $(ECO_REPORTS)/eco_repair.log 2>&1 || (tail -30 $(ECO_REPORTS)/eco_repair.log; false)
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call write_def,$(ECO_RESULTS)/5_route.odb,$(ECO_RESULTS)/5_route.def,NETLIST=$(ECO_RESULTS)/5_route.v)
	cat $(ECO_REPORTS)/eco_repair.txt
	touch $@

# Fill, the final report and the GDS, by the stock flow's own steps. The frozen comparison starts
# from release 1.1's final layout, so that is built too.
$(ECO_STAMPS)/final-$(ECO_FINAL_HASH): $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH) $(STAMPS)/gds-$(FINAL_HASH)
	rm -f $(ECO_STAMPS)/final-*
	$(ECO_ORFS) do-finish
	$(call write_def,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.def)
	cp $(ECO_RESULTS)/6_final.def $(ECO_WORK)/final.def
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/final.gds
	touch $@

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, as make equivalence does for release 1.1.
eco-equivalence: $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH)
	mkdir -p $(ECO_BUILD)/eqcheck
	bash tools/eqcheck.sh $(ECO_BUILD)/eqcheck/L$(FIT_LANES) $(ECO_RESULTS)/5_route.v $(ECO_SYNTH)/stages \
	  $(FIT_LANES) $(THREADS) $(EQCHECK_BUDGET) $$(ls $(ECO_SRC)/rtl/*.sv | sort)
