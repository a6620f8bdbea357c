# Release 2.1 testbench: the 2.0 sources with eco/t48_166_bench.patch, correct at any core period from 6.0 to
# 7.5 ns. Every target runs at BENCH_PERIOD_NS (tb.mk, 7.5 ns unless given), and t48-166-bench-fails runs
# every bad input of the derivative's bench at 7.5 and at 6.0 ns.

T166_BENCH := $(T48_166_ROOT)/bench
# the grade's sources, which hold the bench patch
T48_166_BENCH_GRADE := $(T48_166_COPY)

.PHONY: t48-166-bench t48-166-bench-grade t48-166-bench-unpatched-fails t48-166-request-monitor \
	t48-166-bench-fails t48-166-bench-inject-fails t48-166-bench-landing-fails t48-166-bench-clip-fails \
	t48-166-bench-rc-fails t48-166-bench-reset-view-fails t48-166-bench-reset-request-fails \
	t48-166-bench-mutants-fails t48-166-bench-netlist

# the twelve runs as sign-off builds the bench, with the logs of each period kept in a folder of their own
bench_period_runs = $(MAKE) --no-print-directory -f tb.mk bench BENCH_SRC=$(1)/ BENCH_BUILD=$(1)/bench \
	BENCH_PERIOD_NS=$(BENCH_PERIOD_NS); status=$$?; \
	rm -rf $(1)/bench/$(BENCH_PERIOD_NS) && mkdir -p $(1)/bench/$(BENCH_PERIOD_NS) \
	&& cp $(1)/bench/*.log $(1)/bench/$(BENCH_PERIOD_NS)/; exit $$status

# the 2.0 RTL and top with the patched bench
t48-166-bench: $(T48_166_BENCH_COPY)/COPY.txt
	@$(call bench_period_runs,$(T48_166_BENCH_COPY))

# the grade's top with the patched bench
t48-166-bench-grade: $(T48_166_BENCH_GRADE)/COPY.txt
	@$(call bench_period_runs,$(T48_166_BENCH_GRADE))

# The 2.0 bench without the patch measures the crossing only at 7.5 ns, so reset_ahb must fail at 6.0 ns.
T166_UNPATCHED := $(T166_BENCH)/unpatched
$(T166_UNPATCHED)/obj/tb_sim: $(T48_COPY)/COPY.txt
	@mkdir -p $(T166_UNPATCHED)
	$(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(T48_COPY)/ BENCH_LIST=$(T48_COPY)/rtl/files.f \
		BENCH_BUILD=$(T166_UNPATCHED) BENCH_OPTIONS='$(BENCH_QUICK)' $@
t48-166-bench-unpatched-fails: $(T166_UNPATCHED)/obj/tb_sim
	@if $(T166_UNPATCHED)/obj/tb_sim +test=reset_ahb +period_ns=6.0 > $(T166_UNPATCHED)/reset_ahb.log 2>&1; then \
		echo "t48-166-bench-unpatched-fails: reset_ahb of the unpatched 2.0 bench passed at 6.0 ns"; exit 1; fi
	@grep -m 1 'the crossing is measured for 8 core_clk cycles in 3 hclk cycles, not at 6.000 ns' $(T166_UNPATCHED)/reset_ahb.log
	@echo "t48-166-bench-unpatched-fails: the unpatched 2.0 bench failed at 6.0 ns, as it must"

# $(call bad_input_run,FOLDER,RUN,PATTERN,NAME): FOLDER's bench must fail RUN at BENCH_PERIOD_NS with a line
# that matches the pattern in the variable PATTERN
bad_input_run = log=$(1)/$(BENCH_PERIOD_NS)/$(2).log; mkdir -p $(1)/$(BENCH_PERIOD_NS); \
	if $(1)/obj/tb_sim +test=$(2) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && ! grep -q 'BENCH FAIL' $$log; then \
		echo "$(4): $(2) passed at $(BENCH_PERIOD_NS) ns"; exit 1; fi; \
	if ! grep -q '$($(3))' $$log; then \
		echo "$(4): $(2) failed at $(BENCH_PERIOD_NS) ns without the expected message"; grep -m 3 '^ERROR' $$log; exit 1; fi; \
	echo "$(4) at $(BENCH_PERIOD_NS) ns: $$(grep -m 1 '$($(3))' $$log | cut -c 1-240)"

# $(call changed_rtl_bench,FOLDER,PATCH,FILE): the patched bench on the 2.0 RTL with PATCH applied, whose file
# list must take the changed FILE from FOLDER
changed_rtl_bench = rm -rf $(1) && mkdir -p $(1) && cp -r $(T48_166_BENCH_COPY)/rtl $(1)/rtl \
	&& patch -s -p1 -d $(1) < $(2) \
	&& sed "s|^$(T48_166_BENCH_COPY)/rtl/|$(1)/rtl/|" $(T48_166_BENCH_COPY)/rtl/files.f > $(1)/files.f \
	&& { grep -q "^$(1)/rtl/$(3)\$$" $(1)/files.f || { echo "$(1): the file list does not take the changed $(3)"; false; }; } \
	&& $(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(T48_166_BENCH_COPY)/ BENCH_LIST=$(1)/files.f \
		BENCH_BUILD=$(1) BENCH_OPTIONS='$(BENCH_QUICK)' $(1)/obj/tb_sim

# $(call older_rtl_bench,FOLDER,FILE_LIST[,OPTIONS]): the patched bench, with its top renamed to the released
# loop_canceller, on the RTL of an earlier release
older_rtl_bench = rm -rf $(1) && mkdir -p $(1) && cp -r $(T48_166_BENCH_COPY)/tb $(1)/tb \
	&& sed -i 's/^  loop_canceller_t48 dut ($$/  loop_canceller dut (/' $(1)/tb/tb_loop_canceller.sv \
	&& { grep -q '^  loop_canceller dut ($$' $(1)/tb/tb_loop_canceller.sv || { echo "$(1): the bench's top was not renamed"; false; }; } \
	&& $(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(1)/ BENCH_LIST=$(2) BENCH_BUILD=$(1) \
		BENCH_OPTIONS='$(BENCH_QUICK) $(3)' $(1)/obj/tb_sim

# every expected value that +inject_error turns wrong makes its run fail, with the message of its comparison
T166_INJECT_1 := cancelled sample [0-9]* in case cycle [0-9]* is ([-0-9]*, [-0-9]*), expected
T166_INJECT_2 := final TAP\[47\]: read [0-9a-f]* from 8bc, expected
T166_INJECT_3 := final register: read [0-9a-f]* from [0-9a-f]*, expected
T166_INJECT_4 := case AHB read of [0-9a-f]* at case cycle [0-9]* returned [0-9a-f]*, expected
T166_INJECT_5 := : read [0-9a-f]* from [0-9a-f]*, expected\|: TAP\[0\] is [0-9a-f]*, expected\| reads [0-9a-f]*, expected [0-9a-f]* (
T166_INJECT_7 := cancelled sample [0-9]* of received sample at cycle [0-9]*: [0-9a-f]*, expected
T166_INJECT_8 := TAP\[0\] read in core cycle U_t + 0 returned
T166_INJECT_9 := CLIP_COUNT read in cycle P + 1 of output (-2048, -2048) returned
t48-166-bench-inject-fails: $(T48_166_BENCH_COPY)/COPY.txt
	$(MAKE) --no-print-directory -f tb.mk bench-inject BENCH_SRC=$(T48_166_BENCH_COPY)/ \
		BENCH_BUILD=$(T48_166_BENCH_COPY)/bench BENCH_PERIOD_NS=$(BENCH_PERIOD_NS)
	@for item in $(BENCH_INJECT); do \
		run=$${item%%:*}; kind=$${item##*:}; log=$(T48_166_BENCH_COPY)/bench/$$run.inject$$kind.log; \
		case $$kind in 1) pattern='$(T166_INJECT_1)';; 2) pattern='$(T166_INJECT_2)';; 3) pattern='$(T166_INJECT_3)';; \
			4) pattern='$(T166_INJECT_4)';; 5) pattern='$(T166_INJECT_5)';; 7) pattern='$(T166_INJECT_7)';; \
			8) pattern='$(T166_INJECT_8)';; 9) pattern='$(T166_INJECT_9)';; *) pattern='no message given';; esac; \
		line=$$(grep -m 1 -e "$$pattern" $$log); \
		if [ -z "$$line" ]; then echo "t48-166-bench-inject-fails: $$run with +inject_error=$$kind failed at $(BENCH_PERIOD_NS) ns without the expected message"; \
			grep -m 3 '^ERROR' $$log; exit 1; fi; \
		printf '%-32s inject %s at %s ns: %s\n' $$run $$kind $(BENCH_PERIOD_NS) "$$(echo "$$line" | cut -c 1-160)"; \
	done

# tap 14 of each lane loaded on the falling edge
T166_LANDING := $(T166_BENCH)/landing
T166_LANDING_MESSAGE := TAP\[14\] read in core cycle U_t + 0 returned
$(T166_LANDING)/obj/tb_sim: $(T48_166_BENCH_COPY)/COPY.txt tests/cases/tap_gate_falling_edge.patch
	@$(call changed_rtl_bench,$(T166_LANDING),tests/cases/tap_gate_falling_edge.patch,filter_lane.sv)
t48-166-bench-landing-fails: $(T166_LANDING)/obj/tb_sim
	@$(call bad_input_run,$(T166_LANDING),reset_ahb,T166_LANDING_MESSAGE,t48-166-bench-landing-fails)

# a CLIP_COUNT write that loses to an output counted in its own cycle, on the 2.0 register file, and the 1.0
# RTL, where CLIP_COUNT is unmapped; on the 1.0 RTL the view reads of reset_ahb fail first and fill the
# printed errors, so ahb_protocol, which reads CLIP_COUNT at once, shows the missing register
T166_CLEAR_LOSES := $(T166_BENCH)/clear_loses
T166_CLEAR_LOSES_MESSAGE := CLIP_COUNT after a write of [0-9a-f]* performed in cycle P + 0: read [0-9a-f]* from 024, expected 00000000
$(T166_CLEAR_LOSES)/obj/tb_sim: $(T48_166_BENCH_COPY)/COPY.txt tests/cases/clip_count_clear_loses_t48.patch
	@$(call changed_rtl_bench,$(T166_CLEAR_LOSES),tests/cases/clip_count_clear_loses_t48.patch,register_file.sv)
T166_RTL_10 := $(T166_BENCH)/rtl_1.0
T166_RTL_10_MESSAGE := ^ERROR core [0-9]* ([0-9.]* ns): read of 024 ended with ERROR
$(T166_RTL_10)/obj/tb_sim: $(T48_166_BENCH_COPY)/COPY.txt
	@$(call older_rtl_bench,$(T166_RTL_10),rtl/files.f)
t48-166-bench-clip-fails: $(T166_CLEAR_LOSES)/obj/tb_sim $(T166_RTL_10)/obj/tb_sim
	@$(call bad_input_run,$(T166_CLEAR_LOSES),reset_ahb,T166_CLEAR_LOSES_MESSAGE,t48-166-bench-clip-fails)
	@$(call bad_input_run,$(T166_RTL_10),ahb_protocol,T166_RTL_10_MESSAGE,t48-166-bench-clip-fails)

# a view read that restarts its count at zero, and the 1.2 RTL, where both views are unmapped
T166_RESTART_LOSES := $(T166_BENCH)/restart_loses
T166_RESTART_LOSES_MESSAGE := CLIP_COUNT after a CLIP_COUNT_RC read in cycle R with an output counted in R + 0: read 00000000 from 024, expected 00000001
T166_RESTART_LOSES_ERRORS := ERRORS after an ERRORS_RC read in cycle R with .*: read [0-9a-f]* from 018, expected
$(T166_RESTART_LOSES)/obj/tb_sim: $(T48_166_BENCH_COPY)/COPY.txt tests/cases/read_clear_restart_loses.patch
	@$(call changed_rtl_bench,$(T166_RESTART_LOSES),tests/cases/read_clear_restart_loses.patch,register_file.sv)
T166_RTL_12 := $(T166_BENCH)/rtl_1.2
T166_RTL_12_MESSAGE := CLIP_COUNT_RC read planned for hclk edge [0-9]* (core cycle [0-9]*) was taken at edge [0-9]* with ERROR
T166_RTL_12_ERRORS := ERRORS_RC read planned for hclk edge [0-9]* (core cycle [0-9]*) was taken at edge [0-9]* with ERROR
$(T166_RTL_12)/obj/tb_sim: $(T48_166_BENCH_COPY)/COPY.txt $(ECO_COPY)/COPY.txt
	@$(call older_rtl_bench,$(T166_RTL_12),$(ECO_COPY)/rtl/files.f)
t48-166-bench-rc-fails: $(T166_RESTART_LOSES)/obj/tb_sim $(T166_RTL_12)/obj/tb_sim
	@$(call bad_input_run,$(T166_RESTART_LOSES),reset_ahb,T166_RESTART_LOSES_MESSAGE,t48-166-bench-rc-fails)
	@grep -m 1 '$(T166_RESTART_LOSES_ERRORS)' $(T166_RESTART_LOSES)/$(BENCH_PERIOD_NS)/reset_ahb.log > /dev/null \
		|| { echo "t48-166-bench-rc-fails: no ERRORS line after the restart at zero"; exit 1; }
	@$(call bad_input_run,$(T166_RTL_12),reset_ahb,T166_RTL_12_MESSAGE,t48-166-bench-rc-fails)
	@grep -m 1 '$(T166_RTL_12_ERRORS)' $(T166_RTL_12)/$(BENCH_PERIOD_NS)/reset_ahb.log > /dev/null \
		|| { echo "t48-166-bench-rc-fails: no ERRORS_RC line on the 1.2 RTL"; exit 1; }

# The short core resets on the 1.3 RTL whose AHB slave keeps the held fields through a core reset must fail.
# The 1.3 RTL itself passes reset_core at 7.5 ns, where its late performs are reads of CONFIG, and fails it at
# 6.0 ns, where some of them restart a view or land a refused TWIDDLE write. The 2.0 slave with the held fields
# kept passes, because its core performs no request that a core reset refused.
T166_RTL_13 := $(T166_BENCH)/rtl_1.3
$(T166_RTL_13)/obj/tb_sim: $(T48_166_BENCH_COPY)/COPY.txt $(RC_COPY)/COPY.txt
	@$(call older_rtl_bench,$(T166_RTL_13),$(RC_COPY)/rtl/files.f)
T166_KEEP_FIELDS := $(T166_BENCH)/keep_fields
T166_KEEP_FIELDS_MESSAGE := ERRORS_RC read after the ERRORS_RC read with a core reset of 4 cycles sampled at A + [345], .* (ERROR): returned 00020000, expected 00030000, every event since R0
$(T166_KEEP_FIELDS)/bench/obj/tb_sim: $(T48_166_BENCH_COPY)/COPY.txt $(RC_COPY)/COPY.txt tests/cases/reset_view_keep_fields.patch
	rm -rf $(T166_KEEP_FIELDS) && mkdir -p $(T166_KEEP_FIELDS) && cp -r $(RC_COPY)/rtl $(T166_KEEP_FIELDS)/rtl
	patch -s -p1 -d $(T166_KEEP_FIELDS) < tests/cases/reset_view_keep_fields.patch
	sed 's|^$(RC_COPY)/rtl/|$(T166_KEEP_FIELDS)/rtl/|' $(RC_COPY)/rtl/files.f > $(T166_KEEP_FIELDS)/files.f
	@grep -q '^$(T166_KEEP_FIELDS)/rtl/ahb_slave.sv$$' $(T166_KEEP_FIELDS)/files.f \
		|| { echo "t48-166-bench-reset-view-fails: the file list does not take the changed RTL"; exit 1; }
	@$(call older_rtl_bench,$(T166_KEEP_FIELDS)/bench,$(T166_KEEP_FIELDS)/files.f)
t48-166-bench-reset-view-fails: $(T166_RTL_13)/obj/tb_sim $(T166_KEEP_FIELDS)/bench/obj/tb_sim
	@$(call bad_input_run,$(T166_KEEP_FIELDS)/bench,reset_core,T166_KEEP_FIELDS_MESSAGE,t48-166-bench-reset-view-fails)
	@log=$(T166_RTL_13)/$(BENCH_PERIOD_NS)/reset_core.log; mkdir -p $(T166_RTL_13)/$(BENCH_PERIOD_NS); \
	$(T166_RTL_13)/obj/tb_sim +test=reset_core +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep '^short core resets across view reads and TWIDDLE writes: 1008 accesses, ' $$log || exit 1; \
	echo "the 1.3 RTL alone at $(BENCH_PERIOD_NS) ns: $$(grep -m 1 '^BENCH' $$log), $$(sed -n 's/^\([0-9]*\) errors, .*/\1/p' $$log) errors"

