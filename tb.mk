# Testbench: every run in Verilator as sign-off builds it, and a short four-state run.
# The four-state simulator's command line is four_state_run in tools/tools.mk.

PDK_ROOT ?= /opt/pdk
# BENCH_SRC: folder prefix of the sources, empty for the checkout, or a patched copy's folder with a slash
BENCH_SRC ?=
BENCH_BUILD ?= build/tb
BENCH_TOP := tb_loop_canceller
BENCH_PERIOD_NS ?= 7.5
BENCH_THREADS ?= 4
BENCH_FILES := $(addprefix $(BENCH_SRC),tb/tb_pkg.sv tb/tb_ahb_master.sv tb/tb_loop_canceller.sv)
BENCH_INCLUDES := $(wildcard $(BENCH_SRC)tb/*.svh)
BENCH_RUNS := workload solve_collisions pairing_phase_a+pairing_phase_b reference_late filter_limits \
	tmcc_change ahb_protocol reset_core reset_ahb reset_ahb_write reset_release history
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_LIST ?= $(BENCH_SRC)rtl/files.f
BENCH_OPTIONS ?=
BENCH_RTL := $(shell grep -v '^[+/#]' $(BENCH_LIST))
BENCH_SIM := $(BENCH_BUILD)/obj/tb_sim

# the run and the expectation that +inject_error turns wrong in it
BENCH_INJECT := workload:1 workload:2 workload:3 workload:4 solve_collisions:1 pairing_phase_a+pairing_phase_b:1 \
	reference_late:1 filter_limits:1 tmcc_change:3 ahb_protocol:5 reset_core:5 reset_ahb:5 reset_ahb:7 \
	reset_ahb:8 reset_ahb_write:5 reset_release:1 history:5

ifndef four_state_run
include tools/tools.mk
endif

.PHONY: bench bench-inject bench-four-state bench-landing-fails

# bench_compile FILE_LIST, FOLDER[, OPTIONS]: the bench as sign-off builds it, into FOLDER/obj/tb_sim
bench_compile = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -I$(BENCH_SRC)tb \
	--top-module $(BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(2)/obj -o tb_sim $(3) \
	$(BENCH_MODELS) -f $(1) $(BENCH_FILES) > $(2)/build.log 2>&1 \
	|| (grep -A3 '%Error' $(2)/build.log | head -30; false)

$(BENCH_SIM): $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_RTL) $(BENCH_LIST) tb.mk
	@mkdir -p $(BENCH_BUILD)
	$(call bench_compile,$(BENCH_LIST),$(BENCH_BUILD),$(BENCH_OPTIONS))

# a run passes when its last line before the simulator's own report is BENCH PASS
bench: $(BENCH_SIM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s%N); \
		$(BENCH_SIM) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
		status=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v '^- ' $(BENCH_BUILD)/$$run.log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/$$run.log; then \
			printf '%-32s pass  %6d ms\n' $$run $$milliseconds; \
		else \
			printf '%-32s FAIL  %6d ms  (%s)\n' $$run $$milliseconds $(BENCH_BUILD)/$$run.log; \
			failed=1; \
		fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_BUILD)/workload.log; \
	exit $$failed

# every run must count one more error once one of its expected values is wrong
bench-inject: $(BENCH_SIM)
	@failed=0; \
	for item in $(BENCH_INJECT); do \
		run=$${item%%:*}; kind=$${item##*:}; \
		$(BENCH_SIM) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.clean.log 2>&1; \
		$(BENCH_SIM) +test=$$run +inject_error=$$kind +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.inject$$kind.log 2>&1; \
		clean=$$(sed -n 's/^\([0-9]*\) errors,.*/\1/p' $(BENCH_BUILD)/$$run.clean.log); \
		injected=$$(sed -n 's/^\([0-9]*\) errors,.*/\1/p' $(BENCH_BUILD)/$$run.inject$$kind.log); \
		if [ -n "$$clean" ] && [ -n "$$injected" ] && [ $$injected -gt $$clean ] \
				&& grep -q 'BENCH FAIL' $(BENCH_BUILD)/$$run.inject$$kind.log; then \
			printf '%-32s inject %s  fails as it should (%s errors, %s without)\n' $$run $$kind $$injected $$clean; \
		else \
			printf '%-32s inject %s  NOT CAUGHT (%s errors, %s without)\n' $$run $$kind "$$injected" "$$clean"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# The optimizer spends over ten minutes on one 21 MB function of the bench; a build that runs a single
# test to see it fail skips it (about a minute, and four times the run time).
BENCH_QUICK := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

# the landing reads of reset_ahb must fail with tap 14 of each lane loaded on the falling edge
BENCH_LANDING := $(BENCH_BUILD)/landing
bench-landing-fails:
	rm -rf $(BENCH_LANDING) && mkdir -p $(BENCH_LANDING)
	cp -r rtl $(BENCH_LANDING)/rtl
	patch -s -p1 -d $(BENCH_LANDING) < tests/cases/tap_gate_falling_edge.patch
	sed 's#^rtl/#$(BENCH_LANDING)/rtl/#' rtl/files.f > $(BENCH_LANDING)/files.f
	@if ! grep -q '^$(BENCH_LANDING)/rtl/filter_lane.sv$$' $(BENCH_LANDING)/files.f; then \
		echo "bench-landing-fails: the file list does not take the patched RTL"; exit 1; fi
	$(call bench_compile,$(BENCH_LANDING)/files.f,$(BENCH_LANDING),$(BENCH_QUICK))
	@if $(BENCH_LANDING)/obj/tb_sim +test=reset_ahb +period_ns=$(BENCH_PERIOD_NS) \
			> $(BENCH_LANDING)/reset_ahb.log 2>&1; then \
		echo "bench-landing-fails: reset_ahb passed with tap 14 loaded half a cycle early"; exit 1; fi
	@grep -q 'TAP\[14\] read in core cycle U_t + 0 returned' $(BENCH_LANDING)/reset_ahb.log
	@grep -m 2 'read in core cycle U_t' $(BENCH_LANDING)/reset_ahb.log
	@echo "bench-landing-fails: reset_ahb failed on the early tap, as it must"

$(BENCH_BUILD)/four_state.f: $(BENCH_LIST) tb.mk
	@mkdir -p $(@D)
	@{ echo +define+FUNCTIONAL; echo +incdir+$(BENCH_SRC)tb; \
		for file in $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES); do echo $$file; done; } > $@

# control outputs known after each reset alone, in four states
bench-four-state: $(BENCH_BUILD)/four_state.f $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_RTL)
	$(if $(four_state_run),,$(error tools/tools.mk has no four_state_run))
	@$(call four_state_run,$(BENCH_TOP),$(BENCH_BUILD)/four_state.f,+test=xprop +period_ns=$(BENCH_PERIOD_NS)) \
		> $(BENCH_BUILD)/four_state.log 2>&1; \
	status=$$?; \
	last=$$(grep -v 'warning' $(BENCH_BUILD)/four_state.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "four-state run: pass"; \
	else tail -n 20 $(BENCH_BUILD)/four_state.log; echo "four-state run: FAIL"; exit 1; fi
