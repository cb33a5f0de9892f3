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
# The outline is frozen with the RTL. The die and core were derived once from 66% utilization of the
# scan-inserted cells and the macros (plan, RTL freeze), and the hooks below place the macros, pins
# and grid inside them.
export DIE_AREA = 0 0 2574.00 1930.50
export CORE_AREA = 10.08 11.34 2563.68 1920.24
export BSM_UTILIZATION = 66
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
export LAYER_PARASITICS_FILE = $(BSM_FLOW)/parasitics.tcl
export REMOVE_ABC_BUFFERS = 1

# SCAN
# Flops of the TAP unit that its reset port clears asynchronously, and the scan-exit hold's test_mode
# synchroniser, stay off the chains (flow/unscanned.tcl).
export BSM_UNSCANNED_UNIT = u_tap
export BSM_UNSCANNED_RESET = trst_n
export BSM_UNSCANNED_SYNC = u_scan_exit/u_test_sync/*
export BSM_SCAN_CHAINS = 16
export BSM_SDC_SOURCE = $(SDC_FILE)
export BSM_SYNC_FIRST_STAGE = */meta* */first_stage*

# PLACEMENT
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare groups for metal-only changes, on a grid whose pitch keeps every free site within 100 um of
# a group, and at half that pitch over the tracker and the packet unit (flow/spares.tcl). Each is
# named spare_<x>_<y>_<cell>_<n> after its group's point in um.
export PRE_DETAIL_PLACE_TCL = $(BSM_FLOW)/spares.tcl
export BSM_SPARE_PITCH = 140
export BSM_SPARE_DENSE_PITCH = 70

# CLOCK TREE
# Leaves drive 8 sinks at most, the kit's fanout limit. The tree builder spends skew on timing
# unless a limit bounds it, and CTS_ARGS replaces the cluster settings, so they are repeated there.
# The clk tree is built in the hook (flow/clock_top.tcl): its top runs on the layers below at double
# width, and the builder works only below its taps. The stage's own call then builds the tck tree.
# Buffers alone: with inverters the builder put an inverter pair below each clock gate copy.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export BSM_CLOCK_SKEW = 0.15
export BSM_CLOCK_TOP_LAYERS = Metal4-Metal5
# The top is an H-tree of two levels, so it has four by four taps. Clock gates are copied into each
# of these regions that holds at least a leaf of their registers (flow/cts_split.tcl).
export BSM_CLOCK_REGIONS = 4
# Below the taps the builder sized 3,300 of its buffers as buf_16, whatever its list of cells or its
# slew aim, which put the workload at 111 mW and the cell area 0.09 mm2 over release 1.2's. It may
# use buf_2 and buf_4 only, as it mostly did in release 1.2; the top keeps its own buf_16.
export BSM_CLOCK_DONT_USE = sg13g2_buf_8 sg13g2_buf_16
# With those cells the builder aims at 0.2 ns of slew at the slow corner. Aiming at 0.5 ns it left 56
# register clock pins over sign-off's 150 ps at the typical corner, and buf_8 allowed left 159.
export BSM_CLOCK_BUILDER_SLEW = 0.2
# The clock wire rule: the longest wire in um that each driver takes within 0.22 ns of slew at the
# slow corner on the filled layout (flow/clock_rule.tcl; plan, Release 3.0, Clock slew).
export BSM_CLOCK_WIRE_LIMITS = sg13g2_buf_1 100 sg13g2_buf_2 400 sg13g2_buf_4 800 sg13g2_buf_8 1400 \
  sg13g2_buf_16 1900 sg13g2_slgcp_1 150
export CTS_ARGS = -clk_nets tck -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -max_skew $(BSM_CLOCK_SKEW) -no_inverters

# The macros are clocked ahead of the flops that drive them, which covers most of their hold time
# on address and data and shortens their read paths (flow/cts_split.tcl, flow/cts.tcl).
export BSM_MACRO_CLOCK_NET = clk_macro
export BSM_MACRO_CLOCK_ADVANCE = 0.8
export PRE_CTS_TCL = $(BSM_FLOW)/cts_split.tcl
export POST_CTS_TCL = $(BSM_FLOW)/cts.tcl

