export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(PROJECT_DIR)/flow/sce_top
export TILE_VIEWS ?= $(PROJECT_DIR)/build/views

# Design
export PLATFORM = asap7
export DESIGN_NAME = sce_top
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  sce_top.v \
  sce_reset_sync.v \
  sce_receiver.v \
  sce_spike_buffer.v \
  sce_gather.v \
  sce_sequencer.v \
  sce_broadcast.v \
  sce_encoder.v \
  sce_output_list.v \
  sce_sram_256x64.v \
  sce_sram_256x256.v \
  sce_clock_gate.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/sce_top_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
# sce_tile comes in as a hardened block from its own views, so slang blackboxes it by its Liberty.
export MEMBRANE_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export TILE_LEF = $(TILE_VIEWS)/sce_tile.lef
export ADDITIONAL_LEFS = $(MEMBRANE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LEF)
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/sce_tile_ss.lib
export TILE_GDS ?= $(PROJECT_DIR)/build/sce_tile/results/asap7/sce_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# Libraries and corners
# RVT first, as in the tile, so flops, ties and hold buffers start at RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/sce_tile_ss.lib
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/sce_tile_ff.lib

# Synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943
# Cells keep their unit's name, which the floorplan uses to tell the output list macros from
# the spike buffer's.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export OPENROAD_HIERARCHICAL = 0

# Floorplan
# outline.tcl sizes the L from the tile and membrane macro views and sets DIE_AREA and CORE_AREA.
export TOP_CHANNEL_WIDTH = 12
export TOP_MACRO_GAP = 2.7
export TOP_CORE_MARGIN_ROWS = 4
export TOP_OUTPUT_LIST_PATTERN = *u_output_list*
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Scan
# The 64 tile chains are joined in pairs on the first 32 ports, and the top's own flops fill the
# last TOP_OWN_CHAINS. TOP_TILE_CHAIN_LENGTH is the tile's longest chain, for the floorplan check.
export TOP_OWN_CHAINS = 4
export TOP_TILE_CHAIN_LENGTH = 1085
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export PRE_PDN_TCL = $(TOP_FLOW_DIR)/scan_tiles.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The tiles block M1 to M6 and leave the top only M7 above them, so the placer's congestion
# estimate sees half the die overflowed by nets that the router takes along the channels. In
# routability mode it inflated the top's 4,400 um2 of cells elevenfold and spread them over
# every row, so we place for timing and wire length alone.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl

# Clock tree
# LVT buffers as in the tile. The tree is built for the top's own registers. Each tile then gets
# a branch that reaches it its insertion delay (from the slow view) ahead of the registers' mean,
# each membrane macro one TOP_MEMBRANE_CLOCK_LEAD ahead of its tile's registers, and each list macro
# one TOP_SRAM_CLOCK_LEAD ahead of the top's.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_prep.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -dont_use_dummy_load
export TOP_SRAM_CLOCK_LEAD = 60
export TOP_MEMBRANE_CLOCK_LEAD = 100
# The tree aims the membrane macros 30 ps earlier, because global route reads some of their branches
# up to 42 ps later than the tree's estimate and can only pad the early ones.
export TOP_MEMBRANE_TREE_CLOCK_LEAD = 130
# The tile's mem_ port budgets (constraints/sce_tile_common.sdc) hold for a lead of 60 to 140 ps at
# SS. Global route's branch balance pads a branch that is early by more than TOP_GATE_TOLERANCE and
# stops the run if a membrane macro's lead then lies outside this spread.
export TOP_MEMBRANE_CLOCK_SPREAD = 40
export TOP_CLOCK_BRANCH_PS_PER_UM = 0.35
export TOP_CLOCK_BRANCH_MAX_WIRE = 150
export TOP_CLOCK_TAP_STUBS = 3
export TOP_CLOCK_BRANCH_EARLY = 40
export TOP_REGISTER_TREE_DELAY = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export TOP_SDC = $(PROJECT_DIR)/constraints/sce_top_flow.sdc
export TOP_TILE_SS_LIB = $(TILE_VIEWS)/sce_tile_ss.lib
export TOP_TREE_SLEW_MARGIN = 20
# Clock gates whose registers lead the ungated registers by more than TOP_GATE_TOLERANCE (ps, at
# SS) get tree buffers of about TOP_GATE_PAD_DELAY each in front of them, after the tree and again
# on global-route parasitics (clock_gates.tcl).
export TOP_GATE_TOLERANCE = 10
export TOP_GATE_PAD_DELAY = 16
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 5

