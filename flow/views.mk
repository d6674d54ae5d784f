# Hand-off views of both levels for chip integration. The top's views come
# from its final database. The slice's are the ones that views-slice wrote
# and the top was built and signed off on, copied unchanged, and its shift
# models, which are written here so that the top's inputs stay as they are.

.PHONY: views views-check views-bad clock-handoff clock-handoff-bad
.PHONY: views-long-flag views-long-flag-check views-long-flag-bad clock-handoff-long-flag clock-handoff-long-flag-bad
.PHONY: views-load-reset views-load-reset-check views-load-reset-bad clock-handoff-load-reset clock-handoff-load-reset-bad

# The top is release 1.2's (variant base) or a change on the metal layers
# (VIEWS_VARIANT=long_flag or load_reset), which has a sign-off run of its
# own and the tables of used spares of its release and those before it.
VIEWS_VARIANT ?= base
VIEWS_DIR ?= build/views$(if $(filter-out base,$(VIEWS_VARIANT)),_$(VIEWS_VARIANT))
VIEWS_THREADS ?= 3
views_top = $(VIEWS_DIR)/nlm_top
views_slice = $(VIEWS_DIR)/nlm_slice
views_logs = $(VIEWS_DIR)/logs
views_tech_lef = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
views_results = $(call folder,nlm_top,$(VIEWS_VARIANT),results)
views_objects = $(call folder,nlm_top,$(VIEWS_VARIANT),objects)
views_final = $(if $(filter base,$(VIEWS_VARIANT)),final-top,final-$(subst _,-,$(VIEWS_VARIANT)))
views_signoff = $(if $(filter base,$(VIEWS_VARIANT)),$(TOP_SIGNOFF),build/signoff/nlm_top_$(VIEWS_VARIANT))
views_clock_top = $(if $(filter base,$(VIEWS_VARIANT)),$(CHECK_TOP),$(views_signoff))
views_spares = $(foreach table,$($(VIEWS_VARIANT)_tables),--used nlm_top=$(table))


# One session on the top's final database. The session reads its commands
# from a pipe and goes on after an error, so each step is judged by the
# line that its proc prints last. $(1) commands, $(2) log, $(3) that line
views_session = $(call session,nlm_top,$(VIEWS_VARIANT),'source scripts/views_top.tcl' $(1)) >$(2) 2>&1; \
	grep -q '^$(3)' $(2) || { tail -5 $(2); echo "views: see $(2)"; exit 1; }

# the same on the slice's final database
views_slice_session = $(call session,nlm_slice,$(slice_variant),'source scripts/views_top.tcl' $(1)) >$(2) 2>&1; \
	grep -q '^$(3)' $(2) || { tail -5 $(2); echo "views: see $(2)"; exit 1; }

