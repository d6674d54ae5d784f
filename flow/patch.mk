.PHONY: long-flag-source long-flag-source-bad load-reset-source load-reset-source-bad

# release 1.3's patched sources
long_flag := build/long_flag
long_flag_patch := eco/long_flag.patch
long_flag_copied := rtl model tb tests design.json

# Applies patch $(1) in folder $(2) for target $(3). An offset or fuzz fails
# as well as a rejected hunk, because the sources that the patch was written
# on are frozen.
define apply_patch
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(2) -i $(abspath $(1)) >$(2).patch.log 2>&1 \
		&& ! grep -E 'offset|fuzz|FAILED|ignored|Reversed|reject' $(2).patch.log \
		|| { cat $(2).patch.log; echo "$(3): FAIL $(1) does not apply cleanly to $(2)"; exit 1; }
endef

# The copy is laid anew when the content of the patch, the generator, this
# file or a copied source differs from the stamp. frozen_model holds the
# frozen model with the patched tests, which must fail there.
long-flag-source:
	@mkdir -p $(long_flag)
	@find $(long_flag_copied) $(long_flag_patch) scripts/long_flag_design.py flow/patch.mk -type f \
		! -path '*/__pycache__/*' -print0 | LC_ALL=C sort -z | xargs -0 sha256sum >$(long_flag)/stamp.new
	@if [ -f $(long_flag)/design.json ] && [ -f $(long_flag)/design_frozen_rtl.json ] \
		&& cmp -s $(long_flag)/stamp.new $(long_flag)/stamp; then \
		echo "long-flag-source: inputs unchanged"; \
		rm $(long_flag)/stamp.new; \
	else \
		rm -rf $(long_flag)/src $(long_flag)/frozen_model $(long_flag)/stamp $(long_flag)/design.json $(long_flag)/design_frozen_rtl.json; \
		mkdir -p $(long_flag)/src; \
		rsync -a --exclude __pycache__ $(long_flag_copied) $(long_flag)/src/; \
		$(call apply_patch,$(long_flag_patch),$(long_flag)/src,long-flag-source); \
		cat $(long_flag)/src.patch.log; \
		mkdir -p $(long_flag)/frozen_model; \
		rsync -a --exclude __pycache__ model $(long_flag)/src/tests $(long_flag)/frozen_model/; \
		python3 scripts/long_flag_design.py --copy $(long_flag)/src --out $(long_flag)/design.json; \
		python3 scripts/long_flag_design.py --copy $(long_flag)/src --frozen-rtl --out $(long_flag)/design_frozen_rtl.json; \
		mv $(long_flag)/stamp.new $(long_flag)/stamp; \
	fi

# the patch on a copy whose stream input has one line more at its top
long-flag-source-bad:
	@rm -rf build/long_flag_bad
	@mkdir -p build/long_flag_bad/src
	@rsync -a --exclude __pycache__ $(long_flag_copied) build/long_flag_bad/src/
	@sed -i '1i // shifted' build/long_flag_bad/src/rtl/nlm_stream_in.sv
	@if ( $(call apply_patch,$(long_flag_patch),build/long_flag_bad/src,long-flag-source) ) >build/long_flag_bad/apply.log 2>&1; then \
		cat build/long_flag_bad/apply.log; \
		echo "long-flag-source-bad: FAIL the patch applied to a shifted copy"; \
		exit 1; \
	fi
	@grep 'offset' build/long_flag_bad/apply.log
	@grep 'long-flag-source: FAIL $(long_flag_patch) does not apply cleanly' build/long_flag_bad/apply.log
	@echo "long-flag-source-bad: pass, the shifted copy was refused"

# Release 1.4's patched sources: release 1.3's patch, then its own, on a
# copy of the frozen sources. design_release13_rtl.json runs this copy's
# bench, model and tests on release 1.3's RTL.
load_reset := build/load_reset
load_reset_patch := eco/load_reset.patch
load_reset_config := flow/nlm_top_load_reset/config.mk

load-reset-source: long-flag-source
	@mkdir -p $(load_reset)
	@find $(long_flag_copied) $(long_flag_patch) $(load_reset_patch) $(load_reset_config) scripts/long_flag_design.py flow/patch.mk \
		-type f ! -path '*/__pycache__/*' -print0 | LC_ALL=C sort -z | xargs -0 sha256sum >$(load_reset)/stamp.new
	@if [ -f $(load_reset)/design.json ] && [ -f $(load_reset)/design_release13_rtl.json ] \
		&& cmp -s $(load_reset)/stamp.new $(load_reset)/stamp; then \
		echo "load-reset-source: inputs unchanged"; \
		rm $(load_reset)/stamp.new; \
	else \
		rm -rf $(load_reset)/src $(load_reset)/stamp $(load_reset)/design.json $(load_reset)/design_release13_rtl.json; \
		mkdir -p $(load_reset)/src; \
		rsync -a --exclude __pycache__ $(long_flag_copied) $(load_reset)/src/; \
		$(call apply_patch,$(long_flag_patch),$(load_reset)/src,load-reset-source); \
		cat $(load_reset)/src.patch.log; \
		$(call apply_patch,$(load_reset_patch),$(load_reset)/src,load-reset-source); \
		cat $(load_reset)/src.patch.log; \
		python3 scripts/long_flag_design.py --design $(load_reset)/src/design.json --copy $(load_reset)/src \
			--config $(load_reset_config) --out $(load_reset)/design.json; \
		python3 scripts/long_flag_design.py --design $(load_reset)/src/design.json --copy $(load_reset)/src \
			--config $(load_reset_config) --rtl $(long_flag)/src --out $(load_reset)/design_release13_rtl.json; \
		mv $(load_reset)/stamp.new $(load_reset)/stamp; \
	fi

# Release 1.4's patch on a copy that holds release 1.3's, with one line more
# at the top of the first file that release 1.4's patch changes. A hunk at
# the top of a file fails outright, and one further down is found at an offset.
load-reset-source-bad:
	@rm -rf build/load_reset_bad
	@mkdir -p build/load_reset_bad/src
	@rsync -a --exclude __pycache__ $(long_flag_copied) build/load_reset_bad/src/
	@$(call apply_patch,$(long_flag_patch),build/load_reset_bad/src,load-reset-source-bad)
	@shifted=$$(sed -n 's|^+++ b/||p' $(load_reset_patch) | head -1); \
		test -f "build/load_reset_bad/src/$$shifted" || { echo "load-reset-source-bad: FAIL no file to shift in $(load_reset_patch)"; exit 1; }; \
		sed -i '1i // shifted' build/load_reset_bad/src/$$shifted; \
		echo "load-reset-source-bad: $$shifted shifted by one line"
	@if ( $(call apply_patch,$(load_reset_patch),build/load_reset_bad/src,load-reset-source) ) >build/load_reset_bad/apply.log 2>&1; then \
		cat build/load_reset_bad/apply.log; \
		echo "load-reset-source-bad: FAIL the patch applied to a shifted copy"; \
		exit 1; \
	fi
	@grep -E 'offset|FAILED' build/load_reset_bad/apply.log
	@grep 'load-reset-source: FAIL $(load_reset_patch) does not apply cleanly' build/load_reset_bad/apply.log
	@echo "load-reset-source-bad: pass, the shifted copy was refused"
