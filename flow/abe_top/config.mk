export DESIGN_NAME = abe_top
export DESIGN_NICKNAME = abe_top
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis step, with each tile as
# a hardened block.
export VERILOG_FILES = $(ABE_BUILD)/abe_top/synth/abe_top.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/abe_top_func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
# Setup is repaired at the slow corner and hold at both. The fakeram views are
# typical only and stand in both corners.
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TILE_VIEWS)/abe_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TILE_VIEWS)/abe_tile_fast.lib
export TILE_VIEWS = $(ABE_BUILD)/abe_tile/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(TILE_VIEWS)/abe_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(TILE_VIEWS)/abe_tile_slow.lib

# FLOORPLAN
export ABE_CHANNEL = 10.0
export ABE_DIE_MARGIN = 2.16
export ABE_PIN_CHANNEL = 14.5
export ABE_BLOCK_CHANNEL = 15.0
export ABE_BAND_GAP = 1.08
export ABE_TILE_GAP_NORTH = 14.58
export ABE_TILE_GAP_SOUTH = 23.22
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/common/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/common/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1.0 1.0
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/common/pdn.tcl
# The first M8 and M9 pairs are centred on the first bump row and column,
# 24.0 um from the die's edge, which lies 2.16 um outside the core. The
# supply pins are then cut down to the strap pieces under each bump's pad.
export ABE_BUMP_OFFSET_X = 20.278
export ABE_BUMP_OFFSET_Y = 20.278
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/bump_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
export PLACE_DENSITY = 0.60
# A site of padding on each side of every cell leaves M2 room between the
# buffers in the gaps, where the detailed router's last violations stood.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export ABE_SCAN_CHAINS = core_clk {144 24} fab_clk {168 8}
export ABE_TILE_CHAINS = 18
export ABE_TILE_CHAIN_LIST = $(ABE_BUILD)/abe_tile/results/scan_chains.txt
export ABE_SCAN_MAX_LENGTH = 400
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/post_global_place.tcl
# SPARE CELLS
# Islands of spare cells on a 16 x 5 grid over the band between the tile
# rows, 33.4 x 31.1 um fields. The fields whose centre and surroundings
# within 16 um are macros, their halos or blocked channels get no island:
# 61 islands of 24 cells, 1,464 spares (plan, section "Spare cells"). They
# are added after global placement and fixed after detailed placement.
export ABE_SPARE_COLUMNS = 16
export ABE_SPARE_ROWS = 5
export ABE_SPARE_SHIFT = 16
export ABE_SPARE_BOX_WIDTH = 8
export ABE_SPARE_BOX_ROWS = 12
export ABE_SPARE_ISLANDS = 61
export ABE_SPARE_REACH = 8
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/spare_lock.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/common/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/common/checks.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts.tcl
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -max_slew 60 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export ABE_SDC = $(RESULTS_DIR)/1_2_yosys.sdc
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# The global-route estimates at the last repair read up to 7 ps more setup
# slack than sign-off on 95% of the SS endpoints near their limit (record
# top-timing-trace), so every repair keeps 10 ps.
export SETUP_SLACK_MARGIN = 10

# ROUTING
# The flow's repair after global routing buffered 28,090 nets into or over
# the tiles for sharper edges, which no limit asks for, with 56,772 buffers,
# and the routes then overflowed by 183,480 tracks. It is skipped, and the
# global route hook repairs setup and hold alone.
export SKIP_INCREMENTAL_REPAIR = 1
# A second call of the detailed router goes on from the first one's wires.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/route_again.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/route_report.tcl

# FINAL STAGE
# The tile's GDS goes into the top's, with its library cells emptied, since
# the merge adds them to the library's own. The fakerams have no GDS and stay
# empty cells.
export ADDITIONAL_GDS = $(ABE_BUILD)/abe_tile/results/abe_tile_merge.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final_timing.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1
