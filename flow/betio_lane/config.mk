# Lane partition layout settings

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
export COMMON_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = betio_lane
export DESIGN_NICKNAME = betio_lane
export PLATFORM = asap7

# Netlist from synthesis, and the constraints it was built for
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/betio_lane/synth/betio_lane.v
export SDC_FILE = $(PROJECT_DIR)/constraints/betio_lane.sdc
export FLOW_SDC_FILES = $(SDC_FILE)

# Libraries: all three Vts, the slow corner for repair and the fast one for hold
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Outline: 1.5 times taller than wide, 52% of the core once placed, with scan flops, taps and macros
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT = 1.5
export OUTLINE_MARGIN = 1.08
export OUTLINE_PLACE_GROWTH = 0.02
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/outline.tcl

# Pins, scan swap, macros, taps and power grid
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export SCAN_ENABLE_PORT = scan_en
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAP_DISTANCE = 25
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement, then scan stitching and the flow checks
export PLACE_DENSITY = 0.62
export SCAN_CHAIN_COUNT = 4
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_BAND_HEIGHT = 2.16
export SCAN_NOT_LAST = *sync*stage1*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export TIMING_GROUPS = syndrome:u_syndrome.* chien:u_chien.*
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# Clock tree: strong buffers, wires estimated on M5, and timing repaired once the port delays follow the tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/cts_post.tcl

# Repair margins. Setup is repaired to 70 ps, so that the wire-bound syndrome and Chien paths keep the 60 ps
# that the kit update needs at sign-off however placement falls.
export SETUP_SLACK_MARGIN = 70
export HOLD_SLACK_MARGIN = 10
