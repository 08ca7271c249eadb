export DESIGN_NAME = abe_tile
export DESIGN_NICKNAME = abe_tile
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export VERILOG_FILES = $(ABE_BUILD)/abe_tile/synth/abe_tile.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/abe_tile_func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
# Setup is repaired at the slow corner and hold at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# Placement at 56% lands the routed tile near the specification's 58%, since
# the tree and the hold repair add about two points.
export ABE_TILE_UTILIZATION = 0.56
# The tile's height over its width sets the top's die, which is four tiles
# and three channels wide and half as tall. At 0.43 the die less the tiles
# holds the top's cells and macros near its 52%, and each column is wide
# enough for a memory group and a block macro side by side.
export ABE_TILE_ASPECT = 0.43
# The outline was frozen at RTL freeze, as release 1.0 built it from its
# netlist, and the top's die follows from it. Later netlists keep it.
export ABE_TILE_OUTLINE = 126.144 55.08
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/common/pins.tcl
export IO_PLACER_H = M4
# The pins stay on M5, whose tracks the mirrored tiles of the top keep too.
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/common/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export ABE_SCAN_CHAINS = core_clk {0 18}
export ABE_SCAN_MAX_LENGTH = 400
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/post_global_place.tcl
# Outputs driven by an inverter lose the buffer behind it (record tile-area).
export ABE_TRIM_PORT_BUFFERS = 1
# SPARE CELLS
# Islands of spare cells on a 4 x 2 grid over the core, 31.3 x 27.0 um
# fields, one island each: 8 islands of 24 cells, 192 spares (plan, section
# "Spare cells"). They are added after global placement and fixed
# after detailed placement.
export ABE_SPARE_COLUMNS = 4
export ABE_SPARE_ROWS = 2
export ABE_SPARE_SHIFT = 16
export ABE_SPARE_BOX_WIDTH = 8
export ABE_SPARE_BOX_ROWS = 12
export ABE_SPARE_ISLANDS = 8
export ABE_SPARE_REACH = 8
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/spare_lock.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/common/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/common/checks.tcl

# CLOCK TREE
# Large SLVT buffers on M5 keep the tile's own insertion short, since the top's
# tree and trunk come ahead of the tile's pin. The skew bound stops the tree
# builder from spending skew on timing.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts.tcl
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -max_skew 30 -max_slew 60 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export ABE_SDC = $(RESULTS_DIR)/1_2_yosys.sdc
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
# Chains are put in clock-leaf order before hold repair (record tile-area).
export ABE_SCAN_RESTITCH = 1
# Hold inside the tile reads 4 to 6 ps worse in the top's flat timing.
export HOLD_SLACK_MARGIN = 10
# After the tree, setup is repaired to +50 ps, the least that the tile's
# setup may read at sign-off (release 1.3 less 5 ps). Reworking the paths
# near it on the real clocks takes out placement buffers that they no longer
# need, which keeps the tile with its spares within its utilization band
# (record spare-cells).
export ABE_CTS_SETUP_MARGIN = 50

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/route_report.tcl

# FINAL STAGE
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final_timing.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1
