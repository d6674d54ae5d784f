# Release 1.4: release 1.3's top with the load and reset fixes, made on the
# metal layers of release 1.3's final database (FLOW_VARIANT load_reset,
# with its settings in flow/nlm_top_load_reset).

.PHONY: synth-load-reset eco-load-reset eco-load-reset-bad final-load-reset corners-load-reset signoff-load-reset ci-early-load-reset image-load-reset ring-spread ring-spread-bad ring-reset-timing

load_reset_results := $(call folder,nlm_top,load_reset,results)
load_reset_objects := $(call folder,nlm_top,load_reset,objects)
load_reset_reports := $(call folder,nlm_top,load_reset,reports)

# the patched copy's netlist, for the change's equivalence checks
synth-load-reset: load-reset-source
	@test -s build/load_reset/design.json
	$(call stage,nlm_top,load_reset,synth,,synth,$(call orfs,nlm_top,load_reset) do-yosys-canonicalize do-yosys,1_2_yosys.v)
	@grep -q '^export VERILOG_FILES="build/load_reset/src/rtl/' $(load_reset_objects)/vars.sh || \
		{ echo "synth-load-reset: the variant did not read the patched copy"; exit 1; }

# The variant's settings name the patched copy's design description, which
# the stage's stamp takes in, so the copy is written first.
eco-load-reset: final-long-flag load-reset-source
	@mkdir -p $(load_reset_results) $(load_reset_reports) $(call folder,nlm_top,load_reset,logs)
	$(call stage,nlm_top,load_reset,eco,../long_flag/6_final.odb,final,\
		$(call metal_eco_stage,load_reset,$$::env(NLM_ECO_EDITS),$(load_reset_results)/6_1_fill.odb,$(load_reset_objects)/metal_eco.log),6_1_fill.odb)

# two spares of cluster c00, which release 1.4's table must not use
eco-load-reset-bad: eco-load-reset
	$(call metal_eco_bad,load_reset,tests/cases/checks/metal_eco_resize_c00.tcl,spare_c00_buf_1_0,spare_c00_nor2_1_0)

# the report and the GDS only, with release 1.3's constraints
final-load-reset: eco-load-reset
	$(call stage,nlm_top,load_reset,final,6_1_fill.odb,final,\
		cp $(long_flag_results)/6_final.sdc $(load_reset_results)/6_1_fill.sdc && \
		cp $(long_flag_results)/6_final.sdc $(load_reset_results)/6_final.sdc && \
		$(call orfs,nlm_top,load_reset) do-6_report do-gds,6_final.gds)
	@$(call gds_once,nlm_top,load_reset)
	@$(MAKE) --no-print-directory corners-load-reset

corners-load-reset:
	$(call change_corners,load_reset)

signoff-load-reset: final-load-reset synth-load-reset
	signoff run signoff/nlm_top_load_reset.toml $(SIGNOFF_ARGS) -j $(NUM_CORES) --out build/signoff/nlm_top_load_reset \
		| tee build/signoff_nlm_top_load_reset.log
	@tail -1 build/signoff_nlm_top_load_reset.log | grep -q '^SIGNOFF PASS'

# CI's early sign-off of the change, on the patched copy's synthesised netlist
ci-early-load-reset: synth-load-reset
	signoff run signoff/nlm_top_load_reset.toml -j $(NUM_CORES) --early $(load_reset_results)/1_2_yosys.v --out build/ci/early_load_reset

# The window, x0 y0 x1 y1 in um, is chosen around the change's spares once
# its table is known.
load_reset_window ?= 860 480 1540 660
image-load-reset:
	@test -n "$(load_reset_window)" || { echo "image-load-reset: no window, set load_reset_window to x0 y0 x1 y1 in um"; exit 1; }
	$(call change_image,load_reset,$(load_reset_window))

# The ring reset reaches slice 3 2 ns late, beside a shift in flight, in a
# simulation of the copy's RTL. On release 1.3's RTL the segments must fall
# out of line.
ring_spread := build/ring_spread

ring-spread: load-reset-source
	bash build/load_reset/src/tests/ring_spread.sh $(ring_spread)/load_reset build/load_reset/src

ring-spread-bad: load-reset-source
	@rm -rf $(ring_spread)/release13
	@mkdir -p $(ring_spread)/release13/src
	@rsync -a build/long_flag/src/rtl build/long_flag/src/design.json $(ring_spread)/release13/src/
	@rsync -a build/load_reset/src/tests $(ring_spread)/release13/src/
	@bash build/load_reset/src/tests/ring_spread.sh $(ring_spread)/release13/run $(ring_spread)/release13/src \
		>$(ring_spread)/release13/run.log 2>&1 && { cat $(ring_spread)/release13/run.log; echo "ring-spread-bad: FAIL release 1.3 passed"; exit 1; } || true
	@cat $(ring_spread)/release13/run.log
	@grep -q '(misaligned)' $(ring_spread)/release13/run/ring_spread.log
	@echo "ring-spread-bad: pass, release 1.3's segments fell out of line"

# A report, not a check: the ring reset's assertion and release from the
# synchroniser's second stage to the five registers that decide a segment's
# move, at the fast and slow corners of release 1.4's sign-off folder.
ring-reset-timing:
	@test -d build/signoff/nlm_top_load_reset/layout || { echo "ring-reset-timing: run make signoff-load-reset first"; exit 1; }
	@mkdir -p build/ring_reset_timing
	@for pair in fast_1p32V_m40C:fast slow_1p08V_125C:slow; do \
		RRT_SIGNOFF=build/signoff/nlm_top_load_reset RRT_CORNER=$${pair%:*} RRT_ROLE=$${pair#*:} RRT_SDC=flow/nlm_top/func.sdc \
			openroad -threads 1 -no_splash -exit scripts/ring_reset_timing.tcl >build/ring_reset_timing/$${pair%:*}.log 2>&1 || \
			{ tail -5 build/ring_reset_timing/$${pair%:*}.log; exit 1; }; \
		sed -n '/^ring reset timing: /,$$p' build/ring_reset_timing/$${pair%:*}.log | grep -v '^\[' ; \
	done
