# NETLIST SIMULATION CHECKS
# Included by the top Makefile after tools.mk, whose stage stamps and hand-off names these use.
# Each check runs tests/netlist/run.sh with the netlist benches of the release under check on the
# routed netlist and its chain description, and each
# -fault target passes only when its check fails on a copy with a known fault.

SIM_THREADS ?= 4
SIM_SECONDS ?= 300
CHAIN_DESCRIPTION = $(HANDOFF)/bsm_scan_chains.txt
NETLIST_CHECK = NETLIST=$(CHECK_RESULTS)/5_route.v CHAINS=$(CHAIN_DESCRIPTION) FIT_LANES=$(FIT_LANES) \
  SIMCHECKS_BUILD=$(BUILD)/simchecks SIM_THREADS=$(SIM_THREADS) SIM_SECONDS=$(SIM_SECONDS) \
  NETLIST_TESTS=$(abspath $(CHECK_SRC)/tests/netlist) bash tests/netlist/run.sh

.PHONY: scan-sim reset-sim bist-sim scan-sim-fault reset-sim-fault bist-sim-fault netlist-checks
.PHONY: pulse-sim pulse-sim-fault

$(CHAIN_DESCRIPTION): $(CHECK_ROUTED)
	$(MAKE) --no-print-directory chains

scan-sim reset-sim bist-sim: %-sim: $(CHECK_ROUTED) $(CHAIN_DESCRIPTION)
	$(NETLIST_CHECK) $*

scan-sim-fault reset-sim-fault: %-sim-fault: $(CHECK_ROUTED) $(CHAIN_DESCRIPTION)
	$(NETLIST_CHECK) $* fault

bist-sim-fault: $(CHECK_ROUTED) $(CHAIN_DESCRIPTION)
	$(NETLIST_CHECK) bist fault
	$(NETLIST_CHECK) bist stuck

# All of them, each run even when one before it failed.
netlist-checks: $(CHECK_ROUTED) $(CHAIN_DESCRIPTION)
	status=0; \
	for run in scan reset bist "scan fault" "reset fault" "bist fault" "bist stuck"; do \
	  $(NETLIST_CHECK) $$run || status=1; \
	done; \
	$(PULSE_CHECK) || status=1; \
	$(PULSE_CHECK) fault || status=1; \
	exit $$status

# SCAN-ENABLE PULSES
# The netlist under check must pass, and a copy of it whose scan enable pins are moved from the
# qualified enable onto the scan_en port must fail. The check makes that copy itself unless a whole
# netlist is given (FAULT_NETLIST), and the folder of the bench can be given (BENCH_DIR).
PULSE_NETLIST ?= $(CHECK_RESULTS)/5_route.v
BENCH_DIR ?= $(CHECK_SRC)/tb
PULSE_CHECK = NETLIST=$(abspath $(PULSE_NETLIST)) BENCH_DIR=$(abspath $(BENCH_DIR)) \
  FIT_LANES=$(FIT_LANES) SIMCHECKS_BUILD=$(BUILD)/simchecks SIM_THREADS=$(SIM_THREADS) SIM_SECONDS=$(SIM_SECONDS) \
  NETLIST_TESTS=$(abspath $(CHECK_SRC)/tests/netlist) bash tests/netlist/run.sh pulse

pulse-sim: $(CHECK_ROUTED)
	$(PULSE_CHECK)

pulse-sim-fault: $(CHECK_ROUTED)
	$(PULSE_CHECK) fault

# EXIT FROM SCAN MODE
# tools/exit_tests.sh runs the ARM against test mode and BIST starts in the load's last cycles on
# the RTL (arm-entry-sim), and the exit from SCAN_MODE on the final layout's netlist with its
# slow-corner SDF, after a random fill of the chains (exit-sdf-sim) and with the fall of test_mode
# at 40 phases of one clk period (exit-phase-sim). Each -fault target passes only when its check
# fails on its planted fault. The two netlist checks share the SDF under the build folder.
EXIT_PHASES ?= 40
EXIT_CHECK = DATABASE=$(abspath $(CHECK_RESULTS)/6_final.odb) CHAINS=$(abspath $(CHAIN_DESCRIPTION)) \
  EXIT_SOURCE=$(abspath $(CHECK_SRC)) EXIT_BUILD=$(abspath $(BUILD)/exit_tests) EXIT_PHASES=$(EXIT_PHASES) \
  LAYOUT_TOOL=$(LAYOUT_TOOL) SIM_THREADS=$(SIM_THREADS) SIM_SECONDS=$(SIM_SECONDS) bash tools/exit_tests.sh

.PHONY: arm-entry-sim arm-entry-sim-fault exit-sdf-sim exit-sdf-sim-fault exit-phase-sim exit-phase-sim-fault
.PHONY: exit-checks

arm-entry-sim: $(CHECK_SOURCES)
	$(EXIT_CHECK) arm-entry

arm-entry-sim-fault: $(CHECK_SOURCES)
	$(EXIT_CHECK) arm-entry fault

exit-sdf-sim exit-phase-sim: %-sim: $(CHECK_FINAL) $(CHAIN_DESCRIPTION)
	$(EXIT_CHECK) $*

exit-sdf-sim-fault exit-phase-sim-fault: %-sim-fault: $(CHECK_FINAL) $(CHAIN_DESCRIPTION)
	$(EXIT_CHECK) $* fault

# All six, each run even when one before it failed.
exit-checks: $(CHECK_SOURCES) $(CHECK_FINAL) $(CHAIN_DESCRIPTION)
	status=0; \
	for run in arm-entry "arm-entry fault" exit-sdf "exit-sdf fault" exit-phase "exit-phase fault"; do \
	  $(EXIT_CHECK) $$run || status=1; \
	done; \
	exit $$status
