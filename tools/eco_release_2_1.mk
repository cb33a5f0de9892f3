# RELEASE 2.1 ECO
# Included by the top Makefile after tools.mk. The patches in eco/ are applied to a copy of the
# sources and tests, the patched RTL is synthesized with the block's own script for sign-off's equivalence,
# flow/eco.tcl makes the metal-only edits of flow/eco_edits.tcl on release 2.0's routed database,
# and the stock flow's finish and GDS steps run on the result in a folder of their own.

ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_WORK = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/bsm/base
ECO_REPORTS = $(ECO_WORK)/reports/ihp-sg13g2/bsm/base
ECO_STAMPS = $(ECO_WORK)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

ECO_SRC_HASH := $(call content_hash,$(ECO_PATCHES) design.json $(sort $(wildcard rtl/*.sv tb/*.sv tests/unit/* tests/fit/* \
  tests/netlist/*)),)
ECO_SYNTH_HASH := $(call content_hash,$(BSM_SOURCES) $(wildcard eco/rtl*.patch) $(BSM_SDC) tools/synth.tcl,$(FIT_LANES) $(SYNTH_EFFORT) $(SYNTH_KEEP))
ECO_ROUTE_HASH := $(call content_hash,flow/eco.tcl flow/eco_edits.tcl flow/fastroute.tcl,$(ROUTE_HASH))
ECO_FINAL_HASH := $(call content_hash,,$(ECO_ROUTE_HASH) $(FINAL_HASH))

ECO_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_WORK)) \
  FIT_LANES=$(FIT_LANES) SDC_FILE=$(abspath $(BSM_SDC)) SYNTH_NETLIST=$(abspath $(ECO_SYNTH)/bsm.v) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS)

.PHONY: eco-src eco-synth eco-route eco-final eco-equivalence eco-equivalence-fault

# PATCHED SOURCES
# The copy's design.json names the patched files.
eco-src: $(ECO_SRC)/stamp-$(ECO_SRC_HASH)

$(ECO_SRC)/stamp-$(ECO_SRC_HASH):
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $(ECO_SRC)/design.json
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence compares the ECO'd netlist with this one, register by register.
eco-synth: $(ECO_SYNTH)/stamp-$(ECO_SYNTH_HASH)

$(ECO_SYNTH)/stamp-$(ECO_SYNTH_HASH): | $(ECO_SRC)/stamp-$(ECO_SRC_HASH)
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	SYNTH_TOP=bsm SYNTH_DIR=$(ECO_SYNTH) FIT_LANES=$(FIT_LANES) SYNTH_THREADS=$(THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP="$(SYNTH_KEEP)" SYNTH_SDC=$(BSM_SDC) \
	  SYNTH_SOURCES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" gatesyn tools/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH)/synth.log; false)
	grep -h "FLOW-040\|cells without macros" $(ECO_SYNTH)/synth.log
	touch $@

# METAL-ONLY EDITS
# Release 2.0's routed database in, the edited and rerouted one out, with the lists of the spares
# used and left.
eco-route: $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH)

$(ECO_STAMPS)/route-$(ECO_ROUTE_HASH): $(STAMPS)/route-$(ROUTE_HASH)
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_STAMPS)
	ECO_START=$(FLOW_RESULTS)/5_route.odb ECO_EDITS=flow/eco_edits.tcl ECO_OUT=$(ECO_RESULTS)/5_route.odb \
	  ECO_REPORTS=$(ECO_REPORTS) THREADS=$(THREADS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/eco.tcl > $(ECO_REPORTS)/eco.log 2>&1 \
	  || (tail -30 $(ECO_REPORTS)/eco.log; false)
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call write_def,$(ECO_RESULTS)/5_route.odb,$(ECO_RESULTS)/5_route.def,NETLIST=$(ECO_RESULTS)/5_route.v)
	head -5 $(ECO_REPORTS)/eco.txt
	touch $@

# Fill, the final report and the GDS, by the stock flow's own steps. The frozen comparison starts
# from release 2.0's final layout, so that is built too.
eco-final: $(ECO_STAMPS)/final-$(ECO_FINAL_HASH)

$(ECO_STAMPS)/final-$(ECO_FINAL_HASH): $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH) $(STAMPS)/gds-$(FINAL_HASH)
	rm -f $(ECO_STAMPS)/final-*
	$(ECO_ORFS) do-finish
	$(call write_def,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.def)
	cp $(ECO_RESULTS)/6_final.def $(ECO_WORK)/final.def
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/final.gds
	touch $@

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, in the two proofs of make equivalence, and the
# same netlist with one register's D inverted against the patched synthesized netlist, which must
# fail with a difference.
ECO_EQCHECK_WORK = $(BUILD)/eqcheck/eco

eco-equivalence: $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH) $(ECO_SYNTH)/stamp-$(ECO_SYNTH_HASH)
	$(call equivalence_proof,$(ECO_EQCHECK_WORK),$(ECO_RESULTS)/5_route.v,$(ECO_SYNTH)/bsm.v,$(ECO_SYNTH)/stages,$$(ls $(ECO_SRC)/rtl/*.sv | sort))

eco-equivalence-fault: $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH) $(ECO_SYNTH)/stamp-$(ECO_SYNTH_HASH)
	mkdir -p $(ECO_EQCHECK_WORK)
	awk -f tests/cases/equivalence_inverted_d.awk $(ECO_RESULTS)/5_route.v > $(ECO_EQCHECK_WORK)/inverted_d.v
	status=0; bash tools/eqcheck_netlists.sh $(ECO_EQCHECK_WORK)/fault $(ECO_SYNTH)/bsm.v $(ECO_EQCHECK_WORK)/inverted_d.v \
	  $(THREADS) $(EQCHECK_BUDGET) || status=$$?; test $$status -eq 1
