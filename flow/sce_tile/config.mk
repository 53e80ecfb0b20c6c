export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TILE_FLOW_DIR = $(PROJECT_DIR)/flow/sce_tile

# Design
export PLATFORM = asap7
export DESIGN_NAME = sce_tile
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  sce_tile.v \
  sce_kernel_table.v \
  sce_accumulator_group.v \
  sce_membrane_port.v \
  sce_fire_leak.v \
  sce_clock_gate.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/sce_tile_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Libraries and corners
# RVT comes first, so flops, ties and hold buffers are RVT and the mix starts well above its floor of 30%.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# The stock adder map (FAx1, HAxp5) builds slow ripple adders. We leave it empty so that ABC maps the
# adders for delay at the slow corner.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The SDC sets its period through a variable, which the flow can't parse, so ABC gets it here.
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export OPENROAD_HIERARCHICAL = 0

# Floorplan
# The scan swap runs before the core is sized, so the 58% includes the larger scan flops.
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export IO_CONSTRAINTS = $(TILE_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl

# Clock tree
# LVT buffers keep the tile's insertion delay, and so its share of the 5% derate, small for the top.
# Dummy loads are left out. The builder put 314 inverters on the leaves to even out their loads, and
# without them the tree is 15 ps earlier and needs 130 fewer hold buffers, at the same skew.
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/clock_wires.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_repair.tcl
export TILE_SDC = $(PROJECT_DIR)/constraints/sce_tile_flow.sdc

# Repair
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so we keep 10 ps here.
export HOLD_SLACK_MARGIN = 10

# Leakage recovery
# The routed tile goes through it just before the final report, so 6_final, its GDS and the timing
# views all carry the swapped cells. The margin (ps, at SS) keeps 10 of the 15.5 ps that the routed
# tile had, for the few ps by which flat timing at the top can read worse.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/leakage_recovery.tcl
export LEAKAGE_SETUP_MARGIN = 10
export LEAKAGE_BATCH_SIZE = 400
