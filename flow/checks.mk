# A <check>-bad target passes only when its check refuses a faulty copy of
# the input, with the FAIL line that names the fault.

.PHONY: checks checks-bad checks-views clock-report clock-report-bad flat-timing flat-timing-bad
.PHONY: hold-share hold-share-bad floorplan-final floorplan-final-bad ir-sum ir-sum-bad
.PHONY: four-state four-state-bad scan-shift scan-shift-bad spares spares-bad floorplan-targets floorplan-targets-bad
.PHONY: gds-once-bad
.PHONY: checks-long-flag checks-long-flag-bad spares-long-flag-bad checks-load-reset checks-load-reset-bad spares-load-reset-bad

CHECK_THREADS ?= 4
checks_dir := build/checks
bad_dir := $(checks_dir)/bad

# Final databases, and the sign-off runs that extracted them. A flat check
# reads a level from its sign-off folder, or from views that checks-views
# wrote from an earlier stage (CHECK_SLICE=build/checks/views/nlm_slice_4_cts).
SLICE_DB ?= $(call folder,nlm_slice,base,results)/6_final.odb
TOP_DB ?= $(call folder,nlm_top,base,results)/6_final.odb
SLICE_SIGNOFF ?= build/signoff/nlm_slice
TOP_SIGNOFF ?= build/signoff/nlm_top
CHECK_SLICE ?= $(SLICE_SIGNOFF)
CHECK_TOP ?= $(TOP_SIGNOFF)
SLICE_CHAINS ?= $(call folder,nlm_slice,base,reports)/scan_chains.rpt
TOP_CHAINS ?= $(call folder,nlm_top,base,reports)/scan_chains.rpt
TOP_VARS ?= $(top_objects)/vars.sh
TOP_SPARES ?=
CHECK_RTL ?=
# spare flops that a change joined to the top's chains, as CHAIN=FLOPS
SCAN_JOINED ?=

# The changes on the top's metal layers, release 1.3's on release 1.2 and
# release 1.4's on release 1.3, each with the RTL of its patched copy. They
# move no cell, so the scan chains stay those of release 1.2's build. A
# change's spares are those of its own table and of the tables before it.
# $(1) variant, $(2) its tables, quoted when there are several
change_checks = TOP_DB=$(call folder,nlm_top,$(1),results)/6_final.odb TOP_SIGNOFF=build/signoff/nlm_top_$(1) \
	TOP_VARS=$(call folder,nlm_top,$(1),objects)/vars.sh TOP_SPARES=$(2) CHECK_RTL=build/$(1)/src/rtl checks_dir=build/checks_$(1)
long_flag_tables := flow/nlm_top_long_flag/patch.tsv
load_reset_tables := $(long_flag_tables) flow/nlm_top_load_reset/patch.tsv
long_flag_checks := $(call change_checks,long_flag,$(long_flag_tables))
# release 1.4's flop of cluster c17 joins chain 8
load_reset_checks := $(call change_checks,load_reset,'$(load_reset_tables)') SCAN_JOINED=8=1

checks_python := $(PYTHON_EXE)
checks_odb := openroad -python -no_splash -exit

checks_all := clock-report flat-timing hold-share floorplan-final floorplan-targets ir-sum four-state scan-shift spares

# Every check runs, whatever the others give. The -long-flag and
# -load-reset targets run the same checks on a changed top, into a folder of
# its own.
checks_change = $(subst -,_,$(patsubst checks-%,%,$(filter checks-long-flag checks-load-reset,$(patsubst %-bad,%,$@))))
checks checks-bad checks-long-flag checks-long-flag-bad checks-load-reset checks-load-reset-bad:
	@failed=""; \
	for check in $(if $(filter %-bad,$@),$(addsuffix -bad,$(checks_all)) $(if $(checks_change),spares-$(subst _,-,$(checks_change))-bad,gds-once-bad),$(checks_all)); do \
		$(MAKE) --no-print-directory $$check $(if $(checks_change),$($(checks_change)_checks)) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS"

checks-long-flag checks-long-flag-bad: long-flag-source
checks-load-reset checks-load-reset-bad: load-reset-source

