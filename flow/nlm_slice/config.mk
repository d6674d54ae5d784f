export DESIGN_NAME = nlm_slice
export DESIGN_NICKNAME = nlm_slice
export PLATFORM = ihp-sg13g2

level_dir = flow/nlm_slice

# design
# the file list is the design description's when there is one
design_json = designs/nlm_slice.json
export VERILOG_FILES = $(if $(wildcard $(design_json)),$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(design_json)"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = $(if $(DIST_BITS),DIST_BITS $(DIST_BITS))
export SDC_FILE = $(level_dir)/func.sdc
export NLM_SDC = $(level_dir)/func.sdc

# corners: slow for setup, fast for hold
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000

# floorplan
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(level_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(level_dir)/floorplan.tcl
export MAKE_TRACKS = $(level_dir)/setup.tcl
export FASTROUTE_TCL =
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export ROUTING_LAYER_ADJUSTMENT = 0.3
export PDN_TCL = $(level_dir)/pdn.tcl
# The utilisation target holds for the routed slice, so the core is sized for
# the cells without buffers and ties plus what scan, the clock tree, timing
# repair and diodes add to them (11% with the tree below).
export NLM_UTILIZATION = 58
export NLM_WIDTH = 700
export NLM_REPAIR_ALLOWANCE = 0.11

# placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(level_dir)/place.tcl

# spare cells
# Twenty clusters on a 173 by 200 um grid put one within 134 um of every
# register. Each holds what a small functional change takes, about 412 um2.
export POST_DETAIL_PLACE_TCL = $(level_dir)/spares.tcl
export NLM_SPARE_MIX = sg13g2_inv_1 4 sg13g2_nand2_1 4 sg13g2_nor2_1 3 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 \
	sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 2 sg13g2_buf_1 2 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1
export NLM_SPARE_PITCH = 173 200
export NLM_SPARE_REACH = 145
export NLM_SPARE_CLOCK = clk_pix

# clock tree
# Leaf buffers of the smallest size that drives eight flops within the slew
# limit, and no dummy loads: together they halved the tree's area and left
# insertion and skew within 0.03 ns of the stock tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 200 \
	-dont_use_dummy_load -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(level_dir)/clock_tree.tcl
export POST_CTS_TCL = $(level_dir)/clock.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(level_dir)/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(level_dir)/antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# final
export PRE_FINAL_REPORT_TCL = $(level_dir)/eco.tcl
