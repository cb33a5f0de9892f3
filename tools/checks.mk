# NETLIST SIMULATION CHECKS
# Included by the top Makefile after tools.mk, whose stage stamps and hand-off names these use.
# Each check runs tests/netlist/run.sh on the routed netlist and its chain description, and each
# -fault target passes only when its check fails on a copy with a known fault.

SIM_THREADS ?= 4
SIM_SECONDS ?= 300
CHAIN_DESCRIPTION = $(HANDOFF)/bsm_scan_chains.txt
NETLIST_CHECK = NETLIST=$(FLOW_RESULTS)/5_route.v CHAINS=$(CHAIN_DESCRIPTION) FIT_LANES=$(FIT_LANES) \
  SIMCHECKS_BUILD=$(BUILD)/simchecks SIM_THREADS=$(SIM_THREADS) SIM_SECONDS=$(SIM_SECONDS) \
  bash tests/netlist/run.sh

.PHONY: scan-sim reset-sim bist-sim scan-sim-fault reset-sim-fault bist-sim-fault netlist-checks

$(CHAIN_DESCRIPTION): $(STAMPS)/route-$(ROUTE_HASH)
	$(MAKE) --no-print-directory chains

scan-sim reset-sim bist-sim: %-sim: $(STAMPS)/route-$(ROUTE_HASH) $(CHAIN_DESCRIPTION)
	$(NETLIST_CHECK) $*

scan-sim-fault reset-sim-fault: %-sim-fault: $(STAMPS)/route-$(ROUTE_HASH) $(CHAIN_DESCRIPTION)
	$(NETLIST_CHECK) $* fault

bist-sim-fault: $(STAMPS)/route-$(ROUTE_HASH) $(CHAIN_DESCRIPTION)
	$(NETLIST_CHECK) bist fault
	$(NETLIST_CHECK) bist stuck

# All of them, each run even when one before it failed.
netlist-checks: $(STAMPS)/route-$(ROUTE_HASH) $(CHAIN_DESCRIPTION)
	status=0; \
	for run in scan reset bist "scan fault" "reset fault" "bist fault" "bist stuck"; do \
	  $(NETLIST_CHECK) $$run || status=1; \
	done; \
	exit $$status