# netlist and estimated parasitics of an earlier stage, for the flat checks
# before sign-off has run: make checks-views SLICE_STAGE=4_cts TOP_STAGE=4_cts
SLICE_STAGE ?= 4_cts
TOP_STAGE ?= 4_cts
checks_libs := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

checks-views:
	@mkdir -p $(checks_dir)/views
	CHECK_DB=$(call folder,nlm_slice,base,results)/$(SLICE_STAGE).odb CHECK_LIBS="$(word 1,$(checks_libs))" \
		CHECK_OUT=$(checks_dir)/views/nlm_slice_$(SLICE_STAGE) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/estimated_views.tcl
	CHECK_DB=$(call folder,nlm_top,base,results)/$(TOP_STAGE).odb \
		CHECK_LIBS="$(checks_libs) build/nlm_slice/views/nlm_slice_slow.lib" \
		CHECK_OUT=$(checks_dir)/views/nlm_top_$(TOP_STAGE) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/estimated_views.tcl

# insertion delay and skew of clk_pix over both levels, and the clock report
clock-report:
	$(checks_python) scripts/clock_report.py --top $(CHECK_TOP) --slice $(CHECK_SLICE) \
		--work $(checks_dir)/clock --report $(checks_dir)/clock_report.txt --threads $(CHECK_THREADS)

# One SRAM clock pin 100 ns late in the last run's tree, and a clock slew
# limit of 50 ps added to a copy of the constraints.
clock-report-bad:
	@mkdir -p $(bad_dir)
	@test -s $(checks_dir)/clock/clk_pix_func_slow.tsv || $(MAKE) --no-print-directory clock-report || true
	$(checks_python) tests/check_faults.py late-sink $(checks_dir)/clock/clk_pix_func_slow.tsv u_sram.u_wide/A_CLK 100 \
		$(bad_dir)/clk_pix_late.tsv
	$(checks_python) tests/check_faults.py clock-slew flow/nlm_top/func.sdc 0.05 $(bad_dir)/func.sdc
	$(checks_python) scripts/clock_report.py --tree $(bad_dir)/clk_pix_late.tsv --sdc $(bad_dir)/func.sdc \
		--work $(bad_dir) --report $(bad_dir)/clock_report.txt >$(bad_dir)/clock_report.log || true
	@cat $(bad_dir)/clock_report.log
	@grep -q '^FAIL insertion/slow: 10[0-9.]* ns .* at u_line_memory.*u_sram.u_wide/A_CLK' $(bad_dir)/clock_report.log
	@grep -q '^FAIL slew/func/slow: ' $(bad_dir)/clock_report.log
	@echo "clock-report-bad: the check refused the late SRAM clock and the slew over its limit"

# setup and hold of both levels timed flat, in both modes at slow and fast
flat-timing:
	$(checks_python) scripts/flat_timing.py --top $(CHECK_TOP) --slice $(CHECK_SLICE) \
		--work $(checks_dir)/timing --threads $(CHECK_THREADS)

# The net into one of the slice's registers with ten thousand times its
# capacitance, in a copy of the slice's slow parasitics.
flat-timing-bad:
	@mkdir -p $(bad_dir)/heavy
	@if [ -d $(CHECK_SLICE) ]; then \
		spef=$(CHECK_SLICE)/parasitics/slow_1p08V_125C.spef; netlist=$(CHECK_SLICE)/layout/final.v; \
		origin=$$($(checks_python) -c 'import json,sys; print([p for p in json.load(open(sys.argv[1]))["inputs"] if p.endswith(".odb")][0])' \
			$(CHECK_SLICE)/report.json); \
	else \
		spef=$(CHECK_SLICE).spef; netlist=$(CHECK_SLICE).v; origin=$$(cat $(CHECK_SLICE).origin); \
	fi; \
	$(checks_python) tests/check_faults.py heavy-net $$spef 10000 $(bad_dir)/heavy/slice.spef $(bad_dir)/heavy/endpoint; \
	cp $$netlist $(bad_dir)/heavy/slice.v; echo $$origin >$(bad_dir)/heavy/slice.origin
	$(checks_python) scripts/flat_timing.py --top $(CHECK_TOP) --slice $(bad_dir)/heavy/slice --modes func --corners slow \
		--work $(bad_dir)/timing --threads $(CHECK_THREADS) >$(bad_dir)/flat_timing.log || true
	@cat $(bad_dir)/flat_timing.log
	@grep '^FAIL setup/func/slow: ' $(bad_dir)/flat_timing.log | grep -F "/$$(cat $(bad_dir)/heavy/endpoint)" >/dev/null
	@echo "flat-timing-bad: the check refused the slow path into $$(cat $(bad_dir)/heavy/endpoint)"

