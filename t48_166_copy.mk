# Release 2.1 sources: the 2.0 copy's sources with eco/t48_166_bench.patch, which makes the testbench correct at
# any core period, in a bench copy of their own, and with eco/t48_166.patch on top, which names the speed
# grade's top and sets its core period, in the grade's copy

T48_166_BENCH_PATCH := eco/t48_166_bench.patch
T48_166_PATCH := eco/t48_166.patch
T48_166_ROOT := build/t48_166
T48_166_COPY := $(T48_166_ROOT)/copy
T48_166_BENCH_COPY := $(T48_166_ROOT)/bench_copy
T48_166_BENCH_PATCHES := $(ECO_PATCH) $(RC_PATCH) $(T48_PATCH) $(T48_166_BENCH_PATCH)
T48_166_PATCHES := $(T48_166_BENCH_PATCHES) $(T48_166_PATCH)

.PHONY: t48-166-copy t48-166-bench-copy

# $(call patched_copy,COPY,PATCHES): the copy's own model writes its 48-tap cases right after the patches
patched_copy = python3 scripts/eco_copy.py make $(addprefix --patch ,$(2)) --copy $(1) && \
	{ $(MODEL_PYTHON) $(1)/model/generate_cases.py > $(1).cases.log 2>&1 || { tail -n 20 $(1).cases.log; false; }; } && \
	cat $(1).cases.log && python3 scripts/eco_copy.py check --copy $(1)

# each copy is made again only when the content of a source or of a patch changes
copy_hash = mkdir -p $(dir $(1)) && sha256sum $(ECO_SOURCES) $(2) > $(1).$$$$.new \
	&& if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; else mv $(1).$$$$.new $(1); fi
$(T48_166_ROOT)/copy.hash: FORCE
	@$(call copy_hash,$@,$(T48_166_PATCHES))
$(T48_166_ROOT)/bench_copy.hash: FORCE
	@$(call copy_hash,$@,$(T48_166_BENCH_PATCHES))
$(T48_166_COPY)/COPY.txt: $(T48_166_ROOT)/copy.hash
	$(call patched_copy,$(T48_166_COPY),$(T48_166_PATCHES)) || { rm -f $@; false; }
$(T48_166_BENCH_COPY)/COPY.txt: $(T48_166_ROOT)/bench_copy.hash
	$(call patched_copy,$(T48_166_BENCH_COPY),$(T48_166_BENCH_PATCHES)) || { rm -f $@; false; }
t48-166-copy: $(T48_166_COPY)/COPY.txt
t48-166-bench-copy: $(T48_166_BENCH_COPY)/COPY.txt