# the request monitor on the 1.3 RTL, which performs requests that a short core reset refused; the errors
# beyond the monitor's must be those of the same run without it
T166_REQUEST_13 := $(T166_BENCH)/request_1.3
T166_REQUEST_13_MESSAGE := ^ERROR core [0-9]* ([0-9.]* ns): the core performed a request raised [0-9.]* ns before its release
$(T166_REQUEST_13)/obj/tb_sim: $(T48_166_BENCH_COPY)/COPY.txt $(RC_COPY)/COPY.txt
	@$(call older_rtl_bench,$(T166_REQUEST_13),$(RC_COPY)/rtl/files.f,$(T166_REQUEST_13)/tb/tb_request_probe.sv)
t48-166-bench-reset-request-fails: $(T166_REQUEST_13)/obj/tb_sim $(T166_RTL_13)/obj/tb_sim
	@$(call bad_input_run,$(T166_REQUEST_13),reset_core,T166_REQUEST_13_MESSAGE,t48-166-bench-reset-request-fails)
	@log=$(T166_REQUEST_13)/$(BENCH_PERIOD_NS)/reset_core.log; plain=$(T166_RTL_13)/$(BENCH_PERIOD_NS)/reset_core_plain.log; \
	mkdir -p $(T166_RTL_13)/$(BENCH_PERIOD_NS); \
	$(T166_RTL_13)/obj/tb_sim +test=reset_core +period_ns=$(BENCH_PERIOD_NS) > $$plain 2>&1; \
	late=$$(sed -n 's/^request monitor: .*, \([0-9]*\) performed after rising before the release, \([0-9]*\) performed after their withdrawal$$/\1 + \2/p' $$log); \
	total=$$(sed -n 's/^\([0-9]*\) errors, .*/\1/p' $$log); \
	ports=$$(sed -n 's/^\([0-9]*\) errors, .*/\1/p' $$plain); \
	if [ -z "$$late" ] || [ -z "$$total" ] || [ -z "$$ports" ] || [ $$(( $$late + $$ports )) -ne $$total ]; then \
		echo "t48-166-bench-reset-request-fails: $$total errors on the 1.3 RTL, $$late from the request monitor, $$ports without it"; exit 1; fi; \
	grep '^request monitor: ' $$log; \
	echo "t48-166-bench-reset-request-fails at $(BENCH_PERIOD_NS) ns: $$total errors, $$late from the request monitor and $$ports without it"