# area of hold buffers per level
hold-share:
	$(checks_odb) scripts/hold_share.py nlm_slice=$(SLICE_DB) nlm_top=$(TOP_DB)

# a copy of the slice with delay cells added up to 9% of its cell area
hold-share-bad:
	@mkdir -p $(bad_dir)
	$(checks_odb) tests/check_faults.py delay-cells $(SLICE_DB) 9 $(bad_dir)/slice_delay_cells.odb
	$(checks_odb) scripts/hold_share.py nlm_slice=$(bad_dir)/slice_delay_cells.odb >$(bad_dir)/hold_share.log || true
	@cat $(bad_dir)/hold_share.log
	@grep -q '^FAIL hold-share/nlm_slice: ' $(bad_dir)/hold_share.log
	@echo "hold-share-bad: the check refused the added delay cells"

# the slice's utilisation and the channels between the slices
floorplan-final:
	$(checks_odb) scripts/floorplan_final.py $(SLICE_DB) $(TOP_DB)

# a copy of the top with u_slice0 moved 10 um west, which widens a channel
floorplan-final-bad:
	@mkdir -p $(bad_dir)
	$(checks_odb) tests/check_faults.py move-slice $(TOP_DB) u_slice0 10 $(bad_dir)/top_slice_moved.odb
	$(checks_odb) scripts/floorplan_final.py $(SLICE_DB) $(bad_dir)/top_slice_moved.odb >$(bad_dir)/floorplan_final.log || true
	@cat $(bad_dir)/floorplan_final.log
	@grep -q '^FAIL channel/u_slice0-u_slice1: ' $(bad_dir)/floorplan_final.log
	@echo "floorplan-final-bad: the check refused the wide channel"

# The top's outline, pins, layers, macros, keep-outs and chains, as
# check-floorplan-top holds them at placement. The chains that pass through
# the slices are traced in the slice's own database.
floorplan-targets:
	$(checks_odb) scripts/check_floorplan.py nlm_top $(TOP_DB) $(top_objects)/vars.sh --slice $(SLICE_DB)

# copies of the top with chain 9 open at u_slice3's ring scan output, and
# with the die one row taller than the frozen outline
floorplan-targets-bad:
	@mkdir -p $(bad_dir)
	$(checks_odb) tests/check_faults.py open-pin $(TOP_DB) u_slice3 'scan_out[2]' $(bad_dir)/top_chain_open.odb
	$(checks_odb) tests/check_faults.py taller-die $(TOP_DB) 1 $(bad_dir)/top_taller.odb
	@for fault in chain_open taller; do \
		$(checks_odb) scripts/check_floorplan.py nlm_top $(bad_dir)/top_$$fault.odb $(top_objects)/vars.sh --slice $(SLICE_DB) \
			>$(bad_dir)/floorplan_targets_$$fault.log 2>&1 || true; \
		grep '^FAIL' $(bad_dir)/floorplan_targets_$$fault.log || true; \
	done
	@grep -q '^FAIL chain scan_in\[9\]: .*, open at u_slice3/scan_out\[2\]' $(bad_dir)/floorplan_targets_chain_open.log
	@grep -q '^FAIL outline 2959.68 x 1674.54 um, frozen at 2959.68 x 1670.76' $(bad_dir)/floorplan_targets_taller.log
	@echo "floorplan-targets-bad: the check refused chain 9 open behind u_slice3 and the taller die"

# static IR drop of both levels added per rail
ir-sum:
	$(checks_python) scripts/ir_sum.py --slice $(SLICE_SIGNOFF)/report.json --top $(TOP_SIGNOFF)/report.json

# made-up reports in which the top's VDD drop is over its share
ir-sum-bad:
	@mkdir -p $(bad_dir)
	$(checks_python) scripts/ir_sum.py --slice tests/cases/checks/ir_slice.json --top tests/cases/checks/ir_top_over.json \
		>$(bad_dir)/ir_sum.log || true
	@cat $(bad_dir)/ir_sum.log
	@grep -q '^FAIL ir-sum/VDD: ' $(bad_dir)/ir_sum.log
	@echo "ir-sum-bad: the check refused the drop over 3%"

