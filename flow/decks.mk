# The top's sign-off DRC decks and the kit's antenna decks, with and without
# diode credit, on a merged GDS in which the slices and SRAMs are drawn. Not
# part of make signoff or CI: the maximal rule set alone takes about two hours.
#   make merged-decks GDS=build/nlm_top/results/ihp-sg13g2/nlm_top/long_flag/6_final.gds OUT=build/decks/long_flag

.PHONY: merged-decks merged-decks-bad

DECKS_THREADS ?= 6
DECKS_SIGNOFF ?= build/signoff/nlm_top/drc

merged-decks: GDS ?= $(call folder,nlm_top,base,results)/6_final.gds
merged-decks: OUT ?= build/decks/$(notdir $(patsubst %/,%,$(dir $(GDS))))
merged-decks:
	@test -s $(DECKS_SIGNOFF)/back.log.cmd || { echo "merged-decks: run make signoff-top first ($(DECKS_SIGNOFF))"; exit 1; }
	$(PYTHON_EXE) scripts/merged_decks.py all --gds $(GDS) --out $(OUT) --decks $(DECKS_SIGNOFF) \
		--threads $(DECKS_THREADS) $(if $(DECKS),--only "$(DECKS)")

# Two Metal1 squares 0.12 um apart drawn into a copy of the slice's GDS must
# give one M1.b item at their place, in the table and in the FAIL line.
decks_bad := build/decks/bad
merged-decks-bad:
	@test -s $(DECKS_SIGNOFF)/back.log.cmd || { echo "merged-decks-bad: run make signoff-top first"; exit 1; }
	@rm -rf $(decks_bad)
	@mkdir -p $(decks_bad)
	$(PYTHON_EXE) scripts/merged_decks.py fault --gds $(call folder,nlm_slice,base,results)/6_final.gds \
		--out $(decks_bad)/nlm_slice_m1b.gds | tee $(decks_bad)/fault.log
	@if $(PYTHON_EXE) scripts/merged_decks.py all --gds $(decks_bad)/nlm_slice_m1b.gds --out $(decks_bad)/run \
		--decks $(DECKS_SIGNOFF) --threads 2 --only back >$(decks_bad)/run.log 2>&1; then \
		cat $(decks_bad)/run.log; echo "merged-decks-bad: the decks passed the faulty copy"; exit 1; fi
	@cat $(decks_bad)/run.log
	@place=$$(sed -n 's/.* apart at \(([^)]*)\) .*/\1/p' $(decks_bad)/fault.log); \
	grep -qF "FAIL back M1.b: 1 item outside the kit's SRAMs, first at $$place" $(decks_bad)/run.log
	@grep -Eq '^back +M1\.b +1 +0 +0 +0 +0 +1$$' $(decks_bad)/run/table.rst
	@echo "merged-decks-bad: the decks refused the Metal1 spacing fault in the slice's GDS"
