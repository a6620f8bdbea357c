# The order-error test sits in reset_ahb of the 1.3.1 and 2.0.1 benches. The run must fail on the 1.3 RTL
# under the 1.3.1 bench and on the 2.0 RTL under the 2.0.1 bench, where an order error counts at the end of
# the cycle after its carrier, and on the 1.3.1 RTL whose check compares a carrier only with the last stored
# carrier (tests/cases/carrier_order_last_index.patch). It must pass on the 1.3.1 and 2.0.1 RTL. Each bench is
# a quick build, and make -j 2 builds and runs two at a time.
#
# On the 1.3 and 2.0 RTL the run fails on order errors alone: the order-error test's writes performed in
# P + 0 and reads performed in R - 1 of the error, and the two ERRORS_RC restart reads of the view tests that
# have CARRIER_ORDER counted in R - 1. The core-reset rule that 1.3.1 adds is checked in reset_core, not in
# this run.

ORDER_ROOT := build/fix/order_bench
ORDER_MUTANT := tests/cases/carrier_order_last_index.patch
ORDER_LATE := ERRORS after a write performed in cycle P + 0 with a dropped carrier in P + 0: read 00000001, expected 00000000
ORDER_UNSTORED := ERRORS after a write performed in cycle P + 0 with a repeated carrier in the cycle after the first in P + 1: read 00000000, expected 00000001

# order_build BENCH_COPY, FILE_LIST, FOLDER: the copy's bench on the file list, quick build
order_build = $(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(1)/ BENCH_LIST=$(2) BENCH_BUILD=$(3) \
	BENCH_OPTIONS='$(BENCH_QUICK)' $(3)/obj/tb_sim

# order_fails FOLDER, FIRST_OR_ANY, MESSAGE: reset_ahb must fail, with MESSAGE as its first error or among them
order_fails = log=$(1)/reset_ahb.log; \
	if $(1)/obj/tb_sim +test=reset_ahb +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; then \
		echo "bench-order-fails: reset_ahb passed in $(1)"; exit 1; fi; \
	if [ $(2) = first ]; then found=$$(grep -m 1 '^ERROR' $$log); else found=$$(grep -F -m 1 '$(3)' $$log); fi; \
	case "$$found" in *': $(3)') ;; *) echo "bench-order-fails: $(1) did not fail with '$(3)'"; exit 1;; esac; \
	echo "$(1): $$(sed -n 's/^\([0-9]*\) errors,.*/\1/p' $$log) errors, first: $$(grep -m 1 '^ERROR' $$log)"

# order_passes FOLDER: the whole run passes
order_passes = log=$(1)/reset_ahb.log; \
	if ! $(1)/obj/tb_sim +test=reset_ahb +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
			|| [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
		grep -m 5 '^ERROR' $$log; echo "bench-order-fails: reset_ahb failed in $(1)"; exit 1; fi; \
	echo "$(1): $$(grep '^order-error test' $$log), BENCH PASS"

.PHONY: bench-order-fails order-fails-1.3 order-fails-2.0 order-fails-last-index order-passes-1.3.1 order-passes-2.0.1

order-fails-1.3: $(FIX_COPY)/COPY.txt $(RC_COPY)/COPY.txt
	rm -rf $(ORDER_ROOT)/rtl_1.3 && mkdir -p $(ORDER_ROOT)/rtl_1.3
	$(call order_build,$(FIX_COPY),$(RC_COPY)/rtl/files.f,$(ORDER_ROOT)/rtl_1.3)
	@$(call order_fails,$(ORDER_ROOT)/rtl_1.3,any,$(ORDER_LATE))

order-fails-2.0: $(T48_FIX_COPY)/COPY.txt $(T48_COPY)/COPY.txt
	rm -rf $(ORDER_ROOT)/rtl_2.0 && mkdir -p $(ORDER_ROOT)/rtl_2.0
	$(call order_build,$(T48_FIX_COPY),$(T48_COPY)/rtl/files.f,$(ORDER_ROOT)/rtl_2.0)
	@$(call order_fails,$(ORDER_ROOT)/rtl_2.0,first,$(ORDER_LATE))

order-fails-last-index: $(FIX_COPY)/COPY.txt $(ORDER_MUTANT)
	@rm -rf $(ORDER_ROOT)/last_index && mkdir -p $(ORDER_ROOT)/last_index
	@cp -r $(FIX_COPY)/rtl $(ORDER_ROOT)/last_index/rtl
	patch -s -p1 -d $(ORDER_ROOT)/last_index < $(ORDER_MUTANT)
	sed 's#^$(FIX_COPY)/rtl/#$(ORDER_ROOT)/last_index/rtl/#' $(FIX_COPY)/rtl/files.f > $(ORDER_ROOT)/last_index/files.f
	@if ! grep -q '^$(ORDER_ROOT)/last_index/rtl/tmcc_decoder.sv$$' $(ORDER_ROOT)/last_index/files.f; then \
		echo "bench-order-fails: the file list does not take the changed RTL"; exit 1; fi
	$(call order_build,$(FIX_COPY),$(ORDER_ROOT)/last_index/files.f,$(ORDER_ROOT)/last_index/bench)
	@$(call order_fails,$(ORDER_ROOT)/last_index/bench,first,$(ORDER_UNSTORED))

order-passes-1.3.1: $(FIX_COPY)/COPY.txt
	rm -rf $(ORDER_ROOT)/rtl_1.3.1 && mkdir -p $(ORDER_ROOT)/rtl_1.3.1
	$(call order_build,$(FIX_COPY),$(FIX_COPY)/rtl/files.f,$(ORDER_ROOT)/rtl_1.3.1)
	@$(call order_passes,$(ORDER_ROOT)/rtl_1.3.1)

order-passes-2.0.1: $(T48_FIX_COPY)/COPY.txt
	rm -rf $(ORDER_ROOT)/rtl_2.0.1 && mkdir -p $(ORDER_ROOT)/rtl_2.0.1
	$(call order_build,$(T48_FIX_COPY),$(T48_FIX_COPY)/rtl/files.f,$(ORDER_ROOT)/rtl_2.0.1)
	@$(call order_passes,$(ORDER_ROOT)/rtl_2.0.1)

bench-order-fails: order-fails-1.3 order-fails-2.0 order-fails-last-index order-passes-1.3.1 order-passes-2.0.1
	@echo "bench-order-fails: reset_ahb failed on the 1.3 and 2.0 RTL and on the check against the stored carrier only, and passed on the 1.3.1 and 2.0.1 RTL, as it must"
