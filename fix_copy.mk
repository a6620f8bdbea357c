# Releases 1.3.1 and 2.0.1 sources: the 1.3 and 2.0 copies' sources with the mends on top, each in a copy of
# its own. eco/reset_request.patch gives the 32-tap block release 2.0's core-reset rule; eco/carrier_order.patch
# counts a dropped carrier in its own cycle, in both.

FIX_RESET_PATCH := eco/reset_request.patch
FIX_ORDER_PATCH := eco/carrier_order.patch
FIX_ROOT := build/fix
FIX_COPY := $(FIX_ROOT)/copy
FIX_PATCHES := $(ECO_PATCH) $(RC_PATCH) $(FIX_RESET_PATCH) $(FIX_ORDER_PATCH)
T48_FIX_ROOT := build/t48_fix
T48_FIX_COPY := $(T48_FIX_ROOT)/copy
T48_FIX_PATCHES := $(ECO_PATCH) $(RC_PATCH) $(T48_PATCH) $(FIX_ORDER_PATCH)

.PHONY: fix-copy t48-fix-copy fix-model-test t48-fix-model-test fix-bench t48-fix-bench fix-copy-fails

# made again only when the content of a source or of a patch changes
$(FIX_ROOT)/copy.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(FIX_PATCHES) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
$(FIX_COPY)/COPY.txt: $(FIX_ROOT)/copy.hash
	python3 scripts/eco_copy.py make $(addprefix --patch ,$(FIX_PATCHES)) --copy $(FIX_COPY)
	python3 scripts/eco_copy.py check --copy $(FIX_COPY) || { rm -f $@; false; }
fix-copy: $(FIX_COPY)/COPY.txt

# the 48-tap copy writes its cases with its own model, as the 2.0 copy does
$(T48_FIX_ROOT)/copy.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(T48_FIX_PATCHES) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
$(T48_FIX_COPY)/COPY.txt: $(T48_FIX_ROOT)/copy.hash
	python3 scripts/eco_copy.py make $(addprefix --patch ,$(T48_FIX_PATCHES)) --copy $(T48_FIX_COPY)
	$(MODEL_PYTHON) $(T48_FIX_COPY)/model/generate_cases.py > $(T48_FIX_ROOT)/cases.log 2>&1 \
		|| { tail -n 20 $(T48_FIX_ROOT)/cases.log; rm -f $@; false; }
	python3 scripts/eco_copy.py check --copy $(T48_FIX_COPY) || { rm -f $@; false; }
t48-fix-copy: $(T48_FIX_COPY)/COPY.txt

fix-model-test: $(FIX_COPY)/COPY.txt
	$(MODEL_PYTHON) $(FIX_COPY)/model/test_model.py
	$(MODEL_PYTHON) $(FIX_COPY)/model/generate_cases.py --check
t48-fix-model-test: $(T48_FIX_COPY)/COPY.txt
	$(MODEL_PYTHON) $(T48_FIX_COPY)/model/test_model.py
	$(MODEL_PYTHON) $(T48_FIX_COPY)/model/generate_cases.py --check

# each copy's twelve runs as sign-off builds the bench
fix-bench: $(FIX_COPY)/COPY.txt
	$(MAKE) --no-print-directory -f tb.mk bench BENCH_SRC=$(FIX_COPY)/ BENCH_BUILD=$(FIX_COPY)/bench
t48-fix-bench: $(T48_FIX_COPY)/COPY.txt
	$(MAKE) --no-print-directory -f tb.mk bench BENCH_SRC=$(T48_FIX_COPY)/ BENCH_BUILD=$(T48_FIX_COPY)/bench

# a copy whose file list names the 1.3 copy's tmcc_decoder.sv must fail the copy's check
FIX_COPY_BAD := $(FIX_ROOT)/copy_fails
fix-copy-fails: $(FIX_COPY)/COPY.txt $(RC_COPY)/COPY.txt
	@rm -rf $(FIX_COPY_BAD) && python3 scripts/eco_copy.py make $(addprefix --patch ,$(FIX_PATCHES)) --copy $(FIX_COPY_BAD) > /dev/null
	python3 tests/cases/eco_copy_point_back.py $(FIX_COPY_BAD)/rtl/files.f tmcc_decoder.sv $(RC_COPY)/rtl/tmcc_decoder.sv
	@if python3 scripts/eco_copy.py check --copy $(FIX_COPY_BAD) > $(FIX_COPY_BAD)/check.log; then \
		echo "fix-copy-fails: a copy that names the 1.3 copy's tmcc_decoder.sv passed"; exit 1; fi
	@grep "^FAIL eco copy rtl/files.f:[0-9]*: $(RC_COPY)/rtl/tmcc_decoder.sv resolves to .*, outside the copy" $(FIX_COPY_BAD)/check.log
	@echo "fix-copy-fails: the check of the 1.3.1 copy failed on a path back to the 1.3 copy, as it must"

# the request monitor's target in read_clear.mk runs the 1.3.1 copy's bench too
bench-reset-request-fails: $(FIX_COPY)/COPY.txt
