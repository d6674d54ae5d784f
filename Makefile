FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
export FLOW_HOME PYTHON_EXE PDK_ROOT NUM_CORES

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place-slice

# trial synthesis at another distance precision runs as a variant of its own
slice_variant := $(if $(DIST_BITS),dist$(DIST_BITS),base)

lib_tcl := $(sort $(wildcard flow/lib/*.tcl))

# ORFS's folder of one kind for a level and variant
folder = build/$(1)/$(3)/ihp-sg13g2/$(1)/$(2)

# ORFS for one level: $(1) level, $(2) variant. A variant with a settings
# folder of its own (flow/LEVEL_VARIANT) reads its config.mk from there.
orfs_config = $(if $(wildcard flow/$(1)_$(2)/config.mk),flow/$(1)_$(2)/config.mk,flow/$(1)/config.mk)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(call orfs_config,$(1),$(2)) \
	WORK_HOME=build/$(1) FLOW_VARIANT=$(2)

# An OpenROAD session on a level with the flow's variables and library:
# $(1) level, $(2) variant, $(3) Tcl commands, one per word in quotes
session = printf '%s\n' 'foreach file {$(lib_tcl)} {source $$file}' 'flow_env $(call folder,$(1),$(2),objects)/vars.tcl' \
	'source $$::env(SCRIPTS_DIR)/load.tcl' $(3) | openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# One stage of one level. It reruns when the text of its inputs differs from
# the stamp kept beside its result, whatever the files' dates say.
# $(1) level, $(2) variant, $(3) stage, $(4) results it starts from, $(5)
# ORFS stage whose variables it reads, $(6) command, $(7) result
define stage
	@mkdir -p build/$(1)/stamps/$(2)
	@rm -f $(call folder,$(1),$(2),objects)/vars.*
	@$(call orfs,$(1),$(2)) vars >/dev/null
	@$(PYTHON_EXE) scripts/stage_stamp.py $(call folder,$(1),$(2),objects)/vars.sh $(5) \
		$(if $(4),--prev $(addprefix $(call folder,$(1),$(2),results)/,$(4))) --files $(if $(4),$(lib_tcl)) /opt/signoff/sdc.tcl \
		--build build/$(1) --out build/$(1)/stamps/$(2)/$(3).new
	@stamp=build/$(1)/stamps/$(2)/$(3); \
	if [ -f $(call folder,$(1),$(2),results)/$(7) ] && cmp -s $$stamp.new $$stamp; then \
		echo "$(1) $(3): inputs unchanged"; \
		rm $$stamp.new; \
	else \
		if [ -f $$stamp ]; then \
			echo "$(1) $(3): inputs changed"; \
			diff $$stamp $$stamp.new | sed -n 's/^> /  /p' | head -20 || true; \
		fi; \
		rm -f $$stamp; \
		$(6); \
		mv $$stamp.new $$stamp; \
	fi
endef

.PHONY: synth-slice floorplan-slice gp-slice place-slice cts-slice grt-slice route-slice final-slice views-slice clock-report-slice corner-timing-slice ci-place early-slice ci-early-slice timing-slice image-slice
.PHONY: synth-top floorplan-top gp-top place-top cts-top grt-top route-top final-top corners-top ci-early-top timing-top image-top
.PHONY: check-floorplan check-floorplan-top check-floorplan-bad

# slice
slice := $(call folder,nlm_slice,$(slice_variant),results)
slice_objects := $(call folder,nlm_slice,$(slice_variant),objects)
slice_reports := $(call folder,nlm_slice,$(slice_variant),reports)

synth-slice:
	$(call stage,nlm_slice,$(slice_variant),synth,,synth,$(call orfs,nlm_slice,$(slice_variant)) do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)
	@$(call session,nlm_slice,$(slice_variant),'read_db $(slice)/1_synth.odb' 'report_cell_count nlm_slice')

floorplan-slice: synth-slice
	$(call stage,nlm_slice,$(slice_variant),floorplan,1_synth.odb 1_synth.sdc,floorplan,$(call orfs,nlm_slice,$(slice_variant)) do-floorplan,2_floorplan.odb)
	@grep '^outline:' $(call folder,nlm_slice,$(slice_variant),logs)/2_1_floorplan.log

gp-slice: floorplan-slice
	$(call stage,nlm_slice,$(slice_variant),gp,2_floorplan.odb 2_floorplan.sdc,place,$(call orfs,nlm_slice,$(slice_variant)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb)

place-slice: gp-slice
	$(call stage,nlm_slice,$(slice_variant),place,3_3_place_gp.odb,place,$(call orfs,nlm_slice,$(slice_variant)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb)
	@$(call orfs,nlm_slice,$(slice_variant)) elapsed

cts-slice: place-slice
	$(call stage,nlm_slice,$(slice_variant),cts,3_place.odb 3_place.sdc,cts,$(call orfs,nlm_slice,$(slice_variant)) do-cts,4_cts.odb)

grt-slice: cts-slice
	$(call stage,nlm_slice,$(slice_variant),grt,4_cts.odb 4_cts.sdc,grt,$(call orfs,nlm_slice,$(slice_variant)) do-5_1_grt,5_1_grt.odb)

route-slice: grt-slice
	$(call stage,nlm_slice,$(slice_variant),route,5_1_grt.odb 5_1_grt.sdc,route,$(call orfs,nlm_slice,$(slice_variant)) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)

final-slice: route-slice
	$(call stage,nlm_slice,$(slice_variant),final,5_route.odb 5_route.sdc,final,$(call orfs,nlm_slice,$(slice_variant)) \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final.gds)
	@$(call orfs,nlm_slice,$(slice_variant)) elapsed

# The top's views of the slice, from the final database: abstract, netlist,
# parasitics and one timing model per corner, each written in a session of
# its own. The SPEF of the slow and fast corners is the extraction's with the
# capacitance scaled by 1.12 and 0.88, the spread that sign-off applies to
# the kit's rules.
views := build/nlm_slice/views
views-slice: final-slice
	@rm -rf $(views)
	@mkdir -p $(views)
	@$(call session,nlm_slice,$(slice_variant),'source scripts/views_top.tcl' 'read_db $(slice)/6_final.odb' \
		'write_netlist $(views)/nlm_slice.v') >$(slice_objects)/views_netlist.log
	@grep -q '^write_netlist:' $(slice_objects)/views_netlist.log
	@for corner in slow:1.12 typ:1 fast:0.88; do \
		sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT '$${corner#*:}' PF/' $(slice)/6_final.spef >$(views)/nlm_slice_$${corner%:*}.spef; \
		grep -q '^\*C_UNIT '$${corner#*:}' PF' $(views)/nlm_slice_$${corner%:*}.spef; \
	done
	@export NLM_VIEWS=1; \
	for corner in fast typ slow; do \
		$(call session,nlm_slice,$(slice_variant),'source flow/nlm_slice/views.tcl' \
			"write_slice_views 6_final.odb flow/nlm_slice/func.sdc $$corner $(views)/nlm_slice_$$corner.spef $(views)") \
			>$(slice_objects)/views_$$corner.log; \
		test -s $(views)/nlm_slice_$$corner.lib; \
	done
	@$(call session,nlm_slice,$(slice_variant),'read_db $(slice)/6_final.odb' \
		'write_abstract_lef -bloat_occupied_layers $(views)/nlm_slice.lef') >$(slice_objects)/views_lef.log
	@grep -q 'LAYER Metal5' $(views)/nlm_slice.lef
	@ls -l $(views)

# clock arrival by clock and branch at each corner, on the final database
# with the views' parasitics
clock-report-slice: views-slice
	@for corner in slow typ fast; do \
		$(call session,nlm_slice,$(slice_variant),'source flow/nlm_slice/clock_tree.tcl' \
			"clock_report 6_final.odb flow/nlm_slice/func.sdc $$corner $(slice_reports)/clock_$$corner.rpt $(views)/nlm_slice_$$corner.spef") \
			>$(slice_objects)/clock_$$corner.log; \
		cat $(slice_reports)/clock_$$corner.rpt; \
	done

# setup and hold at the slow and fast corners of a saved stage (timing_stage),
# each corner in a session of its own
timing_stage ?= 4_cts
corner-timing-slice:
	@for corner in slow fast; do \
		$(call session,nlm_slice,$(slice_variant),'source flow/nlm_slice/timing.tcl' \
			"corner_timing $(timing_stage).odb flow/nlm_slice/func.sdc $$corner $(slice_reports)/timing_$(timing_stage)_$$corner.rpt \
			$(if $(filter 6_final,$(timing_stage)),$(views)/nlm_slice_$$corner.spef)") \
			>$(slice_objects)/timing_$(timing_stage)_$$corner.log; \
		cat $(slice_reports)/timing_$(timing_stage)_$$corner.rpt; \
	done

# CI's flow: through global placement, then the constraints of both modes and
# the macros and supplies of the placed database
ci-place: gp-slice
	@rm -f $(slice_reports)/ci_checks.rpt
	@$(call session,nlm_slice,$(slice_variant),'ci_checks 3_3_place_gp.odb flow/nlm_slice/func.sdc $(slice_reports)/ci_checks.rpt 1') \
		>$(slice_objects)/ci_func.log
	@$(call session,nlm_slice,$(slice_variant),'ci_checks 3_3_place_gp.odb flow/nlm_slice/shift.sdc $(slice_reports)/ci_checks.rpt 0') \
		>$(slice_objects)/ci_shift.log
	@cat $(slice_reports)/ci_checks.rpt
	@if grep -q '^FAIL' $(slice_reports)/ci_checks.rpt; then echo "ci-place: FAIL"; exit 1; fi
	@if [ $$(grep -c '^done' $(slice_reports)/ci_checks.rpt) != 2 ]; then echo "ci-place: a check did not finish"; exit 1; fi
	@echo "ci-place: pass"

early-slice: place-slice
	signoff run signoff/nlm_slice.toml -j $(NUM_CORES) --early $(slice)/3_place.odb --out build/signoff_early_slice

# CI's early sign-off of the slice, on its globally placed database
ci-early-slice: gp-slice
	signoff run signoff/nlm_slice.toml -j $(NUM_CORES) --early $(slice)/3_3_place_gp.odb --out build/ci/early_slice

timing-slice: place-slice
	@$(call session,nlm_slice,$(slice_variant),'load_design 3_place.odb 3_place.sdc' 'estimate_parasitics -placement' \
		'report_tns -digits 3' 'report_wns -digits 3' 'report_worst_slack -max -digits 3' 'report_worst_slack -min -digits 3' \
		'report_worst_paths slow 30 $(slice_reports)/worst_paths.rpt')
	@cat $(slice_reports)/worst_paths.rpt

# picture of the placement, or of the saved stage that image_stage names
image_stage ?= 3_place
image-slice: place-slice
	@$(call session,nlm_slice,$(slice_variant),'read_db $(slice)/$(image_stage).odb' \
		'write_layout_boxes $(slice_objects)/$(image_stage).boxes Metal5') >/dev/null
	klayout -b -r scripts/layout_image.py -rd boxes=$(slice_objects)/$(image_stage).boxes -rd out=build/nlm_slice/slice_$(image_stage).png

check-floorplan: gp-slice
	openroad -python -no_splash -exit scripts/check_floorplan.py nlm_slice $(slice)/3_3_place_gp.odb $(slice_objects)/vars.sh

# A copy of the globally placed slice with col_valid on the north edge. The
# target passes only if the check exits non-zero with a FAIL line for that pin.
check-floorplan-bad: gp-slice
	@$(call session,nlm_slice,$(slice_variant),'read_db $(slice)/3_3_place_gp.odb' \
		'place_pin -pin_name col_valid -layer Metal2 -pin_size {0.2 1.0} -force_to_die_boundary -location [list 100 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]]' \
		'write_db $(slice_objects)/pin_on_north.odb') >/dev/null
	@status=0; \
	openroad -python -no_splash -exit scripts/check_floorplan.py nlm_slice $(slice_objects)/pin_on_north.odb \
		$(slice_objects)/vars.sh >$(slice_objects)/pin_on_north.log 2>&1 || status=$$?; \
	grep '^FAIL' $(slice_objects)/pin_on_north.log || true; \
	if [ $$status -ne 0 ] && grep -q '^FAIL pin sides.*col_valid on north' $(slice_objects)/pin_on_north.log; then \
		echo "check-floorplan-bad: the check refused the moved pin (exit $$status)"; \
	else \
		echo "check-floorplan-bad: the check did not refuse the moved pin (exit $$status)"; exit 1; \
	fi

# top
top := $(call folder,nlm_top,base,results)
top_objects := $(call folder,nlm_top,base,objects)
top_reports := $(call folder,nlm_top,base,reports)

synth-top: views-slice
	$(call stage,nlm_top,base,synth,,synth,$(call orfs,nlm_top,base) do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)
	@$(call session,nlm_top,base,'read_db $(top)/1_synth.odb' 'report_cell_count nlm_top')

# The floorplan script places every macro, so the macro placer's step is a
# copy of the floorplan.
top_floorplan = $(call orfs,nlm_top,base) do-2_1_floorplan && cp $(top)/2_1_floorplan.odb $(top)/2_2_floorplan_macro.odb && \
	$(call orfs,nlm_top,base) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan-top: synth-top
	$(call stage,nlm_top,base,floorplan,1_synth.odb 1_synth.sdc,floorplan,$(top_floorplan),2_floorplan.odb)
	@grep '^outline:' $(call folder,nlm_top,base,logs)/2_1_floorplan.log

gp-top: floorplan-top
	$(call stage,nlm_top,base,gp,2_floorplan.odb 2_floorplan.sdc,place,$(call orfs,nlm_top,base) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb)

place-top: gp-top
	$(call stage,nlm_top,base,place,3_3_place_gp.odb,place,$(call orfs,nlm_top,base) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb)
	@$(call orfs,nlm_top,base) elapsed

# The clock tree's hooks build the trunks and branches and balance them,
# then each corner gets its timing and clock report.
cts-top: place-top
	$(call stage,nlm_top,base,cts,3_place.odb 3_place.sdc,cts,$(call orfs,nlm_top,base) do-cts,4_cts.odb)
	@$(MAKE) --no-print-directory corners-top top_stage=4_cts top_parasitics=placement

grt-top: cts-top
	$(call stage,nlm_top,base,grt,4_cts.odb 4_cts.sdc,grt,$(call orfs,nlm_top,base) do-5_1_grt,5_1_grt.odb)
	@$(call session,nlm_top,base,'source flow/nlm_top/congestion.tcl' 'read_db $(top)/5_1_grt.odb' \
		'report_gap_usage $(top)/route.guide $(top_reports)/gap_usage.rpt') >$(top_objects)/gap_usage.log
	@cat $(top_reports)/gap_usage.rpt

route-top: grt-top
	$(call stage,nlm_top,base,route,5_1_grt.odb 5_1_grt.sdc,route,$(call orfs,nlm_top,base) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)

# The merge adds a cell that two stream files share to the copy already
# read, so the shared cells of the kit's SRAMs, the standard cells and vias
# in the slice's GDS hold two definitions. This step writes the final GDS
# from the merged one with each cell once, and refuses if the flattened
# layout changes: $(1) level, $(2) variant.
gds_once = $(PYTHON_EXE) scripts/gds_once.py $(call folder,$(1),$(2),objects)/vars.sh \
	--stamp build/$(1)/stamps/$(2)/gds_once --threads $(NUM_CORES)

final-top: route-top
	$(call stage,nlm_top,base,final,5_route.odb 5_route.sdc,final,$(call orfs,nlm_top,base) \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final.gds)
	@$(call gds_once,nlm_top,base)
	@$(MAKE) --no-print-directory corners-top top_stage=6_final top_parasitics=$(top)/6_final.spef
	@$(call orfs,nlm_top,base) elapsed

# setup, hold and clock report of a saved stage, a session per corner
corners-top:
	@for corner in slow fast; do \
		rm -f $(top_reports)/$(top_stage)_$$corner.rpt; \
		$(call session,nlm_top,base,'source flow/nlm_top/clock_report.tcl' \
			"corner_report $(top_stage).odb $$corner $(top_parasitics) $(top_reports)/$(top_stage)_$$corner.rpt") \
			>$(top_objects)/$(top_stage)_$$corner.log; \
		cat $(top_reports)/$(top_stage)_$$corner.rpt $(top_reports)/$(top_stage)_$${corner}_clk_*.rpt; \
	done

# CI's early sign-off of the top, on its synthesised netlist
ci-early-top:
	$(call stage,nlm_top,base,netlist,,synth,$(call orfs,nlm_top,base) do-yosys-canonicalize do-yosys,1_2_yosys.v)
	signoff run signoff/nlm_top.toml -j $(NUM_CORES) --early $(top)/1_2_yosys.v --out build/ci/early_top

timing-top: place-top
	@$(call session,nlm_top,base,'load_design 3_place.odb 3_place.sdc' 'estimate_parasitics -placement' \
		'report_tns -digits 3' 'report_wns -digits 3' 'report_worst_slack -max -digits 3' 'report_worst_slack -min -digits 3' \
		'report_worst_paths slow 30 $(top_reports)/worst_paths.rpt')
	@cat $(top_reports)/worst_paths.rpt

image-top:
	@$(call session,nlm_top,base,'read_db $(top)/$(image_stage).odb' \
		'write_layout_boxes $(top_objects)/$(image_stage).boxes TopMetal2') >/dev/null
	klayout -b -r scripts/layout_image.py -rd boxes=$(top_objects)/$(image_stage).boxes -rd out=build/nlm_top/top_$(image_stage).png -rd width=900

# the placed top, with its chains traced through the slice's final database
check-floorplan-top: place-top
	openroad -python -no_splash -exit scripts/check_floorplan.py nlm_top $(top)/3_place.odb $(top_objects)/vars.sh \
		--slice $(slice)/6_final.odb

# Every level from its sources to GDS, release 1.2's top, the release 1.3
# change made on it and the release 1.4 change made on that, the sign-off
# command on each, then the project's own checks, the clock hand-off and the
# views of the three tops. Each step runs whatever the others give. Only
# SIGNOFF PASS counts as a pass, and the failures are listed at the end.
# The release bars are judged with every check, so a pass here is also the
# release's; SIGNOFF_ARGS= runs without them.
SIGNOFF_ARGS ?= --release

.PHONY: signoff signoff-slice signoff-top
signoff-slice: views-slice
	signoff run signoff/nlm_slice.toml $(SIGNOFF_ARGS) -j $(NUM_CORES) --out build/signoff/nlm_slice | tee build/signoff_nlm_slice.log
	@tail -1 build/signoff_nlm_slice.log | grep -q '^SIGNOFF PASS'

signoff-top: final-top
	signoff run signoff/nlm_top.toml $(SIGNOFF_ARGS) -j $(NUM_CORES) --out build/signoff/nlm_top | tee build/signoff_nlm_top.log
	@tail -1 build/signoff_nlm_top.log | grep -q '^SIGNOFF PASS'

signoff:
	@failed=""; \
	for target in signoff-slice signoff-top signoff-long-flag signoff-load-reset checks checks-long-flag checks-load-reset \
		clock-handoff views clock-handoff-long-flag views-long-flag clock-handoff-load-reset views-load-reset; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS"

include flow/checks.mk
include flow/views.mk
include flow/patch.mk
include flow/long_flag.mk
include flow/load_reset.mk
include flow/decks.mk
include flow/lvs.mk
