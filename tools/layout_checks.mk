# LAYOUT CHECKS
# Included by the top Makefile after tools.mk, whose level and folders they read. Each check prints
# one line "<check> PASS|FAIL: <figure>" and exits 1 on a miss or on an input it cannot read.
# The checks have no layout prerequisites: they measure the files that the layout stages, make chains
# and make gds left, as they stand, and fail where one is missing. Run those targets first.

LAYOUT_CHECKS ?= $(BUILD)/layoutchecks
LAYOUT_CHECK_THREADS ?= 4
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
FINAL_DEF = $(CHECK_WORK)/final.def
FINAL_GDS = $(CHECK_WORK)/final.gds
FINAL_SPEF = $(CHECK_RESULTS)/6_final.spef
CHAIN_DESCRIPTION = $(HANDOFF)/bsm_scan_chains.txt
SYNTH_NETLIST_FILE = $(CHECK_SYNTH)/bsm.v
USED_SPARES = $(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES_USED))

.PHONY: layout-checks layout-checks-fault chain-balance scan-wirelength hold-buffers utilization \
  topmetal2-spacing power-sources unloaded-cells load-power clock-slew spare-cells spef-connectivity

layout-checks: chain-balance scan-wirelength hold-buffers utilization topmetal2-spacing power-sources \
  unloaded-cells clock-slew spare-cells spare-reach spef-connectivity

chain-balance:
	$(PYTHON) scripts/check_chain_balance.py --chains $(CHAIN_DESCRIPTION) --def $(FINAL_DEF) $(USED_SPARES)

scan-wirelength:
	$(PYTHON) scripts/check_scan_wirelength.py --def $(FINAL_DEF) --pending signoff/pending

hold-buffers:
	$(PYTHON) scripts/check_hold_buffers.py --def $(FINAL_DEF)

utilization:
	$(PYTHON) scripts/check_utilization.py --netlist $(SYNTH_NETLIST_FILE) --def $(FINAL_DEF)

topmetal2-spacing:
	mkdir -p $(LAYOUT_CHECKS)
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py --gds $(FINAL_GDS) --report $(LAYOUT_CHECKS)/topmetal2_spacing.txt

power-sources:
	$(PYTHON) scripts/power_sources.py --def $(FINAL_DEF) --out $(LAYOUT_CHECKS)/power_sources.toml

unloaded-cells:
	$(PYTHON) scripts/check_unloaded_cells.py --def $(FINAL_DEF) $(USED_SPARES)

spare-cells:
	mkdir -p $(LAYOUT_CHECKS)
	$(PYTHON) scripts/check_spares.py --def $(FINAL_DEF) --report $(LAYOUT_CHECKS)/spare_cells.tsv $(USED_SPARES)

# Release 1.2's cone and release 2.1's spares, each replayed alone on the layout's spares.
spare-reach:
	$(PYTHON) scripts/spare_reach.py --def $(FINAL_DEF) --eco-2-1 runs/eco_spares_used.tsv $(USED_SPARES)

# Every net of two pins or more joined in the flow's extraction; it stood in for sign-off's parasitics check on releases 2.0 and 2.1.
spef-connectivity:
	$(PYTHON) scripts/check_spef_connectivity.py $(FINAL_SPEF)

# CLOCK SLEW
# Every pin of both clock trees against the constraints' clock-path limit, in every mode at both
# corners on the final layout, on sign-off's extraction: OpenROAD's, at sign-off's RC corners
# (scripts/extract_parasitics.tcl), which loads long clock wires more than the flow's own. One
# corner a run, since a session that reads two mixes them.
FINAL_DATABASE = $(CHECK_RESULTS)/6_final.odb
SIGNOFF_RC = $(LAYOUT_CHECKS)/signoff_rc
CLOCK_SLEW = DATABASE=$(FINAL_DATABASE) $(LAYOUT_TOOL) -threads $(LAYOUT_CHECK_THREADS) -exit scripts/clock_slew.tcl

$(SIGNOFF_RC)/bsm_slow.spef: $(FINAL_DEF)
	rm -rf $(SIGNOFF_RC) && mkdir -p $(SIGNOFF_RC)
	DEF=$(FINAL_DEF) SPEF_DIR=$(SIGNOFF_RC) $(OPENROAD) -no_splash -threads $(LAYOUT_CHECK_THREADS) -exit \
	  scripts/extract_parasitics.tcl > $(SIGNOFF_RC)/extract.log 2>&1 || (tail -5 $(SIGNOFF_RC)/extract.log; false)

clock-slew: $(SIGNOFF_RC)/bsm_slow.spef
	status=0; \
	for mode in $(CLOCK_MODES); do for corner in slow fast; do \
	  log=$(LAYOUT_CHECKS)/clock_slew_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner SPEF=$(SIGNOFF_RC)/bsm_$$corner.spef $(CLOCK_SLEW) > $$log 2>&1 || status=1; \
	  tail -1 $$log; grep -q "^clock slew PASS" $$log || status=1; \
	done; done; \
	exit $$status