views: $(views_final) views-slice
	@for file in $(views_results)/6_final.odb $(views_results)/6_final.spef $(views_results)/6_final.gds \
		$(views)/nlm_slice.lef $(views)/nlm_slice.v $(foreach corner,slow typ fast,$(views)/nlm_slice_$(corner).lib $(views)/nlm_slice_$(corner).spef); do \
		test -s $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(views_top) $(views_slice) $(views_logs) $(VIEWS_DIR)/readback $(VIEWS_DIR)/bad
	@mkdir -p $(views_top) $(views_slice) $(views_logs)
	@cp $(views_results)/6_final.gds $(views_top)/nlm_top.gds
	@for corner in slow:1.12 typ:1 fast:0.88; do \
		sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT '$${corner#*:}' PF/' $(views_results)/6_final.spef >$(views_top)/nlm_top_$${corner%:*}.spef; \
		grep -q '^\*C_UNIT '$${corner#*:}' PF' $(views_top)/nlm_top_$${corner%:*}.spef; \
	done
	@cp $(views)/nlm_slice.lef $(views)/nlm_slice.v $(views)/nlm_slice_*.lib $(views)/nlm_slice_*.spef $(views_slice)/
	@for mode in func shift; do \
		$(call views_session,"views_constraints flow/nlm_top/$$mode.sdc $(views_logs)/$${mode}_views.sdc",$(views_logs)/constraints_$$mode.log,views_constraints:); \
	done
	@for corner in fast typ slow; do \
		$(call views_session,"write_model $$corner $(views_logs)/func_views.sdc $(views_top)/nlm_top_$$corner.spef $(views_top)/nlm_top_$$corner.lib",$(views_logs)/model_$$corner.log,write_model: $(views_top)); \
	done
	@for corner in fast slow; do \
		$(call views_session,"write_model $$corner $(views_logs)/shift_views.sdc $(views_top)/nlm_top_$$corner.spef $(views_top)/nlm_top_shift_$$corner.lib",$(views_logs)/model_shift_$$corner.log,write_model: $(views_top)); \
		$(call views_slice_session,"write_model $$corner flow/nlm_slice/shift.sdc $(views_slice)/nlm_slice_$$corner.spef $(views_slice)/nlm_slice_shift_$$corner.lib",$(views_logs)/slice_model_shift_$$corner.log,write_model: $(views_slice)); \
	done
	@$(call views_session,'write_top_abstract $(views_top)/nlm_top.lef $(views_top)/nlm_top.v $(views_logs)/macros.tsv',$(views_logs)/abstract.log,write_top_abstract:)
	@openroad -python -no_splash -exit scripts/views_antenna.py $(views_top)/nlm_top.lef $(views_results)/6_final.odb >$(views_logs)/antenna.log 2>&1; \
		grep -q '^views-antenna: ' $(views_logs)/antenna.log || { tail -5 $(views_logs)/antenna.log; exit 1; }
	@for mode in func shift; do \
		$(call views_session,"write_top_sdc flow/nlm_top/$$mode.sdc $(views_top)/nlm_top_slow.spef $(views_top)/nlm_top_fast.spef $(views_top)/nlm_top_$$mode.sdc",$(views_logs)/sdc_$$mode.log,write_top_sdc:); \
	done
	@openroad -python -no_splash -exit scripts/spare_check.py --report $(VIEWS_DIR)/spares.txt $(views_spares) \
		nlm_slice=$(slice)/6_final.odb,$(slice_objects)/vars.sh nlm_top=$(views_results)/6_final.odb,$(views_objects)/vars.sh \
		>$(views_logs)/spares.log 2>&1 || { grep -E '^(FAIL|spares)' $(views_logs)/spares.log; exit 1; }
	@ls -l $(views_top) $(VIEWS_DIR)/spares.txt
	@$(MAKE) --no-print-directory views-check

# Each view read back once, and the manifest. The clock tree arcs are held
# to the network dumps of make clock-handoff, which must have run before.
views-check:
	@status=0; \
	openroad -python -no_splash -exit scripts/views_lef.py $(views_tech_lef) --top $(views_top)/nlm_top.lef $(views_results)/6_final.odb \
		--slice $(views_slice)/nlm_slice.lef $(slice)/6_final.odb --rst $(VIEWS_DIR)/nlm_top_pins.rst >$(views_logs)/lef.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|views-lef)' $(views_logs)/lef.log || true; \
	$(PYTHON_EXE) scripts/views_gds.py check $(views_top)/nlm_top.gds $(views_logs)/macros.tsv || status=1; \
	$(PYTHON_EXE) scripts/views_clock_arcs.py --views $(VIEWS_DIR) --trees $(VIEWS_DIR)/clock || status=1; \
	$(PYTHON_EXE) scripts/views_readback.py --views $(VIEWS_DIR) --report $(VIEWS_DIR)/readback.txt --signoff $(views_signoff) \
		--threads $(VIEWS_THREADS) || status=1; \
	$(PYTHON_EXE) scripts/views_manifest.py --views $(VIEWS_DIR) --top $(views_results)/6_final.odb $(views_signoff) \
		--slice $(slice)/6_final.odb $(SLICE_SIGNOFF) --out $(VIEWS_DIR)/manifest.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "views-check: FAIL"; exit 1; fi; \
	echo "views-check: PASS ($(VIEWS_DIR))"

