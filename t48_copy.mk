# Release 2.0 sources: the 1.3 copy's sources with eco/t48.patch on top, in a copy of their own

T48_PATCH := eco/t48.patch
T48_ROOT := build/t48
T48_COPY := $(T48_ROOT)/copy

.PHONY: t48-copy t48-model-test t48-cases-fails t48-bench t48-copy-fails t48-function

# Made again only when the content of a source or of a patch changes. The copy's own model writes its
# 48-tap cases over the 32-tap ones right after the patches, because the patch would carry some 6 MB of them.
$(T48_ROOT)/copy.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(RC_PATCH) $(T48_PATCH) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
$(T48_COPY)/COPY.txt: $(T48_ROOT)/copy.hash
	python3 scripts/eco_copy.py make --patch $(ECO_PATCH) --patch $(RC_PATCH) --patch $(T48_PATCH) --copy $(T48_COPY)
	$(MODEL_PYTHON) $(T48_COPY)/model/generate_cases.py > $(T48_ROOT)/cases.log 2>&1 \
		|| { tail -n 20 $(T48_ROOT)/cases.log; rm -f $@; false; }
	@cat $(T48_ROOT)/cases.log
	python3 scripts/eco_copy.py check --copy $(T48_COPY) || { rm -f $@; false; }
t48-copy: $(T48_COPY)/COPY.txt

# the copy's model tests, and its cases against a fresh generation from its model
t48-model-test: $(T48_COPY)/COPY.txt
	$(MODEL_PYTHON) $(T48_COPY)/model/test_model.py
	$(MODEL_PYTHON) $(T48_COPY)/model/generate_cases.py --check

# the checkout's 32-tap cases must each fail the copy's case check
T48_CASES_BAD := $(T48_ROOT)/cases_fails
t48-cases-fails: $(T48_COPY)/COPY.txt
	@rm -rf $(T48_CASES_BAD) && mkdir -p $(T48_CASES_BAD)
	@if $(MODEL_PYTHON) $(T48_COPY)/model/generate_cases.py --check --out tests/cases > $(T48_CASES_BAD)/check.log 2>&1; then \
		echo "t48-cases-fails: the 32-tap cases passed the check of the 48-tap copy"; exit 1; fi
	@total=$$(grep -c '^[a-z_]*: ' $(T48_CASES_BAD)/check.log); differ=$$(grep -c '^[a-z_]*: differs$$' $(T48_CASES_BAD)/check.log); \
	if [ $$total -ne 7 ] || [ $$differ -ne 7 ]; then \
		echo "t48-cases-fails: $$differ of $$total cases differ, expected 7 of 7"; cat $(T48_CASES_BAD)/check.log; exit 1; fi
	@grep '^tests/cases/workload/config.hex: differs from line 1$$' $(T48_CASES_BAD)/check.log
	@echo "t48-cases-fails: the copy's case check failed on every 32-tap case, as it must"

# the copy's twelve runs as sign-off builds the bench, at the copy's default of 48 taps
t48-bench: $(T48_COPY)/COPY.txt
	$(MAKE) --no-print-directory -f tb.mk bench BENCH_SRC=$(T48_COPY)/ BENCH_BUILD=$(T48_COPY)/bench

# the request monitor's target in read_clear.mk runs the copy's bench too
bench-reset-request-fails: $(T48_COPY)/COPY.txt

# a 2.0 copy whose file list names the checkout's register_file.sv, and one that names the 1.3 copy's, must
# each fail the copy's check
T48_COPY_BAD := $(T48_ROOT)/copy_fails
t48-copy-fails: $(T48_COPY)/COPY.txt $(RC_COPY)/COPY.txt
	@for target in rtl/register_file.sv $(RC_COPY)/rtl/register_file.sv; do \
		rm -rf $(T48_COPY_BAD) && python3 scripts/eco_copy.py make --patch $(ECO_PATCH) --patch $(RC_PATCH) \
			--patch $(T48_PATCH) --copy $(T48_COPY_BAD) > /dev/null || exit 1; \
		python3 tests/cases/eco_copy_point_back.py $(T48_COPY_BAD)/rtl/files.f register_file.sv $$target || exit 1; \
		if python3 scripts/eco_copy.py check --copy $(T48_COPY_BAD) > $(T48_COPY_BAD)/check.log; then \
			echo "t48-copy-fails: a copy that names $$target passed"; exit 1; fi; \
		grep "^FAIL eco copy rtl/files.f:[0-9]*: $$target resolves to .*, outside the copy" $(T48_COPY_BAD)/check.log || exit 1; \
	done
	@echo "t48-copy-fails: the check of the 2.0 copy failed on a path back to the checkout and to the 1.3 copy, as it must"

# sign-off's function checks on the copy
t48-function: $(T48_COPY)/COPY.txt
	signoff run signoff/loop_canceller_t48.toml --only lock,design,bench,coverage,mutants --out build/signoff/t48_function -j 4