# Global route
# Repair is left out here and done on the routed database's extracted parasitics (make top-eco).
# Incremental repair_design after global route took over 40 minutes on the top for a change of
# well under 1% of its nets, hold repair on global-route parasitics mended about one endpoint in
# 8 s, and global route read the top 80 ps slower than the routed top.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_balance.tcl

# Clock loads over this slew at SS (ps) are split off after the tree
export TOP_CLOCK_PIN_SLEW = 70

# Timing ECO on the routed database (make top-eco)
# Margins (ps) over the repaired slack, for the rerouted nets; the first ECO ended at -1.3 ps setup
# and +5.0 ps hold by its own estimate, and a full reroute has moved slack by up to 7 ps elsewhere.
export TOP_ECO_SETUP_MARGIN = 10
export TOP_ECO_HOLD_MARGIN = 5
# Clock sinks over TOP_ECO_CLOCK_FAR um from their leaf buffer move to a leaf of the same root within
# TOP_ECO_CLOCK_NEAR um (clock_leaves.tcl).
export TOP_ECO_CLOCK_FAR = 40
export TOP_ECO_CLOCK_NEAR = 20
# Port register clocks (port_clock.tcl). Each branch names a group by its registers, how its chain
# feeds them (head: their common tree buffer; leaves: new buffers beside their leaf buffers), the goal
# for their mean clock arrival at SS and at FF in ps from the register mean, and for head the most
# registers below the common buffer as a multiple of the group, for leaves the most leaves a new
# buffer drives. The stream input registers go a little late at SS for setup and early at FF for
# hold; the output list takes m_axis_tready, whose paths need the same, and drives the output stream
# at the south edge.
export TOP_ECO_PORT_BRANCHES = \
	receiver head {u_receiver/head_beat* u_receiver/spare_beat* u_receiver/s_axis_tready*} 15 -5 8 \
	output leaves {u_output_list/m_axis_*} 10 -15 8
export TOP_ECO_PORT_HOP = 40
# Port registers clocked from the leaf within 60 um whose arrival lies nearest the goal (register,
# goal at SS and FF in ps from the register mean). The error and overflow flags sat about 100 ps
# early at SS with 53 ps of setup margin on their output paths, so they stay early there; the strobe
# sat 62 ps late at FF (run sce_top_route_5).
export TOP_ECO_PORT_RECLOCK = u_sequencer/step_error* -30 0 u_sequencer/step_overflow* -30 0 \
	u_sequencer/strobe* 15 -5
# Output ports whose driver stands over TOP_ECO_REPEAT_UM um from the pin get repeaters
export TOP_ECO_REPEAT_OUTPUTS = scan_out*
export TOP_ECO_REPEATER = BUFx6f_ASAP7_75t_R
export TOP_ECO_REPEAT_UM = 80
# Input ports whose paths lose the flow's hold buffers before hold repair
export TOP_ECO_PORT_INPUTS = s_axis_* m_axis_tready step_start
# Every signal net is routed again from its guide (see eco.tcl)
export TOP_ECO_FULL_ROUTE = 1

# Final report
# The hook keeps the L's obstructions and then runs the leakage recovery of the tile, whose margin
# (ps, at SS) leaves room for the few ps by which the views and flat timing may differ.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
export LEAKAGE_SETUP_MARGIN = 10
export LEAKAGE_BATCH_SIZE = 400
