export DESIGN_NAME = nlm_top
export DESIGN_NICKNAME = nlm_top
export PLATFORM = ihp-sg13g2

level_dir = flow/nlm_top
sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
srams = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
views = build/nlm_slice/views

# design
# The file list is the design description's when there is one. The slice is
# a hardened block here: synthesis keeps its module as a black box and reads
# none of its views, so that the netlist can be built before the slice is.
design_json = design.json
design_files = $(if $(wildcard $(design_json)),$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(design_json)"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(design_files)
export SYNTH_BLACKBOXES = nlm_slice
export SYNTH_CANONICALIZE_TCL = $(level_dir)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(level_dir)/func.sdc
export NLM_SDC = $(level_dir)/func.sdc

# macros: the kit's SRAMs and the hardened slice
export ADDITIONAL_LEFS = $(foreach sram,$(srams),$(sram_dir)/lef/$(sram).lef) $(views)/nlm_slice.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(srams),$(sram_dir)/lib/$(sram)_slow_1p08V_125C.lib) $(views)/nlm_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(srams),$(sram_dir)/lib/$(sram)_fast_1p32V_m55C.lib) $(views)/nlm_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(srams),$(sram_dir)/lib/$(sram)_typ_1p20V_25C.lib) $(views)/nlm_slice_typ.lib
export ADDITIONAL_LIBS = $(foreach sram,$(srams),$(sram_dir)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(srams),$(sram_dir)/gds/$(sram).gds)

# corners: slow for setup, fast for hold
export CORNERS = slow fast
export LIB_FILES = $(filter-out %/nlm_slice_slow.lib,$(SLOW_LIB_FILES))

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# floorplan
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(level_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(level_dir)/floorplan.tcl
export MAKE_TRACKS = $(level_dir)/setup.tcl
export FASTROUTE_TCL =
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENT = 0.3
export PDN_TCL = $(level_dir)/pdn.tcl
export NLM_EDGE = 20
export NLM_CHANNEL = 40
export NLM_SPINE = 140
export NLM_BAND = 70
export NLM_GAP = 100
export NLM_SRAM_GAP = 1.92
export NLM_SOUTH = 40
export NLM_HALO = 10
export MACRO_PLACE_HALO = $(NLM_HALO) $(NLM_HALO)

# placement
# The slices and SRAMs block every signal layer, so the placer's routing
# estimate counts their whole area as overflowed and its routability mode
# never converges. Congestion is judged at global routing instead.
export PLACE_DENSITY = 0.55
# Routed long nets drew up to 40% more load than the estimates that the
# flow's repairs saw (470 fF against the limit of 300 on the first routed
# top), so the repairs keep a margin on Liberty's slew and load limits.
export CAP_MARGIN = 30
export SLEW_MARGIN = 30
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(level_dir)/place.tcl
# The global placer leaves a few port buffers in the plain strips beside the
# slices, from where the nearest free row can be 1,000 um away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2500 400}

# spare cells
# The top's registers lie in bands and strips between the macros, so its
# clusters are chosen from a 50 um grid, the fewest that reach every
# register, and hold one cell of each kind. Spare flops take the clock of
# the register nearest to them.
export POST_DETAIL_PLACE_TCL = $(level_dir)/spares.tcl
export NLM_SPARE_MIX = sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 \
	sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1 sg13g2_slgcp_1 1
export NLM_SPARE_PITCH = 50 50
export NLM_SPARE_REACH = 145
export NLM_SPARE_CLOCK = clk_pix
export NLM_SPARE_NEAREST_CLOCK = 1

# clock tree
# The hooks build the trunks, branches and delay lines by hand and hand the
# leaf nets to CTS, then balance them against the slices' views.
export PRE_CTS_TCL = $(level_dir)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
export POST_CTS_TCL = $(level_dir)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(level_dir)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(level_dir)/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(level_dir)/detail_route_end.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final: hold ECO on the routed database
export PRE_FINAL_REPORT_TCL = $(level_dir)/eco.tcl

# final: the slice's layout is merged into the top's
export ADDITIONAL_GDS += build/nlm_slice/results/ihp-sg13g2/nlm_slice/base/6_final.gds