# Timing is repaired in the hook, once the constraints are read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# Buffer removal would also take away port buffers, which every signal port must keep.
export SKIP_BUFFER_REMOVAL = 1
export HOLD_SLACK_MARGIN = 0.15
# Setup is repaired to 0.9 ns for the 0.5 ns that the release keeps at the slow corner. The flow's
# estimates read paths of long data wires up to 0.3 ns better than sign-off's extraction at its slow RC
# corner, and at 0.6 ns the spot-dose add of release 3.1 came out at +0.21 ns after routing.
export SETUP_SLACK_MARGIN = 0.9

# Repair aims 20% inside the capacitance limits. The first whole sign-off found a buffer 1% over its
# 300 fF after extraction, and the first gated layout an inverter 2.5% over with 10%.
export CAP_MARGIN = 20

# ROUTING
# Signal wires run on Metal2 to Metal5 above the cells' Metal1 pins, and TopMetal1 and TopMetal2
# carry the grid alone. Global routing runs without -allow_congestion, so it stops the flow where
# an edge is short of real tracks. Antennas are repaired after global and after detailed routing.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Chain stitching leaves the buffers that repair put on the flops' placeholder scan inputs with no
# load. Cells whose outputs load nothing are removed after the last repair of global routing.
export PRE_DETAIL_ROUTE_TCL = $(BSM_FLOW)/unloaded.tcl
# The clock wire rule runs again on the globally routed nets (flow/global_route_post.tcl).
export POST_GLOBAL_ROUTE_TCL = $(BSM_FLOW)/global_route_post.tcl

# CLOCK BALANCE
# A stage on the routed database brings every clk register into a window of 0.12 ns below the aim,
# with delay cells ahead of early subtrees, larger buffers above late ones and the tree step's own
# delay cells taken out where they made a root late; a change whose paths fall under the margins is
# taken back (flow/clock_balance.tcl; plan, Release 3.0, Skew and insertion). The cells' steps are
# their measured delays at the slow corner in ns. The guard reads both corners in one session on the
# flow's extraction, which read setup up to 0.32 ns and hold up to 0.03 ns better than sign-off on
# paths of long data wires. A guard margin of 0.1 ns for hold left registers early and the skew at
# 0.258 ns, so the guard keeps 0.05 ns for hold and 0.75 ns for setup. At the end of the stage the
# data paths are repaired in sign-off's view (OpenROAD's extraction at the kit's RC corners), setup to
# 0.55 ns by sizing and then hold to 0.06 ns, for the 0.5 and 0.05 ns of the targets. Between the
# rounds and those repairs, the driver of each clock pin over 0.285 ns at the slow corner in that view
# moves to the middle of its loads along the side where it stands, and the rounds run again: 0.015 ns
# under the constraints' clock-path limit of 0.3 ns, which the flow's own extraction reads lighter, and
# above the 0.282 ns of the designed top's port net, which stays as built.
export BSM_CLOCK_BALANCE_WINDOW = 0.12
export BSM_CLOCK_BALANCE_LATEST = 1.84
export BSM_CLOCK_BALANCE_ROUNDS = 6
export BSM_CLOCK_BALANCE_CELLS = sg13g2_buf_1 0.13 sg13g2_buf_4 0.16 sg13g2_dlygate4sd1_1 0.25 \
  sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd3_1 0.62
export BSM_CLOCK_BALANCE_HOLD_MARGIN = 0.05
export BSM_CLOCK_BALANCE_SETUP_MARGIN = 0.75
export BSM_CLOCK_BALANCE_SETUP_REPAIR = 0.55
export BSM_CLOCK_BALANCE_HOLD_REPAIR = 0.06
export BSM_CLOCK_BALANCE_SLEW = 0.285

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 1
