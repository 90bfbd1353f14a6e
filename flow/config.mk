export DESIGN_NAME = tsu
export DESIGN_NICKNAME = tsu
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/cells.mk
# the configuration's build folder, which the Makefile exports
TSU_BUILD ?= $(PROJECT_DIR)/build

# synthesis
export SYNTH_NETLIST_FILES = $(TSU_BUILD)/synth/tsu.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tsu_func.sdc
# the flow unsets SDC_FILE after synthesis, and the hooks read the constraints again
export TSU_SDC_FILE = $(SDC_FILE)

# libraries: LVT first, so taps, ties and fill are LVT
export ASAP7_USE_VT = LVT RVT SLVT
MEMORIES = fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the timer keeps one library of a name, so the fast corner reads renamed copies of the memories' views,
# made by the Makefile; with the same names it had no memory timing and repaired no hold into them
MACRO_LIB_DIR = $(TSU_BUILD)/libs
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach memory,$(MEMORIES),$(MACRO_LIB_DIR)/$(memory)_fast.lib)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layers.tcl
export GDS_ALLOW_EMPTY = fake.*

# DONT_USE_CELLS goes on make's command line, because the platform overwrites it here

# floorplan
include $(FLOW_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/io_pins.tcl
export PIN_LAYER = M5
export SOUTH_PIN_PITCH_UM = 0.6
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
# scan_en and test_mode stay whole through global placement and get their trees from design repair
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/pre_place.tcl
# chains stitched by location once the cells have a place
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = $(RESULTS_DIR)/3_scan_chains.txt

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_HALO_UM = 2.0
# the derivative's memories stand in rows where the first row of cells past a memory's end had no strap
# (run P21); the block keeps its grid
export MEMORY_GRID_END_HALO_UM = $(if $(filter tsu_b,$(TSU_CONFIG)),1.0,$(MACRO_HALO_UM))
export MACRO_PLACE_HALO = $(MACRO_HALO_UM) $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_X = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO_UM)
export FIFO_CHANNEL_UM = 20.0
export BANK_CHANNEL_UM = 30.0
export STORE_CHANNEL_UM = 16.0
export STORE_LIFT_UM = 18.0
export COPY_CHANNEL_UM = 16.0

# power grid
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# placement, with setup repair after detailed placement
export PLACE_DENSITY = 0.68
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/control_trees.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_place.tcl
export MAX_ROUTING_LAYER = M7

# clock tree and repair: the SLVT buffer family, with up to 64 sinks a leaf, and the skew target of the
# specification (30 ps) as the tree builder's limit, which otherwise allows a tenth of the period (68 ps) and
# spends it on timing: run P15 came out at 30.3 ps after the tree and 33.8 ps routed
export CTS_BUF_LIST = $(foreach size,24 16f 12f 10 8 6f 4f 3 2,BUFx$(size)_ASAP7_75t_SL)
export CTS_CLUSTER_SIZE = 64
export CTS_ARGS = -repair_clock_nets -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -buf_list {$(CTS_BUF_LIST)} -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export CTS_SKEW_TARGET_PS = 27
# repairs keep slack, slew and load in hand for the routed wires: in run P12 setup came out 1.2 ps short of
# the estimates, in run P13 sign-off read 2.8 ps of hold missing where the estimate kept 10 ps, and the scan
# enable's buffer tree reached 0.372 ns of slew against 0.32.
# The derivative's hold repair before routing brings the ends that miss the eco stage's 10 ps up to it and
# pads none that meet it (HOLD_REPAIR_MISSED_ONLY): at 20 ps, with padding, the post-tree and global-route
# repairs added 17,898 cells (layout P22), most to scan and register inputs whose hold without them was 4 to
# 20 ps by the placement estimate; that estimate and the extraction differ by +0.2 ps at the median and
# -6.3 ps at the 1% tail, which the eco stage repairs on extracted wires (run P23). The 10 ps keep the 6 ps
# inside the block that the chip's flat timing may take (4 to 6 ps, signoff help closing), with 4 ps for
# the sign-off's own reading, which put a memory data pin 1.2 ps below the eco stage's in run S12
export HOLD_SLACK_MARGIN = $(if $(filter tsu_b,$(TSU_CONFIG)),10,20)
export HOLD_REPAIR_MISSED_ONLY = $(if $(filter tsu_b,$(TSU_CONFIG)),1,0)
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# runs
export NUM_CORES = 8
export OR_SEED = 1
