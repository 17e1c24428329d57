# Kinglet-CAL top level

export DESIGN_NAME = kinglet_cal
export DESIGN_NICKNAME = kinglet_cal
export PLATFORM = ihp-sg13g2

export TOP_FLOW = flow/top

# Lane abstract and timing views
LANE_VIEWS ?= build/kcal_lane/views
export LANE_LEF = $(LANE_VIEWS)/kcal_lane.lef
LANE_SLOW_LIB = $(LANE_VIEWS)/kcal_lane_slow.lib
LANE_FAST_LIB = $(LANE_VIEWS)/kcal_lane_fast.lib
LANE_TYP_LIB = $(LANE_VIEWS)/kcal_lane_typ.lib
export LANE_CLOCK_FILE = $(LANE_VIEWS)/kcal_lane_slow_clock.txt

# Sources and constraints
TOP_RTL = rtl/kcal_pkg.sv rtl/kinglet_cal.sv $(sort $(wildcard rtl/kcal_top_*.sv)) \
  rtl/kcal_clock_gate.sv rtl/kcal_sync.sv rtl/kcal_reset_sync.sv
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = constraints/kinglet_cal_flow.sdc
export TOP_SDC = $(SDC_FILE)

# Lane layout, from the lane's timing ECO
LANE_GDS ?= build/kcal_lane/results/ihp-sg13g2/kcal_lane/eco/6_final.gds

# Lanes at every corner
export ADDITIONAL_GDS = $(LANE_GDS)
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_SLOW_LIBS = $(LANE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(LANE_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(LANE_TYP_LIB)
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB)
export CORNERS = slow fast

# Synthesis at the slow corner. The lanes come in as black boxes from their
# Liberty, not from their RTL. The area script maps faster logic on this kit
# than the speed script, and its buffers are removed at the floorplan.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export REMOVE_ABC_BUFFERS = 1

# Outline: two lane rows around the spine, a channel between the west and
# east lane of each row, and edge margins for the supply ring. Margins and
# channel sit on the 0.48 um site grid and the north and south margin on the
# 3.78 um row grid, so the lanes' own tracks line up with the top's. The spine
# is at least TOP_SPINE_MIN and makes the core a whole number of rows. At
# 132.3 um the routed top sent hundreds of spine nets around the lane rows
# through the margins, with slews up to 10 ns, so the spine is 170.1 um. The
# west and east margins are twice as wide as the others because the ring's
# TopMetal1 sides there carry the lanes' current down from the taps.
export TOP_MARGIN = 60.48
export TOP_MARGIN_X ?= 120.48
export TOP_CHANNEL = 39.84
TOP_SPINE_MIN ?= 170.0
LANE_SIZE := $(shell awk '/^ *SIZE / {print $$2, $$4; exit}' $(LANE_LEF))
export TOP_SPINE := $(shell echo $(LANE_SIZE) | \
  awk '{rows = int((2 * $$2 + $(TOP_SPINE_MIN)) / 3.78 + 0.999); printf "%.2f", rows * 3.78 - 2 * $$2}')
DIE_WIDTH := $(shell echo $(LANE_SIZE) | awk '{printf "%.2f", 2 * $(TOP_MARGIN_X) + 2 * $$1 + $(TOP_CHANNEL)}')
DIE_HEIGHT := $(shell echo $(LANE_SIZE) | awk '{printf "%.2f", 2 * $(TOP_MARGIN) + 2 * $$2 + $(TOP_SPINE)}')
export DIE_AREA := 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA := $(TOP_MARGIN_X) $(TOP_MARGIN) \
  $(shell awk 'BEGIN {printf "%.2f %.2f", $(DIE_WIDTH) - $(TOP_MARGIN_X), $(DIE_HEIGHT) - $(TOP_MARGIN)}')

# Floorplan
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/lanes.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/passthrough.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_post.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place_post.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Clock tree. The tree builder takes each lane's clock pin with its insertion
# delay from the lane Liberty (min and max clock tree path), so the lanes'
# registers line up with the top's. Repair runs after the constraints are
# read again on the built tree.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl

# Routing: signals on Metal2 to TopMetal1, TopMetal2 for power only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl

# Repair after global routing is left to the ECO on the routed top: the
# incremental global route after repair_design stopped with GRT-0183 (heap
# underflow in the 3D maze router) on this design.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/supplies.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/supplies.tcl

# Fill with plain fill cells: decap cells break M1.b beside routed wires
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export POST_FILLCELL_TCL = $(TOP_FLOW)/fill_post.tcl

# Reports
export SKIP_REPORT_METRICS = 1