# ACTIVITY OF THE TWO LOADS
# The bench's sustained workload and its BIST run, simulated on the RTL with every signal dumped.
# The power script maps the registers of the layout onto their RTL names.
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(foreach macro,$(BSM_MACROS),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BSM_MACROS ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
simulate_vcd = poppy sim --top bsm_tb --threads $(LAYOUT_CHECK_THREADS) --build-threads $(LAYOUT_CHECK_THREADS) \
  -nospecify -vcd $(1) +vcd_arrays $(CHECK_BENCH) $(CHECK_RTL) $(SIM_MODELS) $(2) +period_ns=7.8125 \
  > $(1:.vcd=.log) 2>&1 && grep -q "^BENCH PASS" $(1:.vcd=.log) || (tail -5 $(1:.vcd=.log); false)

$(LAYOUT_CHECKS)/workload.vcd: $(CHECK_SOURCES)
	mkdir -p $(LAYOUT_CHECKS)
	$(call simulate_vcd,$@,+test=workload +seed=1)

$(LAYOUT_CHECKS)/bist.vcd: $(CHECK_SOURCES)
	mkdir -p $(LAYOUT_CHECKS)
	$(call simulate_vcd,$@,+test=bist +seed=10)

load-power: $(LAYOUT_CHECKS)/workload.vcd $(LAYOUT_CHECKS)/bist.vcd
	$(PYTHON) scripts/load_power.py --def $(FINAL_DEF) --spef $(FINAL_SPEF) \
	  --workload-vcd $(LAYOUT_CHECKS)/workload.vcd --bist-vcd $(LAYOUT_CHECKS)/bist.vcd \
	  --out $(LAYOUT_CHECKS)/power --threads $(LAYOUT_CHECK_THREADS) --config $(CONFIG) \
	  $(if $(CHECK_REGISTER_MAP),--register-map $(CHECK_REGISTER_MAP))

# FAULTS
# Every check runs once on a bad input and must report a miss, not crash: an unbalanced chain
# description, a small DEF and netlist with long chain wires, heavy hold cells, an empty core, a
# missing supply tap and cells that drive nothing, a spare with an input taken from logic, an ECO's
# list of used spares without one of its flops (where the layout has a list), a copy of the TopMetal2
# with one line too close, a workload that never arms, a sign-off power window that the BIST load no
# longer has, a reset root behind a register that the simulation does not name, a clock-path slew
# limit below the tree's worst pin, a used spare flop left off its chain, no spare groups near the
# tracker, a group that lacks a cell, spares without their flops for the ECOs' replay, an extraction
# with one resistor taken out, and a short chain beside a long scan-enable net.
FAULTS = $(LAYOUT_CHECKS)/fault
BAD_DEF = tests/cases/layout_checks_bad.def
BAD_NETLIST = tests/cases/layout_checks_bad.v
BAD_SCAN_ENABLE = tests/cases/scan_enable_long.def
expect_miss = $(2) > $(FAULTS)/$(3).log 2>&1; status=$$?; tail -1 $(FAULTS)/$(3).log; \
  test $$status -eq 1 && grep -q "^$(1) FAIL" $(FAULTS)/$(3).log
BAD_POWER = scripts/load_power.py --def $(FINAL_DEF) --spef $(FINAL_SPEF) --workload-vcd $(FAULTS)/workload.vcd \
  --bist-vcd $(LAYOUT_CHECKS)/bist.vcd --out $(FAULTS)/power --config $(CONFIG)
BAD_WINDOW = scripts/load_power.py --def $(FINAL_DEF) --spef $(FINAL_SPEF) --workload-vcd $(LAYOUT_CHECKS)/workload.vcd \
  --bist-vcd $(LAYOUT_CHECKS)/bist.vcd --out $(FAULTS)/window --config tests/cases/power_window_moved.toml
BAD_RESET = scripts/load_power.py --def $(FAULTS)/reset_unnamed.def --spef $(FINAL_SPEF) \
  --workload-vcd $(LAYOUT_CHECKS)/workload.vcd --bist-vcd $(LAYOUT_CHECKS)/bist.vcd --out $(FAULTS)/reset --config $(CONFIG)

layout-checks-fault: $(LAYOUT_CHECKS)/workload.vcd $(LAYOUT_CHECKS)/bist.vcd $(SIGNOFF_RC)/bsm_slow.spef
	mkdir -p $(FAULTS)
	$(call expect_miss,chain balance,$(PYTHON) scripts/check_chain_balance.py --chains tests/cases/chains_unbalanced.txt,chains)
	$(call expect_miss,scan wirelength,$(PYTHON) scripts/check_scan_wirelength.py --def $(BAD_DEF),scan) && \
	  awk '/^chain wire / && $$NF + 0 >= 4 {over = 1} END {exit !over}' $(FAULTS)/scan.log
	$(call expect_miss,scan wirelength,$(PYTHON) scripts/check_scan_wirelength.py --def $(BAD_SCAN_ENABLE),scan_enable) && \
	  grep -q "^chain wire 0.7 mm, 2.52%$$" $(FAULTS)/scan_enable.log && \
	  grep -q "^scan enable wire 1.1 mm, 3.56%$$" $(FAULTS)/scan_enable.log
	$(call expect_miss,hold buffers,$(PYTHON) scripts/check_hold_buffers.py --def $(BAD_DEF),hold)
	$(call expect_miss,utilization,$(PYTHON) scripts/check_utilization.py --netlist $(BAD_NETLIST) --def $(BAD_DEF),utilization)
	$(call expect_miss,power sources,$(PYTHON) scripts/power_sources.py --def $(BAD_DEF) --out $(FAULTS)/sources.toml,sources)
	$(call expect_miss,unloaded cells,$(PYTHON) scripts/check_unloaded_cells.py --def $(BAD_DEF),unloaded)
	$(call expect_miss,unloaded cells,$(PYTHON) scripts/check_unloaded_cells.py --def tests/cases/spares_untied.def,spares)
	$(if $(CHECK_SPARES_USED),awk -f tests/cases/spares_used_flop_missing.awk $(CHECK_SPARES_USED) > $(FAULTS)/spares_used.tsv)
	$(if $(CHECK_SPARES_USED),$(call expect_miss,unloaded cells,$(PYTHON) scripts/check_unloaded_cells.py --def $(FINAL_DEF) \
	  --used $(FAULTS)/spares_used.tsv,unlisted) && grep -q "^1 spare cells drive a load and are not in the used list" $(FAULTS)/unlisted.log)
	$(if $(CHECK_SPARES_USED),$(call expect_miss,spare cells,$(PYTHON) scripts/check_spares.py --def $(FINAL_DEF) \
	  --used $(FAULTS)/spares_used.tsv,spares_unlisted) && grep -q "^MISS .* not tied as planned" $(FAULTS)/spares_unlisted.log)
	$(KLAYOUT_PYTHON) tests/cases/topmetal2_close_line.py $(FINAL_GDS) $(FAULTS)/topmetal2.gds
	$(call expect_miss,TopMetal2 spacing,$(KLAYOUT_PYTHON) scripts/check_topmetal2.py --gds $(FAULTS)/topmetal2.gds,topmetal2)
	awk -f tests/cases/vcd_never_armed.awk $(LAYOUT_CHECKS)/workload.vcd > $(FAULTS)/workload.vcd
	$(call expect_miss,load power,$(PYTHON) $(BAD_POWER),power)
	$(call expect_miss,load power,$(PYTHON) $(BAD_WINDOW),window)
	awk -f tests/cases/power_reset_unnamed.awk $(FINAL_DEF) > $(FAULTS)/reset_unnamed.def
	$(call expect_miss,load power,$(PYTHON) $(BAD_RESET),reset) && \
	  grep -q "^workload: activity FAIL: .* reach logic" $(FAULTS)/reset.log
	$(call expect_miss,clock slew,MODE=func CORNER=slow SDC=tests/cases/clock_slew_tight.sdc \
	  SPEF=$(SIGNOFF_RC)/bsm_slow.spef $(CLOCK_SLEW),clock_slew)
	awk -f tests/cases/spare_flop_used.awk $(FINAL_DEF) > $(FAULTS)/spare_flop_used.def
	$(call expect_miss,chain balance,$(PYTHON) scripts/check_chain_balance.py --chains $(CHAIN_DESCRIPTION) --def $(FAULTS)/spare_flop_used.def $(USED_SPARES),spare_flop)
	awk -f tests/cases/spares_away_from_tracker.awk $(FINAL_DEF) > $(FAULTS)/spares_away.def
	$(call expect_miss,spare cells,$(PYTHON) scripts/check_spares.py --def $(FAULTS)/spares_away.def,spares_away) && \
	  grep -q "^MISS .* no spare group within" $(FAULTS)/spares_away.log
	awk -f tests/cases/spares_group_short.awk $(FINAL_DEF) > $(FAULTS)/spares_short.def
	$(call expect_miss,spare cells,$(PYTHON) scripts/check_spares.py --def $(FAULTS)/spares_short.def,spares_short) && \
	  grep -q "^MISS .* differ from the base and dense groups" $(FAULTS)/spares_short.log
	awk -f tests/cases/spares_without_flops.awk $(FINAL_DEF) > $(FAULTS)/spares_without_flops.def
	$(call expect_miss,spare reach,$(PYTHON) scripts/spare_reach.py --def $(FAULTS)/spares_without_flops.def \
	  --eco-2-1 runs/eco_spares_used.tsv,spare_reach)
	awk -f tests/cases/spef_cut_resistor.awk $(FINAL_SPEF) > $(FAULTS)/cut.spef
	$(call expect_miss,spef connectivity,$(PYTHON) scripts/check_spef_connectivity.py $(FAULTS)/cut.spef,spef)