# the request monitor on the grade's sources, which must pass at 7.5 and at 6.0 ns
T166_REQUEST_GRADE := $(T166_BENCH)/request_grade
$(T166_REQUEST_GRADE)/obj/tb_sim: $(T48_166_BENCH_GRADE)/COPY.txt
	@mkdir -p $(T166_REQUEST_GRADE)
	$(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(T48_166_BENCH_GRADE)/ BENCH_LIST=$(T48_166_BENCH_GRADE)/rtl/files.f \
		BENCH_BUILD=$(T166_REQUEST_GRADE) BENCH_OPTIONS='$(BENCH_QUICK) $(T48_166_BENCH_GRADE)/tb/tb_request_probe.sv' $@
t48-166-request-monitor: $(T166_REQUEST_GRADE)/obj/tb_sim
	@for period in 7.5 6.0; do \
		log=$(T166_REQUEST_GRADE)/reset_core_$$period.log; \
		if ! $(T166_REQUEST_GRADE)/obj/tb_sim +test=reset_core +period_ns=$$period > $$log 2>&1 \
				|| [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
			grep -m 5 '^ERROR' $$log; echo "t48-166-request-monitor: reset_core failed on the grade's sources at $$period ns"; exit 1; fi; \
		grep '^short core resets across' $$log || exit 1; \
		grep '^request monitor: [0-9]* requests high at a core release in the run, 0 performed after rising before the release, 0 performed after their withdrawal$$' $$log || exit 1; \
	done
	@echo "t48-166-request-monitor: reset_core with the request monitor passed on the grade's sources at 7.5 and 6.0 ns"

# The twelve runs on the grade's synthesized netlist (the 2.0 RTL under the grade's name) at BENCH_PERIOD_NS,
# four at a time, with no delays. The kit's cell models keep their flops in primitives that Verilator does not
# clock, so the cells come from the slow Liberty through Yosys, and only the clock gate, which has no function
# there, and the SRAMs from the kit's models. Sign-off's own gate-level check needs the final netlist as well,
# which does not exist before routing.
T166_NETLIST := $(T48_166_ROOT)/flow/synth/$(T48_166_TOP).v
T166_GATES := $(T166_BENCH)/gates
T166_CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
T166_GATE_MODELS := $(filter %_bist.v %udp.v,$(BENCH_MODELS)) $(T166_GATES)/cells.v
$(T166_GATES)/cells.v: $(T166_CELL_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@.liberty' > $(@D)/cells.log 2>&1 \
		|| { cat $(@D)/cells.log; exit 1; }
	@! grep -q '^module sg13g2_slgcp_1\b' $@.liberty || { echo "$@: the Liberty now models the clock gate"; exit 1; }
	awk '/^module sg13g2_slgcp_1 /,/^endmodule/' $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $@.gate
	@grep -q '^endmodule' $@.gate || { echo "$@: no clock gate model in the kit"; exit 1; }
	cat $@.liberty $@.gate > $@
$(T166_GATES)/obj/tb_sim: $(T48_166_COPY)/COPY.txt $(T166_NETLIST) $(T166_GATES)/cells.v
	echo $(T166_NETLIST) > $(T166_GATES)/files.f
	$(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(T48_166_COPY)/ BENCH_LIST=$(T166_GATES)/files.f \
		BENCH_BUILD=$(T166_GATES) BENCH_OPTIONS='$(BENCH_QUICK)' 'BENCH_MODELS=$(T166_GATE_MODELS)' $@
t48-166-bench-netlist: $(T166_GATES)/obj/tb_sim
	@rm -rf $(T166_GATES)/$(BENCH_PERIOD_NS) && mkdir -p $(T166_GATES)/$(BENCH_PERIOD_NS)
	@printf '%s\n' $(BENCH_RUNS) | xargs -P 4 -I RUN sh -c '$(T166_GATES)/obj/tb_sim +test=RUN +period_ns=$(BENCH_PERIOD_NS) \
		> $(T166_GATES)/$(BENCH_PERIOD_NS)/RUN.log 2>&1; true'
	@failed=0; for run in $(BENCH_RUNS); do log=$(T166_GATES)/$(BENCH_PERIOD_NS)/$$run.log; \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf '%-32s pass at %s ns\n' $$run $(BENCH_PERIOD_NS); \
		else printf '%-32s FAIL at %s ns  (%s)\n' $$run $(BENCH_PERIOD_NS) $$log; failed=1; fi; \
	done; grep -h '^FIGURE' $(T166_GATES)/$(BENCH_PERIOD_NS)/workload.log; exit $$failed

# the hand-written mutants of the 1.3 logic on the 2.0 RTL, each of which must fail reset_ahb
T166_MUTANTS := $(T166_BENCH)/mutants
t48-166-bench-mutants-fails: $(T48_166_BENCH_COPY)/COPY.txt $(RC_MUTANTS)
	@test -n "$(RC_MUTANTS)" || { echo "t48-166-bench-mutants-fails: no mutant in tests/cases/read_clear_mutants"; exit 1; }
	@status=0; \
	for mutant in $(RC_MUTANTS); do \
		name=$$(basename $$mutant .patch); folder=$(T166_MUTANTS)/$$name; \
		file=$$(sed -n 's|^+++ b/rtl/||p' $$mutant | head -n 1); mkdir -p $(T166_MUTANTS); \
		if [ ! -x $$folder/obj/tb_sim ] || [ $$mutant -nt $$folder/obj/tb_sim ] || [ $(T48_166_BENCH_COPY)/COPY.txt -nt $$folder/obj/tb_sim ]; then \
			$(call changed_rtl_bench,$$folder,$$mutant,$$file) > $(T166_MUTANTS)/$$name.make.log 2>&1 \
				|| { echo "$$name: the bench does not build"; status=1; continue; }; fi; \
		log=$$folder/$(BENCH_PERIOD_NS)/reset_ahb.log; mkdir -p $$folder/$(BENCH_PERIOD_NS); \
		if $$folder/obj/tb_sim +test=reset_ahb +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && ! grep -q 'BENCH FAIL' $$log; then \
			echo "$$name: SURVIVED, reset_ahb passed at $(BENCH_PERIOD_NS) ns"; status=1; \
		else \
			echo "$$name at $(BENCH_PERIOD_NS) ns: caught, $$(grep -c '^ERROR' $$log) errors, first: $$(grep -m 1 '^ERROR' $$log | cut -c 1-200)"; \
		fi; \
	done; \
	exit $$status

# every bad input at 7.5 and at 6.0 ns, and the unpatched bench at 6.0 ns; CI runs the bad RTL at 6.0 ns, and
# leaves out the injected errors, which need the bench's ten-minute optimised build, and the hand mutants, as it
# did for the released benches
T166_RTL_BAD_INPUTS := t48-166-bench-landing-fails t48-166-bench-clip-fails t48-166-bench-rc-fails \
	t48-166-bench-reset-view-fails t48-166-bench-reset-request-fails
T166_BAD_INPUTS := t48-166-bench-inject-fails $(T166_RTL_BAD_INPUTS) t48-166-bench-mutants-fails
t48-166-bench-fails: t48-166-bench-unpatched-fails
	@for period in 7.5 6.0; do \
		$(SUBMAKE) $(T166_BAD_INPUTS) BENCH_PERIOD_NS=$$period || exit 1; \
	done
	@echo "t48-166-bench-fails: every bad input failed the patched bench at 7.5 and at 6.0 ns, as it must"
