# LVS of a merged GDS, where the slices and SRAMs are drawn, by the kit's
# KLayout deck against a netlist that write_cdl makes from the routed
# databases. Not part of make signoff or CI.
#   make merged-lvs GDS=build/nlm_top/results/ihp-sg13g2/nlm_top/long_flag/6_final.gds
#   make merged-lvs GDS=build/nlm_slice/results/ihp-sg13g2/nlm_slice/base/6_final.gds

.PHONY: merged-lvs merged-lvs-bad

LVS_THREADS ?= 4
LVS_SLICE ?= $(call folder,nlm_slice,base,results)/6_final.odb

lvs_level = $(notdir $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(1))))))
lvs_variant = $(notdir $(patsubst %/,%,$(dir $(1))))

merged-lvs: GDS ?= $(call folder,nlm_top,base,results)/6_final.gds
merged-lvs: OUT ?= build/lvs/$(call lvs_level,$(GDS))_$(call lvs_variant,$(GDS))
merged-lvs:
	$(PYTHON_EXE) scripts/merged_lvs.py all --gds $(GDS) --out $(OUT) --slice $(LVS_SLICE) --threads $(LVS_THREADS)

# Two data nets swapped at one SRAM in a copy of the reference netlist must
# leave exactly those two nets of the top unmatched, named in the FAIL line.
# The extraction of the GDS is shared with make merged-lvs.
lvs_bad := build/lvs/bad
lvs_bad_gds := $(call folder,nlm_top,base,results)/6_final.gds
lvs_bad_sram := u_line_memory.g_bank[2].u_sram.u_wide
merged-lvs-bad:
	@rm -rf $(lvs_bad)
	@mkdir -p $(lvs_bad)
	@if $(PYTHON_EXE) scripts/merged_lvs.py all --gds $(lvs_bad_gds) --out $(lvs_bad) --slice $(LVS_SLICE) \
		--threads $(LVS_THREADS) --fault '$(lvs_bad_sram) A_DIN[5] A_DIN[6]' >$(lvs_bad)/run.log 2>&1; then \
		cat $(lvs_bad)/run.log; echo "merged-lvs-bad: the comparison passed the faulty netlist"; exit 1; fi
	@cat $(lvs_bad)/run.log
	@test $$(grep -c '^FAIL' $(lvs_bad)/summary) -eq 1
	@nets=$$(sed -n 's/^merged lvs: fault, nets \([^ ]*\) and \([^ ]*\) swapped at .*/\1 \2/p' $(lvs_bad)/run.log); \
	test -n "$$nets"; \
	line=$$(grep '^FAIL NLM_TOP: NoMatch, 2 nets unmatched ' $(lvs_bad)/summary); \
	for net in $$nets; do echo "$$line" | grep -iqE "/$$net[,)]" || exit 1; done
	@echo "merged-lvs-bad: the comparison refused the nets swapped at $(lvs_bad_sram)"
