.PHONY: long-flag-source long-flag-source-bad

# release 1.3's patched sources
long_flag := build/long_flag
long_flag_patch := eco/long_flag.patch
long_flag_copied := rtl model tb tests design.json

# Applies patch $(1) in folder $(2). An offset or fuzz fails as well as a
# rejected hunk, because the sources that the patch was written on are frozen.
define apply_patch
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(2) -i $(abspath $(1)) >$(2).patch.log 2>&1 \
		&& ! grep -E 'offset|fuzz|FAILED|ignored|Reversed|reject' $(2).patch.log \
		|| { cat $(2).patch.log; echo "long-flag-source: FAIL $(1) does not apply cleanly to $(2)"; exit 1; }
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
		$(call apply_patch,$(long_flag_patch),$(long_flag)/src); \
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
	@if ( $(call apply_patch,$(long_flag_patch),build/long_flag_bad/src) ) >build/long_flag_bad/apply.log 2>&1; then \
		cat build/long_flag_bad/apply.log; \
		echo "long-flag-source-bad: FAIL the patch applied to a shifted copy"; \
		exit 1; \
	fi
	@grep 'offset' build/long_flag_bad/apply.log
	@grep 'long-flag-source: FAIL $(long_flag_patch) does not apply cleanly' build/long_flag_bad/apply.log
	@echo "long-flag-source-bad: pass, the shifted copy was refused"