# No control output unknown after reset, RTL in Icarus. The files in
# CHECK_RTL replace the design's of the same name.
check_rtl = $(wildcard $(CHECK_RTL)/*.sv)
four-state:
	$(if $(CHECK_RTL),@test -n "$(check_rtl)" || { echo "FAIL four-state: no RTL in $(CHECK_RTL)"; exit 1; })
	scripts/four_state.sh $(checks_dir)/four_state $(check_rtl)

# an RTL copy in which m_axis_tlast has no reset value
four-state-bad:
	@mkdir -p $(bad_dir)/four_state
	$(if $(CHECK_RTL),@test -n "$(check_rtl)" || { echo "FAIL four-state: no RTL in $(CHECK_RTL)"; exit 1; })
	$(checks_python) tests/check_faults.py no-reset $(or $(CHECK_RTL),rtl)/nlm_stream_out.sv m_axis_tlast $(bad_dir)/four_state/nlm_stream_out.sv
	scripts/four_state.sh $(bad_dir)/four_state $(check_rtl) $(bad_dir)/four_state/nlm_stream_out.sv >$(bad_dir)/four_state.log || true
	@cat $(bad_dir)/four_state.log
	@grep -q '^FAIL four-state m_axis_tlast: ' $(bad_dir)/four_state.log
	@echo "four-state-bad: the check refused the unknown m_axis_tlast"

# scan shift through every chain of both final netlists
scan-shift:
	@status=0; \
	$(checks_python) scripts/scan_shift.py --level nlm_slice --slice $(CHECK_SLICE) --slice-chains $(SLICE_CHAINS) \
		--work $(checks_dir)/scan_slice || status=1; \
	$(checks_python) scripts/scan_shift.py --level nlm_top --slice $(CHECK_SLICE) --top $(CHECK_TOP) \
		--slice-chains $(SLICE_CHAINS) --top-chains $(TOP_CHAINS) $(addprefix --joined ,$(SCAN_JOINED)) \
		--work $(checks_dir)/scan_top || status=1; \
	exit $$status

# a copy of the slice's netlist with chain 1 cut at its last flop
scan-shift-bad:
	@mkdir -p $(bad_dir)/cut
	@if [ -d $(CHECK_SLICE) ]; then \
		netlist=$(CHECK_SLICE)/layout/final.v; \
		origin=$$($(checks_python) -c 'import json,sys; print([p for p in json.load(open(sys.argv[1]))["inputs"] if p.endswith(".odb")][0])' \
			$(CHECK_SLICE)/report.json); \
	else \
		netlist=$(CHECK_SLICE).v; origin=$$(cat $(CHECK_SLICE).origin); \
	fi; \
	$(checks_python) tests/check_faults.py cut-chain $$netlist $(SLICE_CHAINS) 1 $(bad_dir)/cut/slice.v; \
	echo $$origin >$(bad_dir)/cut/slice.origin
	$(checks_python) scripts/scan_shift.py --level nlm_slice --slice $(bad_dir)/cut/slice --slice-chains $(SLICE_CHAINS) \
		--work $(bad_dir)/scan_slice >$(bad_dir)/scan_shift.log || true
	@cat $(bad_dir)/scan_shift.log
	@grep -q '^FAIL nlm_slice/chain 1: ' $(bad_dir)/scan_shift.log
	@grep -q '^PASS nlm_slice/chain 0: ' $(bad_dir)/scan_shift.log
	@echo "scan-shift-bad: the check refused the cut chain"

# spare cells of both levels: the mix of each cluster, ties, open outputs,
# clock pins and the distance from every register to a cluster, and the
# connections of the spares that a change's table names (TOP_SPARES)
spares:
	$(checks_odb) scripts/spare_check.py --report $(checks_dir)/spares.txt $(foreach table,$(TOP_SPARES),--used nlm_top=$(table)) \
		nlm_slice=$(SLICE_DB),$(slice_objects)/vars.sh nlm_top=$(TOP_DB),$(TOP_VARS)

# a copy of the slice without its cluster c05
spares-bad:
	@mkdir -p $(bad_dir)
	$(checks_odb) tests/check_faults.py drop-cluster $(SLICE_DB) c05 $(bad_dir)/slice_without_c05.odb
	$(checks_odb) scripts/spare_check.py nlm_slice=$(bad_dir)/slice_without_c05.odb,$(slice_objects)/vars.sh \
		>$(bad_dir)/spares.log || true
	@cat $(bad_dir)/spares.log
	@grep -q '^FAIL spares/nlm_slice/reach: ' $(bad_dir)/spares.log
	@echo "spares-bad: the check refused the slice without cluster c05"

# The changed top without the change's tables, where the check must name a
# used spare, and with a copy of the change's own table in which the first
# spare input is put on the net of another row.
spares-long-flag-bad: spares_change := long_flag
spares-load-reset-bad: spares_change := load_reset
spares_tables = $($(spares_change)_tables)
spares_earlier = $(filter-out $(lastword $(spares_tables)),$(spares_tables))
spares_db = $(call folder,nlm_top,$(spares_change),results)/6_final.odb
spares_vars = $(call folder,nlm_top,$(spares_change),objects)/vars.sh
spares-long-flag-bad spares-load-reset-bad:
	@mkdir -p $(bad_dir)
	@awk -F'\t' '!/^#/ && $$1 ~ /^spare_/ {print $$1}' $(spares_tables) | sort -u >$(bad_dir)/$(spares_change)_spares.txt
	@test -s $(bad_dir)/$(spares_change)_spares.txt
	$(checks_odb) scripts/spare_check.py nlm_top=$(spares_db),$(spares_vars) >$(bad_dir)/spares_$(spares_change).log || true
	@cat $(bad_dir)/spares_$(spares_change).log
	@grep -E '^FAIL spares/nlm_top/(ties|outputs): ' $(bad_dir)/spares_$(spares_change).log | grep -F -f $(bad_dir)/$(spares_change)_spares.txt >/dev/null
	@echo "$@: the check refused the used spares without the change's table$(if $(word 2,$(spares_tables)),s)"
	$(checks_python) tests/check_faults.py wrong-net $(lastword $(spares_tables)) $(bad_dir)/$(spares_change)_wrong_net.tsv $(bad_dir)/$(spares_change)_wrong_net.row
	$(checks_odb) scripts/spare_check.py $(foreach table,$(spares_earlier),--used nlm_top=$(table) )--used nlm_top=$(bad_dir)/$(spares_change)_wrong_net.tsv nlm_top=$(spares_db),$(spares_vars) \
		>$(bad_dir)/spares_wrong_net.log || true
	@cat $(bad_dir)/spares_wrong_net.log
	@grep '^FAIL spares/nlm_top/used: ' $(bad_dir)/spares_wrong_net.log | grep -F -f $(bad_dir)/$(spares_change)_wrong_net.row >/dev/null
	@echo "$@: the check refused the table's row $$(cat $(bad_dir)/$(spares_change)_wrong_net.row)"

# The final GDS step of the top on a copy of its merged GDS in which one
# copy of RM_IHPSG13_1P_CTRL, a cell that both SRAM layouts hold, carries a
# Metal1 square more than the kit's definition. The step must refuse to
# write, because dropping that copy would change the layout.
gds-once-bad:
	@mkdir -p $(bad_dir)
	@rm -f $(bad_dir)/final_extra.gds
	$(checks_python) tests/check_faults.py extra-shape $(top)/6_1_merged.gds RM_IHPSG13_1P_CTRL 8/0 $(bad_dir)/merged_extra.gds
	$(checks_python) scripts/gds_once.py $(top_objects)/vars.sh --merged $(bad_dir)/merged_extra.gds \
		--out $(bad_dir)/final_extra.gds --threads $(CHECK_THREADS) >$(bad_dir)/gds_once.log 2>&1 || true
	@grep 'FAIL' $(bad_dir)/gds_once.log || true
	@grep -q '^gds_once: FAIL RM_IHPSG13_1P_CTRL: its other copies add geometry on 1 layers' $(bad_dir)/gds_once.log
	@test ! -e $(bad_dir)/final_extra.gds
	@echo "gds-once-bad: the step refused the copy of RM_IHPSG13_1P_CTRL with the extra square"