# The checks on faulty copies: the GDS without u_slice2, the abstract with
# s_axis_tvalid on the north edge and with the gate area of scan_en halved,
# the fast timing models of the top with 0.5 ns added to the setup of
# s_axis_tdata[0] and, in shift mode, of scan_in[8], and the slow one with
# 0.3 ns taken off the earliest clk_pix arrival. Each must be refused.
views_bad = $(VIEWS_DIR)/bad
views-bad:
	@test -s $(views_top)/nlm_top.gds || { echo "views-bad: run make views first"; exit 1; }
	@rm -rf $(views_bad)
	@mkdir -p $(views_bad)/nlm_top $(views_bad)/antenna
	$(PYTHON_EXE) scripts/views_gds.py drop $(views_top)/nlm_top.gds $(views_logs)/macros.tsv u_slice2 $(views_bad)/nlm_top.gds
	@$(PYTHON_EXE) scripts/views_gds.py check $(views_bad)/nlm_top.gds $(views_logs)/macros.tsv >$(views_bad)/gds.log || true
	@grep '^FAIL' $(views_bad)/gds.log || true
	@grep -q '^FAIL gds/u_slice2: 0 references' $(views_bad)/gds.log
	@grep -q '^FAIL gds/references: 11 ' $(views_bad)/gds.log
	@echo "views-bad: the GDS check refused the layout without u_slice2"
	@sed '/^  PIN s_axis_tvalid$$/,/^  END s_axis_tvalid$$/s/RECT .*/RECT  100 1669.76 100.2 1670.76 ;/' \
		$(views_top)/nlm_top.lef >$(views_bad)/nlm_top.lef
	@openroad -python -no_splash -exit scripts/views_lef.py $(views_tech_lef) --top $(views_bad)/nlm_top.lef $(views_results)/6_final.odb \
		--slice $(views_slice)/nlm_slice.lef $(slice)/6_final.odb >$(views_bad)/lef.log 2>&1 || true
	@grep '^FAIL' $(views_bad)/lef.log || true
	@grep -q '^FAIL nlm_top/sides: 1 pins off their side (s_axis_tvalid on north, not west)' $(views_bad)/lef.log
	@echo "views-bad: the abstract check refused s_axis_tvalid on the north edge"
	@awk '/^  PIN scan_en$$/ {pin = 1} /^  END scan_en$$/ {pin = 0} \
		pin && /ANTENNAGATEAREA/ {$$2 = sprintf("%.5f", $$2 / 2); $$0 = "      " $$0} {print}' \
		$(views_top)/nlm_top.lef >$(views_bad)/antenna/nlm_top.lef
	@openroad -python -no_splash -exit scripts/views_lef.py $(views_tech_lef) --top $(views_bad)/antenna/nlm_top.lef $(views_results)/6_final.odb \
		--slice $(views_slice)/nlm_slice.lef $(slice)/6_final.odb >$(views_bad)/antenna/lef.log 2>&1 || true
	@grep '^FAIL' $(views_bad)/antenna/lef.log || true
	@grep -q '^FAIL nlm_top/antenna: .* 1 differ in the abstract (scan_en gate ' $(views_bad)/antenna/lef.log
	@echo "views-bad: the abstract check refused the gate area of scan_en halved"
	@cp -r $(views_slice) $(views_bad)/
	@cp $(views_top)/nlm_top.v $(views_top)/nlm_top_*.spef $(views_top)/nlm_top_*.sdc $(views_top)/nlm_top_*.lib $(views_bad)/nlm_top/
	@awk '/pin\(/ {pin = ($$0 ~ /"s_axis_tdata\[0\]"/)} pin && /setup_rising/ {left = 2} \
		left && /values\(/ {match($$0, /-?[0-9.]+/); sub(/-?[0-9.]+/, sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 0.5)); left--} \
		{print}' $(views_top)/nlm_top_fast.lib >$(views_bad)/nlm_top/nlm_top_fast.lib
	@awk '/pin\(/ {pin = ($$0 ~ /"scan_in\[8\]"/)} pin && /setup_rising/ {left = 2} \
		left && /values\(/ {match($$0, /-?[0-9.]+/); sub(/-?[0-9.]+/, sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 0.5)); left--} \
		{print}' $(views_top)/nlm_top_shift_fast.lib >$(views_bad)/nlm_top/nlm_top_shift_fast.lib
	@$(PYTHON_EXE) scripts/views_readback.py --views $(views_bad) --report $(views_bad)/readback.txt --corners fast \
		--threads $(VIEWS_THREADS) >$(views_bad)/readback.log 2>&1 || true
	@grep '^FAIL' $(views_bad)/readback.log || true
	@grep -q '^FAIL model/nlm_top/fast/setup: ' $(views_bad)/readback.log
	@echo "views-bad: the readback refused the model's setup 0.5 ns off"
	@grep -q '^FAIL model/nlm_top/shift/fast/setup: ' $(views_bad)/readback.log
	@echo "views-bad: the readback refused the shift model's setup 0.5 ns off"
	@mkdir -p $(views_bad)/clock/nlm_top
	@cp $(views_top)/nlm_top_*.lib $(views_bad)/clock/nlm_top/
	@awk '/pin\(/ {pin = ($$0 ~ /"clk_pix"/)} pin && /min_clock_tree_path/ {arc = 1} arc && /cell_rise/ {left = 1} \
		left && /values\(/ {match($$0, /-?[0-9.]+/); sub(/-?[0-9.]+/, sprintf("%.5f", substr($$0, RSTART, RLENGTH) - 0.3)); left = arc = 0} \
		{print}' $(views_top)/nlm_top_slow.lib >$(views_bad)/clock/nlm_top/nlm_top_slow.lib
	@$(PYTHON_EXE) scripts/views_clock_arcs.py --views $(views_bad)/clock --trees $(VIEWS_DIR)/clock --corners slow \
		>$(views_bad)/clock/clock_arcs.log 2>&1 || true
	@grep '^FAIL' $(views_bad)/clock/clock_arcs.log || true
	@grep -q '^FAIL clock-arcs/func/slow/clk_pix: .*worst min rise -0.3' $(views_bad)/clock/clock_arcs.log
	@test $$(grep -c '^FAIL' $(views_bad)/clock/clock_arcs.log) = 1
	@echo "views-bad: the clock arc check refused the earliest clk_pix arrival 0.3 ns early"

