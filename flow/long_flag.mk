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
# that the procedure prints last. $(1) variant, $(2) edits to source after
# the table's connections, $(3) database written, $(4) log
metal_eco_stage = rm -f $(3); \
	$(call session,nlm_top,$(1),'metal_eco $$::env(NLM_ECO_START) $$::env(NLM_ECO_TABLE) $(3) $(2)') >$(4) 2>&1; \
	grep '^metal_eco: [0-9]' $(4); \
	grep -q '^metal_eco: $(3) written' $(4) || { grep -m3 'ERROR' $(4); echo "eco-$(subst _,-,$(1)): see $(4)"; exit 1; }

# The stage's input lies in release 1.2's folder, named from the variant's,
# which must exist for the name to resolve. The variant's settings name the
# patched copy's design description, which the stage's stamp takes in, so
# the copy is written first.
eco-long-flag: final-top long-flag-source
	@mkdir -p $(long_flag_results) $(long_flag_reports) $(call folder,nlm_top,long_flag,logs)
	$(call stage,nlm_top,long_flag,eco,../base/6_final.odb,final,\
		$(call metal_eco_stage,long_flag,$$::env(NLM_ECO_EDITS),$(long_flag_results)/6_1_fill.odb,$(long_flag_objects)/metal_eco.log),6_1_fill.odb)

# The stage on edits that resize one cell and move another, beside the
# table's connections. It passes only if the stage refuses to write its
# database and names both cells. $(1) variant, $(2) edits, $(3) the resized
# cell, $(4) the moved cell
define metal_eco_bad
	@mkdir -p $(call folder,nlm_top,$(1),objects)/bad
	@( $(call metal_eco_stage,$(1),$(2),$(call folder,nlm_top,$(1),objects)/bad/6_1_fill.odb,$(call folder,nlm_top,$(1),objects)/bad/metal_eco.log) ) \
		&& { echo "eco-$(subst _,-,$(1))-bad: the stage wrote the database"; exit 1; } || true
	@test ! -e $(call folder,nlm_top,$(1),objects)/bad/6_1_fill.odb
	@grep '^metal_eco: 1 cells resized: $(3)$$' $(call folder,nlm_top,$(1),objects)/bad/metal_eco.log
	@grep '^metal_eco: 1 cells moved: $(4)$$' $(call folder,nlm_top,$(1),objects)/bad/metal_eco.log
	@grep 'FLW-0959' $(call folder,nlm_top,$(1),objects)/bad/metal_eco.log
	@echo "eco-$(subst _,-,$(1))-bad: the stage refused the resized and the moved cell"
endef

eco-long-flag-bad: eco-long-flag
	$(call metal_eco_bad,long_flag,tests/cases/checks/metal_eco_resize.tcl,spare_c17_buf_1_0,spare_c17_nor2_1_0)

# Release 1.2's final stage (its ECO rounds) is left out: the report and
# the GDS only, on the changed database.
final-long-flag: eco-long-flag
	$(call stage,nlm_top,long_flag,final,6_1_fill.odb,final,\
		cp $(top)/6_final.sdc $(long_flag_results)/6_1_fill.sdc && cp $(top)/6_final.sdc $(long_flag_results)/6_final.sdc && \
		$(call orfs,nlm_top,long_flag) do-6_report do-gds,6_final.gds)
	@$(call gds_once,nlm_top,long_flag)
	@$(MAKE) --no-print-directory corners-long-flag

# setup, hold and the clock report of a changed top, a session per corner:
# $(1) variant
define change_corners
	@for corner in slow fast; do \
		rm -f $(call folder,nlm_top,$(1),reports)/6_final_$$corner.rpt; \
		$(call session,nlm_top,$(1),'source flow/nlm_top/clock_report.tcl' \
			"corner_report 6_final.odb $$corner $(call folder,nlm_top,$(1),results)/6_final.spef $(call folder,nlm_top,$(1),reports)/6_final_$$corner.rpt") \
			>$(call folder,nlm_top,$(1),objects)/6_final_$$corner.log; \
		cat $(call folder,nlm_top,$(1),reports)/6_final_$$corner.rpt; \
	done
endef

corners-long-flag:
	$(call change_corners,long_flag)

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

# picture of a change: the cells of its part of the top in grey, the spares
# that it uses in black and the wires of its nets by layer. $(1) variant,
# $(2) window, um
define change_image
	@$(call session,nlm_top,$(1),'source scripts/change_boxes.tcl' 'read_db $(call folder,nlm_top,$(1),results)/6_final.odb' \
		'write_change_boxes $(call folder,nlm_top,$(1),objects)/change.boxes flow/nlm_top_$(1)/patch.tsv {$(2)}') >$(call folder,nlm_top,$(1),objects)/change_boxes.log 2>&1
	@grep -q '^write_change_boxes: ' $(call folder,nlm_top,$(1),objects)/change_boxes.log || { tail -5 $(call folder,nlm_top,$(1),objects)/change_boxes.log; exit 1; }
	klayout -b -r scripts/layout_image.py -rd boxes=$(call folder,nlm_top,$(1),objects)/change.boxes -rd out=build/nlm_top/top_$(1).png -rd width=960
endef

long_flag_window ?= 860 220 1820 600
image-long-flag:
	$(call change_image,long_flag,$(long_flag_window))
