# DESIGN
export DESIGN_NAME = bsm
export DESIGN_NICKNAME = bsm
export PLATFORM = ihp-sg13g2

BSM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export BSM_FLOW = $(BSM_ROOT)/flow
export FIT_LANES ?= 2
export NUM_CORES ?= 8

export SYNTH_NETLIST ?= $(BSM_ROOT)/build/synth/L$(FIT_LANES)/bsm.v
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE ?= $(BSM_ROOT)/constraints/bsm_flow.sdc
export CORNERS = slow fast

# MACROS
BSM_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BSM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(BSM_MACROS),$(BSM_SRAM)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(BSM_MACROS),$(BSM_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(BSM_MACROS),$(BSM_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(BSM_MACROS),$(BSM_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(BSM_MACROS),$(BSM_SRAM)/gds/$(macro).gds)

# FLOORPLAN
# The outline, macros, pins and grid come from the hooks below; the utilization is that of the
# scan-inserted cells and the macros over the core.
export BSM_UTILIZATION = 66
export BSM_DIE_MARGIN = 10
export BSM_MACRO_HALO = 40
export PRE_FLOORPLAN_TCL = $(BSM_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BSM_FLOW)/scan.tcl
export POST_MACRO_PLACE_TCL = $(BSM_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BSM_FLOW)/macros.tcl
# The hook places and fixes every macro. The macro placer's own halo options would replace the
# hook's halos, so it runs without them and finds nothing to place.
export RTLMP_ARGS = -keep_halos
export PDN_TCL = $(BSM_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BSM_FLOW)/taps.tcl
export MAKE_TRACKS = $(BSM_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(BSM_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1

# SCAN
# Cells that stay off the chains: the TAP controller and its instruction register.
export BSM_UNSCANNED ?= u_tap/state* u_tap/instruction*
export BSM_SCAN_CHAINS = 16
export BSM_SDC_SOURCE = $(SDC_FILE)
export BSM_SYNC_FIRST_STAGE = */meta* */first_stage*

# PLACEMENT
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BSM_FLOW)/scan_chains.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 1