# clock arrival per slice, per SRAM and for the top's registers, both levels
# timed flat on their sign-off runs, each mode at slow and fast and the
# functional mode at typical too
clock-handoff:
	$(PYTHON_EXE) scripts/clock_handoff.py --top $(views_clock_top) --slice $(CHECK_SLICE) --work $(VIEWS_DIR)/clock \
		--report $(VIEWS_DIR)/clock_handoff.txt --threads $(VIEWS_THREADS)

# the last run's network dumps, with the clock pin of one SRAM taken out of
# the slow functional one
clock-handoff-bad:
	@test -s $(VIEWS_DIR)/clock/clk_pix_func_slow.tsv || { echo "clock-handoff-bad: run make clock-handoff first"; exit 1; }
	@rm -rf $(VIEWS_DIR)/bad_clock
	@mkdir -p $(VIEWS_DIR)/bad_clock
	@cp $(VIEWS_DIR)/clock/*.tsv $(VIEWS_DIR)/bad_clock/
	@grep -v '^u_line_memory\.g_bank\[1\]\.u_sram\.u_wide/A_CLK	' $(VIEWS_DIR)/clock/clk_pix_func_slow.tsv \
		>$(VIEWS_DIR)/bad_clock/clk_pix_func_slow.tsv
	@$(PYTHON_EXE) scripts/clock_handoff.py --top $(views_clock_top) --slice $(CHECK_SLICE) --work $(VIEWS_DIR)/bad_clock \
		--trees $(VIEWS_DIR)/bad_clock --report $(VIEWS_DIR)/bad_clock/clock_handoff.txt >$(VIEWS_DIR)/bad_clock/clock_handoff.log || true
	@grep '^FAIL' $(VIEWS_DIR)/bad_clock/clock_handoff.log || true
	@grep -q '^FAIL clk_pix/func/slow: .*nothing reaches u_line_memory.g_bank\[1\].u_sram.u_wide' $(VIEWS_DIR)/bad_clock/clock_handoff.log
	@echo "clock-handoff-bad: the report refused the tree without the clock pin of u_line_memory.g_bank[1].u_sram.u_wide"

# the same targets on the release 1.3 and 1.4 changes' tops
views_change = $(if $(findstring -load-reset,$@),load-reset,long-flag)
views-long-flag views-long-flag-check views-long-flag-bad clock-handoff-long-flag clock-handoff-long-flag-bad \
views-load-reset views-load-reset-check views-load-reset-bad clock-handoff-load-reset clock-handoff-load-reset-bad:
	@$(MAKE) --no-print-directory $(subst -$(views_change),,$@) VIEWS_VARIANT=$(subst -,_,$(views_change))
