# Release 1.3: release 1.2's top with the long flag's change, made on the
# metal layers of release 1.2's final database (FLOW_VARIANT long_flag, with
# its settings in flow/nlm_top_long_flag).

.PHONY: synth-long-flag eco-long-flag eco-long-flag-bad final-long-flag corners-long-flag signoff-long-flag endpoints-long-flag ci-early-long-flag image-long-flag

long_flag_results := $(call folder,nlm_top,long_flag,results)
long_flag_objects := $(call folder,nlm_top,long_flag,objects)
long_flag_reports := $(call folder,nlm_top,long_flag,reports)

# The patched copy's netlist, which the change's equivalence checks compare
# the changed layout with. The variant falls back on the frozen RTL without
# the copy's design description, so that is checked first.
synth-long-flag: long-flag-source
	@test -s build/long_flag/design.json
	$(call stage,nlm_top,long_flag,synth,,synth,$(call orfs,nlm_top,long_flag) do-yosys-canonicalize do-yosys,1_2_yosys.v)
	@grep -q '^export VERILOG_FILES="build/long_flag/src/rtl/' $(long_flag_objects)/vars.sh || \
		{ echo "synth-long-flag: the variant did not read the patched copy"; exit 1; }

# The session goes on after an error, so the stage is judged by the line
# that the procedure prints last. $(1) edits to source after the table's
# connections, $(2) database written, $(3) log
long_flag_eco = rm -f $(2); \
	$(call session,nlm_top,long_flag,'metal_eco $$::env(NLM_ECO_START) $$::env(NLM_ECO_TABLE) $(2) $(1)') >$(3) 2>&1; \
	grep '^metal_eco: [0-9]' $(3); \
	grep -q '^metal_eco: $(2) written' $(3) || { grep -m3 'ERROR' $(3); echo "eco-long-flag: see $(3)"; exit 1; }

# The stage's input lies in release 1.2's folder, named from the variant's,
# which must exist for the name to resolve.
eco-long-flag: final-top
	@mkdir -p $(long_flag_results) $(long_flag_reports) $(call folder,nlm_top,long_flag,logs)
	$(call stage,nlm_top,long_flag,eco,../base/6_final.odb,final,\
		$(call long_flag_eco,$$::env(NLM_ECO_EDITS),$(long_flag_results)/6_1_fill.odb,$(long_flag_objects)/metal_eco.log),6_1_fill.odb)

# The stage on edits that resize one cell and move another, beside the
# table's connections. It passes only if the stage refuses to write its
# database and names both cells.
eco-long-flag-bad: eco-long-flag
	@mkdir -p $(long_flag_objects)/bad
	@( $(call long_flag_eco,tests/cases/checks/metal_eco_resize.tcl,$(long_flag_objects)/bad/6_1_fill.odb,$(long_flag_objects)/bad/metal_eco.log) ) \
		&& { echo "eco-long-flag-bad: the stage wrote the database"; exit 1; } || true
	@test ! -e $(long_flag_objects)/bad/6_1_fill.odb
	@grep '^metal_eco: 1 cells resized: spare_c17_buf_1_0$$' $(long_flag_objects)/bad/metal_eco.log
	@grep '^metal_eco: 1 cells moved: spare_c17_nor2_1_0$$' $(long_flag_objects)/bad/metal_eco.log
	@grep 'FLW-0959' $(long_flag_objects)/bad/metal_eco.log
	@echo "eco-long-flag-bad: the stage refused the resized and the moved cell"

# Release 1.2's final stage (its ECO rounds) is left out: the report and
# the GDS only, on the changed database.
final-long-flag: eco-long-flag
	$(call stage,nlm_top,long_flag,final,6_1_fill.odb,final,\
		cp $(top)/6_final.sdc $(long_flag_results)/6_1_fill.sdc && cp $(top)/6_final.sdc $(long_flag_results)/6_final.sdc && \
		$(call orfs,nlm_top,long_flag) do-6_report do-gds,6_final.gds)
	@$(call gds_once,nlm_top,long_flag)
	@$(MAKE) --no-print-directory corners-long-flag

# setup, hold and the clock report of the changed top, a session per corner
corners-long-flag:
	@for corner in slow fast; do \
		rm -f $(long_flag_reports)/6_final_$$corner.rpt; \
		$(call session,nlm_top,long_flag,'source flow/nlm_top/clock_report.tcl' \
			"corner_report 6_final.odb $$corner $(long_flag_results)/6_final.spef $(long_flag_reports)/6_final_$$corner.rpt") \
			>$(long_flag_objects)/6_final_$$corner.log; \
		cat $(long_flag_reports)/6_final_$$corner.rpt; \
	done

signoff-long-flag: final-long-flag synth-long-flag
	signoff run signoff/nlm_top_long_flag.toml $(SIGNOFF_ARGS) -j $(NUM_CORES) --out build/signoff/nlm_top_long_flag \
		| tee build/signoff_nlm_top_long_flag.log
	@tail -1 build/signoff_nlm_top_long_flag.log | grep -q '^SIGNOFF PASS'

# slack of the four endpoints that the change feeds, in release 1.2's and
# the change's sign-off runs, at slow (setup) and fast (hold)
long_flag_endpoints = {u_ring_ctrl.u_config.status_flags\[1\]$$_DFF_PN0_/D} {u_ring_ctrl.u_config.status_flags\[2\]$$_DFF_PN0_/D} \
	{u_ring_ctrl.u_config.status_hold\[1\]$$_DFF_PN0_/D} {u_ring_ctrl.u_config.status_hold\[2\]$$_DFF_PN0_/D}

endpoints-long-flag:
	@for run in build/signoff/nlm_top build/signoff/nlm_top_long_flag; do \
		for corner in slow fast; do \
			CHECK_SIGNOFF=$$run CHECK_CORNER=$$corner CHECK_PINS='$(long_flag_endpoints)' \
				openroad -no_init -no_splash -exit -threads 2 scripts/endpoint_slack.tcl >$(long_flag_objects)/endpoints.log 2>&1; \
			grep '^endpoint' $(long_flag_objects)/endpoints.log || { tail -3 $(long_flag_objects)/endpoints.log; exit 1; }; \
		done; \
	done

# CI's early sign-off of the change, on the patched copy's synthesised netlist
ci-early-long-flag: synth-long-flag
	signoff run signoff/nlm_top_long_flag.toml -j $(NUM_CORES) --early $(long_flag_results)/1_2_yosys.v --out build/ci/early_long_flag

# picture of the change: the cells of its part of the top in grey, the
# spares that it uses in black and the wires of its nets by layer
long_flag_window ?= 860 220 1820 600
image-long-flag:
	@$(call session,nlm_top,long_flag,'source scripts/change_boxes.tcl' 'read_db $(long_flag_results)/6_final.odb' \
		'write_change_boxes $(long_flag_objects)/change.boxes flow/nlm_top_long_flag/patch.tsv {$(long_flag_window)}') >$(long_flag_objects)/change_boxes.log 2>&1
	@grep -q '^write_change_boxes: ' $(long_flag_objects)/change_boxes.log || { tail -5 $(long_flag_objects)/change_boxes.log; exit 1; }
	klayout -b -r scripts/layout_image.py -rd boxes=$(long_flag_objects)/change.boxes -rd out=build/nlm_top/top_long_flag.png -rd width=960
