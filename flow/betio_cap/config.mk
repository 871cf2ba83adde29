# Capture tile top layout settings

export TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export COMMON_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = betio_cap
export DESIGN_NICKNAME = betio_cap
export PLATFORM = asap7

# Netlist from synthesis, with the lanes as black boxes, and the constraints it was built for
TOP_NETLIST_FILE ?= $(PROJECT_DIR)/build/flow/betio_cap/synth/betio_cap.v
export SYNTH_NETLIST_FILES = $(TOP_NETLIST_FILE)
TOP_SDC_FILE ?= $(PROJECT_DIR)/constraints/betio_cap.sdc
export SDC_FILE = $(TOP_SDC_FILE)

# The flow's own additions to the constraints, read after them from the floorplan on
export FLOW_SDC_FILES = $(SDC_FILE) $(PROJECT_DIR)/constraints/betio_cap_flow.sdc

# Libraries: all three Vts, the slow corner for repair and the fast one for hold. The lane partition comes as
# its abstract and its timing views, one for each corner.
LANE_VIEWS ?= $(PROJECT_DIR)/build/flow/betio_lane/views
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LANE_VIEWS)/betio_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/betio_lane_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/betio_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/betio_lane_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# Outline: twice as wide as tall, as tall as the strip of top rows along the south edge, the lanes, the band
# of top rows that carries the lanes' traffic, and the tracker macros
export TOP_SOUTH_STRIP = 4.32
export TOP_BAND_WIRES = 336
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl

# Pins, scan swap with a check of the lane views, macros, taps and power grid
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export SCAN_ENABLE_PORT = scan_en
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
# Placement regions of the units (macros.tcl): the merge in the east column over a foot left to the output queue
# and the port buffers, and the corner column east of the last lane, whose keep-out reaches into the band and
# whose foot holds the time bus's first registers 20 um under the band. The 100 um wire from their pins gives
# the port's hold budget the delay that two to four buffers a bit gave it.
export TOP_OUTPUT_HEIGHT = 32
export TOP_CORNER_WIDTH = 8.64
export TOP_CORNER_BAND_DEPTH = 4.32
export TOP_TIME_REGISTERS_HEIGHT = 10.8
export TOP_TIME_REGISTERS_DEPTH = 21.6
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAP_DISTANCE = 25
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement, then scan stitching and the flow checks. The top's own cells fill only a small share of the rows
# that the macros leave, so the density is the local one that each unit is packed to.
export PLACE_DENSITY = 0.55
export SCAN_CHAIN_COUNT = 4
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_BAND_HEIGHT = 2.16
export SCAN_NOT_LAST = *sync*stage1*
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
# The compare's two ends: the registered hit vector and the four registered words
export TIMING_GROUPS = compare:u_tracker.g_way*.u_bank.hit* compare_words:u_tracker.g_way*.u_bank.entry*
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_place.tcl

# Clock tree: strong buffers, wires estimated on M5, the tracker macros balanced with the registers, the lanes'
# clock pins early by their insertion delay, the register clock's root delayed to the core clock's latency in
# steps of about one buffer, and timing repaired once the port delays follow the tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export CLOCK_ALIGN_STEP = 12

# Global routing: layer reserves by what each layer carries at the top, and timing repair without the routing
# step's own design repair
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_post.tcl

# Hold repair on the extracted routed layout, for the ends that global-route estimates left under the
# margin. The margin covers the 2 to 3 ps by which sign-off's extraction has read hold worse than the flow's.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_post.tcl
export ROUTED_HOLD_MARGIN = 6
export ROUTED_HOLD_SETUP_RESERVE = 60

# Finishing: the lanes' routed GDS is merged into the top's, and the memories' views have none
LANE_GDS ?= $(PROJECT_DIR)/build/flow/betio_lane/results/asap7/betio_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Repair margins. A hold margin would pad about 1,600 scan links between neighbouring flops, whose slack lies
# evenly between 0 and 10 ps after the tree, and even a margin of 0 lets hold repair keep padding ends that
# already meet (1,700 buffers after the last miss was mended, at global route). A margin just under zero mends
# the misses alone; hold is checked again on the routed and extracted layout.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = -1
