# HAND-OFF VIEWS
# Included by the top Makefile after tools.mk, whose stage stamps and folders these use. make handoff
# writes every view for chip integration under build/handoff/ from the final layout and the committed
# constraints. make handoff-check reads each view back once in fresh sessions and fails on a mismatch.
# The views are rebuilt when the final layout, the constraints or a script that writes them change.

HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_MODES ?= func bist jtag shift capture
# Timing models as mode_corner: every mode at slow and fast, and the functional mode also at typical.
HANDOFF_MODELS ?= func_slow func_typ func_fast bist_slow bist_fast jtag_slow jtag_fast shift_slow shift_fast \
  capture_slow capture_fast
# The constraints are compared with the project's own at these corners.
HANDOFF_CHECK_CORNERS ?= slow fast
OPENROAD ?= openroad
PYTHON ?= python3
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_SIM_MODELS = $(HANDOFF_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(HANDOFF_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
    $(HANDOFF_KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(HANDOFF_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
HANDOFF_HASH := $(call content_hash,constraints/*.sdc scripts/write_views.tcl scripts/write_constraints.tcl \
  scripts/extract_parasitics.tcl scripts/abstract_lef.py scripts/chain_description.tcl scripts/spare_list.py,$(CHECK_HASH))

.PHONY: handoff chains handoff-check handoff-check-fault

# CHAIN DESCRIPTION
# Traced on the routed database, whose netlist the final one repeats with fill added.
chains: $(CHECK_ROUTED)
	mkdir -p $(HANDOFF)
	DATABASE=$(CHECK_RESULTS)/5_route.odb DESCRIPTION=$(HANDOFF)/bsm_scan_chains.txt \
	  $(LAYOUT_TOOL) -exit scripts/chain_description.tcl | tail -1

handoff: $(HANDOFF_WORK)/stamp-$(HANDOFF_HASH)

$(HANDOFF_WORK)/stamp-$(HANDOFF_HASH): $(CHECK_FINAL)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints $(HANDOFF_WORK)/model_constraints
	$(MAKE) --no-print-directory chains
	cp $(CHECK_RESULTS)/6_final.gds $(HANDOFF)/bsm.gds
	$(PYTHON) scripts/spare_list.py --def $(CHECK_WORK)/final.def --out $(HANDOFF)/bsm_spares.tsv \
	  $(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES_USED))

# Parasitics: every corner that sign-off times, from the final DEF. The names keep the '/' of the
# flat layout, so the divider is set to '|', which no name holds.
	DEF=$(CHECK_WORK)/final.def SPEF_DIR=$(HANDOFF) $(OPENROAD) -no_splash -exit scripts/extract_parasitics.tcl \
	  > $(HANDOFF_WORK)/parasitics.log 2>&1 || { tail -20 $(HANDOFF_WORK)/parasitics.log; exit 1; }
	for corner in slow typ fast; do \
	  sed -i '0,/^\*DIVIDER \/$$/s//*DIVIDER |/' $(HANDOFF)/bsm_$$corner.spef && \
	  grep -q '^\*DIVIDER |$$' $(HANDOFF)/bsm_$$corner.spef || exit 1; \
	done

# Constraints of every mode, and a copy of each without set_driving_cell for the models
	for mode in $(HANDOFF_MODES); do \
	  DATABASE=$(CHECK_RESULTS)/6_final.odb SPEF_DIR=$(HANDOFF) MODE=$$mode SOURCE_SDC=constraints/bsm_$$mode.sdc \
	    SDC=$(HANDOFF)/constraints/bsm_$$mode.sdc $(LAYOUT_TOOL) -threads $(THREADS) -exit scripts/write_constraints.tcl \
	    > $(HANDOFF_WORK)/constraints_$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/constraints_$$mode.log; exit 1; }; \
	  grep -v '^set_driving_cell' $(HANDOFF)/constraints/bsm_$$mode.sdc > $(HANDOFF_WORK)/model_constraints/bsm_$$mode.sdc; \
	done

# Timing models, one corner a session
	for model in $(HANDOFF_MODELS); do \
	  mode=$${model%_*}; corner=$${model#*_}; \
	  DATABASE=$(CHECK_RESULTS)/6_final.odb MODE=$$mode CORNER=$$corner SDC=$(HANDOFF_WORK)/model_constraints/bsm_$$mode.sdc \
	    SPEF=$(HANDOFF)/bsm_$$corner.spef LIBERTY=$(HANDOFF)/bsm_$$model.lib \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit scripts/write_views.tcl > $(HANDOFF_WORK)/model_$$model.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/model_$$model.log; exit 1; }; \
	done

# Abstract and netlist
	DATABASE=$(CHECK_RESULTS)/6_final.odb CORNER=slow LEF=$(HANDOFF_WORK)/bsm_tool.lef NETLIST=$(HANDOFF)/bsm.v \
	  $(LAYOUT_TOOL) -exit scripts/write_views.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	$(PYTHON) scripts/abstract_lef.py --lef $(HANDOFF_WORK)/bsm_tool.lef --tech $(TECH_LEF) --out $(HANDOFF)/bsm.lef
	ls -l $(HANDOFF) $(HANDOFF)/constraints
	touch $@

# READ-BACK
# Each model with the abstract in a small session of its own, the netlist in the simulator with
# the kit's cell models, and the flat timing of the final netlist with its parasitics: with each
# model's constraints and two of its ports at an input delay of 0, and with the hand-off and with
# the project's constraints of every mode. scripts/check_handoff.py compares them.
# The sessions are independent and each runs on one thread. A sub-make runs them side by side
# on HANDOFF_JOBS slots, whatever -j the caller gave. A flat timing session takes one to two
# minutes and peaks at 1.3 GB, a model session takes a second, so 8 slots stay under 11 GB. A
# session that fails or passes HANDOFF_TIMEOUT (seconds) stops the read-back and fails the target.
HANDOFF_JOBS ?= 8
HANDOFF_TIMEOUT ?= 1200
HANDOFF_CHECK = $(HANDOFF_WORK)/check
HANDOFF_STAMP = $(HANDOFF_WORK)/stamp-$(HANDOFF_HASH)
HANDOFF_READBACK = $(HANDOFF)/readback.txt
HANDOFF_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
    $(HANDOFF_CHECK)/project_$(mode)_$(corner).txt $(HANDOFF_CHECK)/handoff_$(mode)_$(corner).txt)) \
  $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_CHECK)/flat_$(model).txt $(HANDOFF_CHECK)/model_$(model).txt) \
  $(HANDOFF_CHECK)/netlist_simulator.log
mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))
model_ports = $(if $(filter shift capture,$(call mode_of,$(1))),scan_in[0] cs0_first,cs0_first pkt_in_tvalid)

# Wall time and peak memory of each session go to a .time file beside its report.
session = /usr/bin/time -f "%e %M" -o $(basename $@).time timeout -k 30 $(HANDOFF_TIMEOUT)
session_failed = { status=$$?; test $$status -eq 124 && echo "$(notdir $@): timed out after $(HANDOFF_TIMEOUT) s"; \
  tail -5 $(@:.txt=.log); rm -f $@; exit 1; }
flat_timing = CORNER=$(call corner_of,$*) NETLIST=$(HANDOFF)/bsm.v SPEF=$(HANDOFF)/bsm_$(call corner_of,$*).spef \
  REPORT=$@ $(1) $(session) $(OPENROAD) -no_splash -threads 1 -exit scripts/read_timing.tcl > $(@:.txt=.log) 2>&1 \
  || $(session_failed)

# Sessions side by side, then their times: the slowest and the largest.
define readback
	mkdir -p $(HANDOFF_CHECK) && date +%s > $(HANDOFF_CHECK)/start
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sessions; status=$$?; \
	  echo "handoff read-back: $$(( $$(date +%s) - $$(cat $(HANDOFF_CHECK)/start) )) s on $(HANDOFF_JOBS) slots"; exit $$status
	for file in $(HANDOFF_CHECK)/*.time; do \
	  test -e $$file || continue; \
	  printf '%s\t%s\n' "$$(basename $$file .time)" "$$(tail -1 $$file | tr ' ' '\t')"; \
	done | sort -t$$'\t' -k2,2nr > $(HANDOFF_CHECK)/sessions.tsv
	awk -F'\t' 'NR == 1 { slowest = $$1; first = $$2 } { total += $$2; if ($$3 > peak) { peak = $$3; large = $$1 } } \
	  END { printf "handoff sessions: %d, %.0f s in all, slowest %s %.0f s, largest %s %.2f GB\n", \
	    NR, total, slowest, first, large, peak / 1048576 }' $(HANDOFF_CHECK)/sessions.tsv
endef
# A net that the extraction is known to leave in pieces, as sign-off's did on a spare tie net of
# release 3.0's layout, can be named here; the read-back then names its drivers in a note. Any other
# driver without parasitics fails. Release 3.1's layout has none.
HANDOFF_SPLIT_NETS ?=
check_views = $(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --reports $(1) \
  --flow-gds $(CHECK_RESULTS)/6_final.gds --config $(CONFIG) \
  --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --models "$(HANDOFF_MODELS)" --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CHECK_CORNERS)" \
  --split-nets "$(HANDOFF_SPLIT_NETS)" --out $(2)

.PHONY: handoff-sessions
handoff-sessions: $(HANDOFF_REPORTS)

handoff-check: $(HANDOFF_STAMP)
	$(readback)
	$(call check_views,$(HANDOFF_CHECK),$(HANDOFF_READBACK)); status=$$?; \
	  echo "handoff-check: $$(( $$(date +%s) - $$(cat $(HANDOFF_CHECK)/start) )) s"; exit $$status

$(HANDOFF_CHECK)/netlist_simulator.log: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_CHECK)
	$(session) poppy elab --top bsm -nospecify +define+FUNCTIONAL --build-threads 1 $(HANDOFF)/bsm.v $(HANDOFF_SIM_MODELS) \
	  > $@ 2>&1; echo "exit $$?" >> $@

$(HANDOFF_CHECK)/model_%.txt: $(HANDOFF_STAMP) scripts/read_views.tcl
	mkdir -p $(HANDOFF_CHECK)
	LEF=$(HANDOFF)/bsm.lef LIBERTY=$(HANDOFF)/bsm_$*.lib NETLIST=$(HANDOFF)/bsm.v REPORT=$@ PORTS="$(call model_ports,$*)" \
	  $(session) $(OPENROAD) -no_splash -threads 1 -exit scripts/read_views.tcl > $(@:.txt=.log) 2>&1 \
	  || $(session_failed)

$(HANDOFF_CHECK)/flat_%.txt: $(HANDOFF_STAMP) scripts/read_timing.tcl
	mkdir -p $(HANDOFF_CHECK)
	$(call flat_timing,SDC=$(HANDOFF_WORK)/model_constraints/bsm_$(call mode_of,$*).sdc PORTS="$(call model_ports,$*)")

$(HANDOFF_CHECK)/handoff_%.txt: $(HANDOFF_STAMP) scripts/read_timing.tcl
	mkdir -p $(HANDOFF_CHECK)
	$(call flat_timing,SDC=$(HANDOFF)/constraints/bsm_$(call mode_of,$*).sdc)

$(HANDOFF_CHECK)/project_%.txt: $(HANDOFF_STAMP) scripts/read_timing.tcl
	mkdir -p $(HANDOFF_CHECK)
	$(call flat_timing,PROJECT_SDC=constraints/bsm_$(call mode_of,$*).sdc)

# FAULTS
# The check must fail on an abstract without its TopMetal2 obstruction and with one VDD tap less,
# and on the fast functional model handed over as the slow one.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

handoff-check-fault: $(HANDOFF_STAMP)
	$(readback)
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	cp $(HANDOFF_CHECK)/*.txt $(HANDOFF_CHECK)/netlist_simulator.log $(HANDOFF_FAULT)/
	sed -e '/^    LAYER TopMetal2 ;$$/,/^  END$$/{/^  END$$/!d}' $(HANDOFF)/bsm.lef \
	  | awk '/^  PIN VDD$$/ {vdd = 1} vdd && /^    PORT$$/ && !cut {skip = 1} \
	    skip && /^    END$$/ {skip = 0; cut = 1; next} !skip' > $(HANDOFF_FAULT)/bsm.lef
	LEF=$(HANDOFF_FAULT)/bsm.lef LIBERTY=$(HANDOFF)/bsm_func_fast.lib NETLIST=$(HANDOFF)/bsm.v \
	  REPORT=$(HANDOFF_FAULT)/model_func_slow.txt PORTS="$(call model_ports,func_slow)" \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/read_views.tcl > $(HANDOFF_FAULT)/model_func_slow.log 2>&1 || true
	$(call check_views,$(HANDOFF_FAULT),$(HANDOFF_FAULT)/readback.txt) > $(HANDOFF_FAULT)/check.log 2>&1; status=$$?; \
	  tail -1 $(HANDOFF_FAULT)/check.log; \
	  test $$status -eq 1 && grep -q "^MISS .*TopMetal2" $(HANDOFF_FAULT)/check.log && grep -q "^MISS .*VDD" $(HANDOFF_FAULT)/check.log \
	  && grep -q "^MISS .*bsm_func_fast" $(HANDOFF_FAULT)/check.log
