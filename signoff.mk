SCRIPTS_BUILD ?= build/scripts
# a comma inside a call's argument
, := ,
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
SIGNOFF_JOBS ?= 8
# --release for a release run, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# the routed layout as sign-off reads it
FINAL_LAYOUT = $(SIGNED)
FINAL_NETLIST ?= $(HANDOFF)/$(TOP).v

.PHONY: scan-shift scan-shift-fails spares-checks-fails four-state four-state-fails route-ratio route-ratio-fails clock-report clock-report-fails \
	reset-trunk reset-trunk-fails signoff signoff-scripts ci

# scan shift through every chain: $(call scan_shift,NETLIST,LOG)
SCAN_NETLIST ?= $(PLACED).v
SCAN_REPORT ?= $(SCAN).log
scan_shift = $(if $(four_state_run),,$(error tools/tools.mk has no four_state_run)) \
	mkdir -p $(SCRIPTS_BUILD)/scan_shift; \
	lengths=$$(python3 scripts/scan_chains.py --report $(SCAN_REPORT) --netlist $(1) $(if $(SPARES),--spares $(SPARES))) || exit 1; \
	sed 's/^  loop_canceller dut /  $(TOP) dut /' scripts/scan_shift_tb.sv > $(2).tb.sv; \
	printf '%s\n' $(2).tb.sv $(1) $(KIT_MODELS) > $(2).f; \
	$(call four_state_run,scan_shift_tb,$(2).f,$$lengths) > $(2) 2>&1; \
	status=$$?; grep '^chain\|^SCAN' $(2); \
	test $$status -eq 0 && test "$$(grep '^SCAN' $(2) | tail -n 1 | cut -c1-9)" = "SCAN PASS"

scan-shift: $(PLACED).odb
	@$(call scan_shift,$(SCAN_NETLIST),$(SCRIPTS_BUILD)/scan_shift/shift.log)

# one flop of chain 3 bypassed, so the chain comes out one cycle early
scan-shift-fails: $(PLACED).odb
	@mkdir -p $(SCRIPTS_BUILD)/scan_shift
	python3 tests/cases/scan_chain_skip.py $(PLACED).v $(SCRIPTS_BUILD)/scan_shift/skipped.v
	@if ($(call scan_shift,$(SCRIPTS_BUILD)/scan_shift/skipped.v,$(SCRIPTS_BUILD)/scan_shift/skipped.log)) > /dev/null; then \
		echo "scan-shift-fails: the shift passed on a broken chain"; exit 1; fi
	@grep -q '^chain 3: length [0-9]*, measured [0-9]*, [1-9]' $(SCRIPTS_BUILD)/scan_shift/skipped.log
	@grep -q '^SCAN FAIL: 1 of 9 chains' $(SCRIPTS_BUILD)/scan_shift/skipped.log
	@grep '^chain 3' $(SCRIPTS_BUILD)/scan_shift/skipped.log
	@echo "scan-shift-fails: the shift failed on the broken chain, as it must"

# two tied spare flops in free sites of the placed layout, checked with a spare list that names both and
# with one that leaves the second out: the scan-chain count, the floorplan check's scan coverage and the
# stage report must pass the first and fail the second
SPARES_CHECKS := $(SCRIPTS_BUILD)/spares_checks
SPARES_FLOP := $(SPARES_CHECKS)/spare_flop
spares_scan = python3 scripts/scan_chains.py --report $(SCAN).log --netlist $(SPARES_FLOP).v --spares $(SPARES_FLOP)_$(1).tsv
spares_floorplan = CHECK_DEF=$(SPARES_FLOP).def CHECK_SCAN_DEF=$(SCAN).def CHECK_SETTINGS=flow/settings.tcl \
	CHECK_SPARES=$(SPARES_FLOP)_$(1).tsv openroad -exit -no_splash scripts/check_floorplan.tcl
spares_stage = mkdir -p $(SPARES_CHECKS)/$(1) && FLOW_BUILD=$(SPARES_CHECKS)/$(1) FLOW_SDC=constraints/func.sdc \
	FLOW_INPUT_DB=$(SPARES_FLOP).odb FLOW_SPARES=$(SPARES_FLOP)_$(1).tsv $(call layout_run,tests/cases/stage_report_spares.tcl)
spares-checks-fails: $(PLACED).odb
	@rm -rf $(SPARES_CHECKS) && mkdir -p $(SPARES_CHECKS)
	FLOW_INPUT_DB=$(PLACED).odb FLOW_OUTPUT=$(SPARES_FLOP) $(call layout_run,tests/cases/spare_flop_unlisted.tcl) \
		> $(SPARES_CHECKS)/build.log 2>&1 || { tail -n 5 $(SPARES_CHECKS)/build.log; exit 1; }
	@$(call spares_scan,listed) > $(SPARES_CHECKS)/scan_listed.log 2>&1 || { cat $(SPARES_CHECKS)/scan_listed.log; \
		echo "spares-checks-fails: the scan-chain count failed with both spares listed"; exit 1; }
	@grep '^scan chains: 2 spare flops with tied clocks off the chains' $(SPARES_CHECKS)/scan_listed.log
	@$(call spares_floorplan,listed) > $(SPARES_CHECKS)/floorplan_listed.log 2>&1 || { grep '^FAIL' $(SPARES_CHECKS)/floorplan_listed.log; \
		echo "spares-checks-fails: the floorplan check failed with both spares listed"; exit 1; }
	@grep '^PASS scan coverage: 0 of [0-9]* scan flops on no chain, 2 spare flops with tied clocks excused$$' $(SPARES_CHECKS)/floorplan_listed.log
	@$(call spares_stage,listed) > $(SPARES_CHECKS)/stage_listed.log 2>&1 || { tail -n 5 $(SPARES_CHECKS)/stage_listed.log; \
		echo "spares-checks-fails: the stage report failed with both spares listed"; exit 1; }
	@grep '^spares: 2 spare flops unclocked' $(SPARES_CHECKS)/stage_listed.log
	@if $(call spares_scan,unlisted) > $(SPARES_CHECKS)/scan_unlisted.log 2>&1; then \
		echo "spares-checks-fails: the scan-chain count passed a tied flop left out of the spare list"; exit 1; fi
	@grep '^scan chains: scan flop spare_01_sdfrbpq_1_2 has its clock pin on a tie net and is no spare in' $(SPARES_CHECKS)/scan_unlisted.log
	@if $(call spares_floorplan,unlisted) > $(SPARES_CHECKS)/floorplan_unlisted.log 2>&1; then \
		echo "spares-checks-fails: the floorplan check passed a tied flop left out of the spare list"; exit 1; fi
	@grep '^FAIL scan coverage: 1 of [0-9]* scan flops on no chain, 1 spare flops with tied clocks excused: spare_01_sdfrbpq_1_2$$' \
		$(SPARES_CHECKS)/floorplan_unlisted.log
	@if $(call spares_stage,unlisted) > $(SPARES_CHECKS)/stage_unlisted.log 2>&1; then \
		echo "spares-checks-fails: the stage report passed a tied flop left out of the spare list"; exit 1; fi
	@grep -q 'spares: constraints leave gaps' $(SPARES_CHECKS)/stage_unlisted.log
	@! grep -q 'spare_01_sdfrbpq_1_1/CLK' $(SPARES_CHECKS)/stage_unlisted.log
	@grep '^  spare_01_sdfrbpq_1_2/CLK$$' $(SPARES_CHECKS)/stage_unlisted.log
	@echo "spares-checks-fails: the three checks failed on the unlisted spare flop, as they must"

# control outputs known after each reset, in the testbench's four-state run on the RTL and on a netlist,
# where scan_out comes from the last flop of each chain rather than a tie
FOUR_STATE_NETLIST ?= $(PLACED).v
FOUR_STATE_GATES := $(SCRIPTS_BUILD)/four_state_netlist
FOUR_STATE_RUN := +test=xprop +period_ns=7.5
four-state: $(PLACED).odb
	$(if $(four_state_run),,$(error tools/tools.mk has no four_state_run))
	@$(MAKE) --no-print-directory -f tb.mk bench-four-state $(BENCH_BUILD)/four_state.f; \
	rtl=$$?; \
	mkdir -p $(FOUR_STATE_GATES); \
	{ grep -v '^$(BENCH_SRC)rtl/' $(BENCH_BUILD)/four_state.f | grep -v '^$(BENCH_SRC)tb/'; echo $(FOUR_STATE_NETLIST); \
		grep '^$(BENCH_SRC)tb/' $(BENCH_BUILD)/four_state.f; } > $(FOUR_STATE_GATES)/files.f; \
	$(call four_state_run,tb_loop_canceller,$(FOUR_STATE_GATES)/files.f,$(FOUR_STATE_RUN)) \
		> $(FOUR_STATE_GATES)/run.log 2>&1; \
	status=$$?; \
	last=$$(grep -v 'warning' $(FOUR_STATE_GATES)/run.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "four-state run on $(FOUR_STATE_NETLIST): pass"; \
	else grep -m 3 '^ERROR' $(FOUR_STATE_GATES)/run.log; grep '^[0-9]* errors' $(FOUR_STATE_GATES)/run.log; \
		echo "four-state run on $(FOUR_STATE_NETLIST): FAIL"; status=1; fi; \
	test $$rtl -eq 0 && test $$status -eq 0

FOUR_STATE_BUILD := $(SCRIPTS_BUILD)/four_state
four-state-fails:
	$(if $(four_state_run),,$(error tools/tools.mk has no four_state_run))
	@$(MAKE) --no-print-directory -f tb.mk build/tb/four_state.f
	rm -rf $(FOUR_STATE_BUILD) && mkdir -p $(FOUR_STATE_BUILD)
	cp -r rtl $(FOUR_STATE_BUILD)/rtl
	patch -s -p1 -d $(FOUR_STATE_BUILD) < tests/cases/four_state_no_reset.patch
	sed 's#^rtl/#$(FOUR_STATE_BUILD)/rtl/#' build/tb/four_state.f > $(FOUR_STATE_BUILD)/files.f
	@if ! grep -q '^$(FOUR_STATE_BUILD)/rtl/echo_filter.sv$$' $(FOUR_STATE_BUILD)/files.f; then \
		echo "four-state-fails: the file list does not take the patched RTL"; exit 1; fi
	@if $(call four_state_run,tb_loop_canceller,$(FOUR_STATE_BUILD)/files.f,$(FOUR_STATE_RUN)) \
			> $(FOUR_STATE_BUILD)/run.log 2>&1; then \
		echo "four-state-fails: the run passed with cancel_valid unreset"; exit 1; fi
	@grep -q 'unknown control output among cancel_valid' $(FOUR_STATE_BUILD)/run.log
	@grep -m 1 'unknown control output' $(FOUR_STATE_BUILD)/run.log
	@echo "four-state-fails: the run failed on the unreset flop, as it must"

# routed length over half-perimeter of the window-to-lane and reduction nets
ROUTE_DEF ?= $(FINAL_LAYOUT).def
route_ratio = python3 scripts/route_ratio.py $(1) $(foreach lef,$(FLOW_LEFS),--lef $(lef))
route-ratio:
	@mkdir -p $(SCRIPTS_BUILD)/route_ratio
	@$(call route_ratio,$(ROUTE_DEF)) > $(SCRIPTS_BUILD)/route_ratio/route_ratio.log; \
		status=$$?; cat $(SCRIPTS_BUILD)/route_ratio/route_ratio.log; exit $$status

# a small layout with one detoured window net, and the placed layout, which has no wires
route-ratio-fails: $(PLACED).odb
	@mkdir -p $(SCRIPTS_BUILD)/route_ratio
	CHECK_SETTINGS=flow/settings.tcl CHECK_OUTPUT_DEF=$(SCRIPTS_BUILD)/route_ratio/detour.def \
		openroad -exit -no_splash tests/cases/route_ratio_detour.tcl > $(SCRIPTS_BUILD)/route_ratio/detour_build.log 2>&1
	@if $(call route_ratio,$(SCRIPTS_BUILD)/route_ratio/detour.def) > $(SCRIPTS_BUILD)/route_ratio/detour.log; then \
		echo "route-ratio-fails: the check passed a detoured net"; exit 1; fi
	@grep -q '^FAIL window-to-lane: mean' $(SCRIPTS_BUILD)/route_ratio/detour.log
	@grep -q '^PASS reduction: mean' $(SCRIPTS_BUILD)/route_ratio/detour.log
	@grep '^FAIL\|^PASS' $(SCRIPTS_BUILD)/route_ratio/detour.log
	@if $(call route_ratio,$(PLACED).def) > $(SCRIPTS_BUILD)/route_ratio/unrouted.log; then \
		echo "route-ratio-fails: the check passed a layout without wires"; exit 1; fi
	@grep -q '^FAIL window-to-lane: [0-9]* of [0-9]* nets have no routed wires' $(SCRIPTS_BUILD)/route_ratio/unrouted.log
	@grep -q '^FAIL reduction: [0-9]* of [0-9]* nets have no routed wires' $(SCRIPTS_BUILD)/route_ratio/unrouted.log
	@grep '^FAIL' $(SCRIPTS_BUILD)/route_ratio/unrouted.log
	@echo "route-ratio-fails: the check failed on the detour and on the unrouted layout, as it must"

# utilization, insertion delay and skew of each clock at both corners, one corner a session
CLOCK_DB ?= $(FINAL_LAYOUT).odb
CLOCK_REPORT ?= $(SCRIPTS_BUILD)/clock_report
clock-report:
	@mkdir -p $(CLOCK_REPORT)
	@test -f $(CLOCK_DB) || { echo "clock-report: no $(CLOCK_DB)"; exit 1; }
	@failed=0; \
	for corner in slow fast; do \
		log=$(CLOCK_REPORT)/$$corner.log; \
		CLOCK_BUILD=$(CLOCK_REPORT) CLOCK_CORNER=$$corner FLOW_INPUT_DB=$(CLOCK_DB) \
			FLOW_SDC=$(FLOW_SDC) $(call layout_run,scripts/clock_report.tcl) > $$log 2>&1 || failed=1; \
		grep -q "^$$corner: utilization" $$log || { tail -n 5 $$log; failed=1; }; \
	done; \
	cd $(CLOCK_REPORT); \
	grep -h '^[a-z]*: utilization' slow.log fast.log; \
	grep -h -m 1 '^corner' slow.log; \
	grep -h '^slow \|^fast ' slow.log fast.log; \
	grep -h '^FAIL' slow.log fast.log; \
	exit $$failed

# the bus output register clocked late behind four delay cells, on a copy of a clocked database
CLOCK_LATE := $(SCRIPTS_BUILD)/clock_report_late
clock-report-fails:
	@rm -rf $(CLOCK_LATE) && mkdir -p $(CLOCK_LATE)
	FLOW_INPUT_DB=$(CLOCK_DB) FLOW_OUTPUT=$(CLOCK_LATE)/late.odb \
		$(call layout_run,tests/cases/clock_register_late.tcl) > $(CLOCK_LATE)/build.log 2>&1
	@if $(SUBMAKE) clock-report CLOCK_DB=$(CLOCK_LATE)/late.odb CLOCK_REPORT=$(CLOCK_LATE) > $(CLOCK_LATE)/report.log 2>&1; then \
		echo "clock-report-fails: the report passed a port register clocked late"; exit 1; fi
	@grep -q '^FAIL slow core_clk: a port register lies' $(CLOCK_LATE)/report.log
	@grep -q '^FAIL fast core_clk: a port register lies' $(CLOCK_LATE)/report.log
	@grep '^FAIL [a-z]* core_clk' $(CLOCK_LATE)/report.log
	@echo "clock-report-fails: the report failed the late register at both corners, as it must"

# routing rule and coupling of the reset trunk on the final layout
RESET_TRUNK_DEF ?= $(SIGNED).def
RESET_TRUNK_REPORT := $(SCRIPTS_BUILD)/reset_trunk
reset_trunk = python3 scripts/reset_trunk.py --def $(1) --spef $(SIGNED).spef \
	--tech-lef $(firstword $(call settings_value,lef_files)) --report $(2)
reset-trunk:
	@mkdir -p $(RESET_TRUNK_REPORT)
	$(call reset_trunk,$(RESET_TRUNK_DEF),$(RESET_TRUNK_REPORT)/coupling.tsv)

# a trunk net stripped of its rule must fail
reset-trunk-fails:
	@mkdir -p $(RESET_TRUNK_REPORT)
	python3 tests/cases/reset_trunk_without_rule.py $(SIGNED).def $(RESET_TRUNK_REPORT)/without_rule.def
	@if $(call reset_trunk,$(RESET_TRUNK_REPORT)/without_rule.def,$(RESET_TRUNK_REPORT)/without_rule.tsv) \
		> $(RESET_TRUNK_REPORT)/without_rule.log 2>&1; then \
		echo "reset-trunk-fails: a trunk net without its rule passed"; exit 1; fi
	@grep -q "has no routing rule" $(RESET_TRUNK_REPORT)/without_rule.log
	@echo "reset-trunk-fails: the net without its rule failed, as it must"

# the 1.0 layout rebuilt to GDS and signed, the clip_count ECO applied to it and signed, the spares added to
# that and signed, the read-and-clear views rewired from the spares in metal and signed, with the hand-off
# views written from the 1.3 layout, the 48-tap derivative built on its own outline and signed with its
# views in a folder of their own, and releases 1.3.1 and 2.0.1 laid out again from their mended copies and
# signed likewise; then the project's scripts on all seven layouts, of which the first signs each set of views
# with its own run's verdict
SIGNOFF_STEPS := handoff-sign handoff-sign-fails handoff-timing handoff-timing-fails handoff-antenna-fails \
	check-floorplan-final scan-shift four-state route-ratio clock-report clock-report-fails reset-trunk reset-trunk-fails \
	ir-straps ir-straps-fails pin-table-check pin-table-fails
SIGNOFF_LOGS = $(SCRIPTS_BUILD)/signoff
ECO_VARS = SIGNED=$(ECO_SIGNED) SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=build/signoff/loop_canceller_$(ECO_NAME) \
	SCRIPTS_BUILD=build/scripts/$(ECO_NAME) IR_BUILD=build/ir/$(ECO_NAME) SCAN_REPORT=$(ECO_LAYOUT)/scan_chains.log \
	BENCH_SRC=$(ECO_COPY)/ BENCH_BUILD=$(ECO_COPY)/bench HANDOFF=build/handoff_1.1 HANDOFF_RELEASE=1.1 \
	'HANDOFF_MANIFEST_ARGS=--eco $(ECO_PATCH)'
# the spares keep the 1.1 function, chains and bench
SPARE_VARS = SIGNED=$(SPARE_SIGNED) SIGNOFF_CONFIG=$(SPARE_CONFIG) SIGNOFF_OUT=build/signoff/loop_canceller_spares \
	SCRIPTS_BUILD=build/scripts/spares IR_BUILD=build/ir/spares SCAN_REPORT=$(ECO_LAYOUT)/scan_chains.log SPARES=$(SPARE_LIST) \
	BENCH_SRC=$(ECO_COPY)/ BENCH_BUILD=$(ECO_COPY)/bench HANDOFF=build/handoff_1.2 HANDOFF_RELEASE=1.2 \
	'HANDOFF_MANIFEST_ARGS=--eco $(ECO_PATCH) --base 1.1=$(ECO_SIGNED).def --base 1.0=$(FINAL).def'
# the read-and-clear views keep the 1.1 chains; their function, bench and spare states are those of the 1.3 copy
RC_VARS = SIGNED=$(RC_SIGNED) SIGNOFF_CONFIG=$(RC_CONFIG) SIGNOFF_OUT=build/signoff/loop_canceller_read_clear \
	SCRIPTS_BUILD=build/scripts/read_clear IR_BUILD=build/ir/read_clear SCAN_REPORT=$(ECO_LAYOUT)/scan_chains.log SPARES=$(RC_LIST) \
	MASKS=$(RC_MASKS)/mask_changes.txt BENCH_SRC=$(RC_COPY)/ BENCH_BUILD=$(RC_COPY)/bench HANDOFF_RELEASE=1.3 \
	'HANDOFF_MANIFEST_ARGS=--eco $(ECO_PATCH) --eco $(RC_PATCH) --base 1.2=$(SPARE_SIGNED).def --base 1.1=$(ECO_SIGNED).def --base 1.0=$(FINAL).def'
# the 1.0 layout keeps its own views beside those of 1.1, 1.2 and 1.3
BASE_VARS = HANDOFF=build/handoff_1.0
signoff:
	$(SUBMAKE) synth floorplan place cts route eco gds
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/run.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/run.status
	@tail -n 1 $(SIGNOFF_LOGS)/run.log
	$(SUBMAKE) handoff $(BASE_VARS)
	$(SUBMAKE) eco-layout
	$(SUBMAKE) handoff $(ECO_VARS)
	$(SUBMAKE) signoff-run $(ECO_VARS)
	$(SUBMAKE) spares-layout
	$(SUBMAKE) handoff $(SPARE_VARS)
	$(SUBMAKE) signoff-run $(SPARE_VARS)
	$(SUBMAKE) rc-layout rc-masks
	$(SUBMAKE) handoff $(RC_VARS)
	$(SUBMAKE) signoff-run $(RC_VARS)
	$(SUBMAKE) t48-layout
	$(SUBMAKE) t48-handoff t48-signoff-run
	$(SUBMAKE) fix-layout
	$(SUBMAKE) fix-handoff fix-signoff-run
	$(SUBMAKE) t48-fix-layout
	$(SUBMAKE) t48-fix-handoff t48-fix-signoff-run
	@status=0; \
	echo "scripts on the 1.0 layout"; $(SUBMAKE) signoff-scripts $(BASE_VARS) || status=1; \
	echo "scripts on the $(ECO_NAME) layout"; $(SUBMAKE) signoff-scripts $(ECO_VARS) || status=1; \
	echo "scripts on the spare layout"; $(SUBMAKE) signoff-scripts $(SPARE_VARS) SIGNOFF_STEPS='$(SIGNOFF_STEPS) $(SPARE_STEPS)' || status=1; \
	echo "scripts on the $(RC_NAME) layout"; $(SUBMAKE) signoff-scripts $(RC_VARS) SIGNOFF_STEPS='$(SIGNOFF_STEPS) $(RC_STEPS)' || status=1; \
	echo "scripts on the 48-tap layout"; $(SUBMAKE) t48-scripts || status=1; \
	echo "scripts on the 1.3.1 layout"; $(SUBMAKE) fix-scripts || status=1; \
	echo "scripts on the 2.0.1 layout"; $(SUBMAKE) t48-fix-scripts || status=1; \
	exit $$status

# one whole run of the named configuration, its log and exit status kept for the scripts
signoff-run:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/run.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/run.status
	@tail -n 1 $(SIGNOFF_LOGS)/run.log

# the project's scripts on the final layout, with the verdict of the last sign-off run
signoff-scripts:
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=0; failed=0; \
	if [ "$$(cat $(SIGNOFF_LOGS)/run.status 2>/dev/null)" = 0 ]; then passed=1; \
		printf '%-22s %s\n' signoff "$$(tail -n 1 $(SIGNOFF_LOGS)/run.log)"; \
	else failed=1; \
		printf '%-22s %s\n' signoff "$$(tail -n 1 $(SIGNOFF_LOGS)/run.log 2>/dev/null || echo 'FAIL, not run')"; fi; \
	for step in $(SIGNOFF_STEPS); do \
		log=$(SIGNOFF_LOGS)/$$step.log; \
		if $(SUBMAKE) $$step SCAN_NETLIST=$(FINAL_NETLIST) FOUR_STATE_NETLIST=$(FINAL_NETLIST) > $$log 2>&1; then \
			passed=$$((passed + 1)); printf '%-22s pass\n' $$step; \
		else \
			failed=$$((failed + 1)); printf '%-22s FAIL  (%s)\n' $$step $$log; \
			key=$$(echo $$step | tr - _); \
			grep -q "^$$key " signoff/pending 2>/dev/null || echo "    no row for $$key in signoff/pending"; \
		fi; \
		grep -v '^make' $$log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the checks of every landing. The function checks run on the 1.3.1 copy and on the 2.1 copy at 6.0 ns, side by side,
# and the two placements, the model tests and the benches of the bad inputs likewise. The released copies are frozen:
# the function checks of the 1.0 sources run by base-function, of the 2.0 copy by t48-function, of the 2.0.1 copy by
# t48-fix-function, those of the 1.3 copy, which holds the 1.1 change too,
# with its model tests by rc-function-checks, and the bad inputs of the 1.3 and 2.0 benches by bench-rc-fails,
# bench-reset-view-fails and bench-reset-request-fails, to keep the run within 30 minutes; the grade's locked bench
# fails the same bad inputs at 6.0 ns here, and make signoff still signs every released layout with its whole run.
CI_BUILD := $(SCRIPTS_BUILD)/ci
CI_JOBS ?= 7
# two commands side by side, each with its own log, failing if either fails: $(call side_by_side,A,B,NAME)
side_by_side = sh -c '($(1)) > $(CI_BUILD)/$(3)_a.log 2>&1 & first=$$!; ($(2)) > $(CI_BUILD)/$(3)_b.log 2>&1; second=$$?; \
	wait $$first; first=$$?; tail -n 3 $(CI_BUILD)/$(3)_a.log $(CI_BUILD)/$(3)_b.log; test $$first -eq 0 && test $$second -eq 0'
ci:
	@rm -rf $(CI_BUILD) build/signoff/ci build/signoff/ci_t48_166 build/signoff/early build/signoff/t48_early && mkdir -p $(CI_BUILD)
	@passed=0; failed=0; \
	step() { \
		name=$$1; shift; start=$$(date +%s); \
		if "$$@" > $(CI_BUILD)/$$name.log 2>&1; then \
			passed=$$((passed + 1)); printf '%-22s pass  %4d s\n' $$name $$(( $$(date +%s) - start )); \
		else \
			failed=$$((failed + 1)); printf '%-22s FAIL  %4d s  (%s)\n' $$name $$(( $$(date +%s) - start )) $(CI_BUILD)/$$name.log; \
			tail -n 15 $(CI_BUILD)/$$name.log | sed 's/^/    /'; \
		fi; \
	}; \
	step copies $(SUBMAKE) eco-copy rc-copy t48-copy fix-copy t48-fix-copy t48-166-bench-copy t48-166-copy; \
	step signoff-function $(call side_by_side,signoff run $(FIX_CONFIG) --only lock$(,)design$(,)bench$(,)coverage$(,)mutants \
		--out build/signoff/ci -j $(CI_JOBS),signoff run $(T48_166_CONFIG) --only lock$(,)design$(,)bench$(,)coverage$(,)mutants \
		--out build/signoff/ci_t48_166 -j $(CI_JOBS),function); \
	step place $(call side_by_side,$(SUBMAKE) place,$(SUBMAKE) -j 2 t48-place t48-166-study,place); \
	step study-report-fails $(SUBMAKE) study-report-fails; \
	step equivalence $(call side_by_side,$(SUBMAKE) equivalence,$(SUBMAKE) t48-equivalence,equivalence); \
	step signoff-early $(call side_by_side,signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def --out build/signoff/early,\
		signoff run $(T48_CONFIG) --early $(T48_BUILD)/4_placed.def --out build/signoff/t48_early,early); \
	step check-floorplan $(SUBMAKE) check-floorplan check-floorplan-fails; \
	step t48-check-floorplan $(SUBMAKE) t48-check-floorplan; \
	step model-tests $(call side_by_side,$(SUBMAKE) fix-model-test,$(SUBMAKE) t48-fix-model-test,model); \
	step t48-cases-fails $(SUBMAKE) t48-cases-fails; \
	step scan-shift $(SUBMAKE) scan-shift; \
	step scan-shift-fails $(SUBMAKE) scan-shift-fails; \
	step spares-checks-fails $(SUBMAKE) spares-checks-fails; \
	step four-state $(SUBMAKE) four-state; \
	step four-state-fails $(SUBMAKE) four-state-fails; \
	step route-ratio-fails $(SUBMAKE) route-ratio-fails; \
	step congestion-picture-fails $(SUBMAKE) congestion-picture-fails; \
	step bench-landing-fails $(SUBMAKE) bench-landing-fails; \
	step eco-copy-fails $(SUBMAKE) eco-copy-fails; \
	step rc-copy-fails $(SUBMAKE) rc-copy-fails; \
	step t48-copy-fails $(SUBMAKE) t48-copy-fails; \
	step fix-copy-fails $(SUBMAKE) fix-copy-fails; \
	step t48-166-bench-fails $(call side_by_side,$(SUBMAKE) t48-166-bench-unpatched-fails t48-166-request-monitor,\
		$(SUBMAKE) -j 3 $(T166_RTL_BAD_INPUTS) BENCH_PERIOD_NS=6.0,grade_bench); \
	step spare-reach-fails $(SUBMAKE) spare-reach-fails; \
	step spare-list-fails $(SUBMAKE) spare-list-fails; \
	step spare-state-fails $(SUBMAKE) spare-state-fails; \
	step spare-state-checks-fails $(SUBMAKE) spare-state-checks-fails; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the 1.0 sources' function checks, out of CI
.PHONY: base-function
base-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/base_function -j $(SIGNOFF_JOBS)

# the frozen 1.3 copy's function checks and model tests, out of CI
.PHONY: rc-function-checks
rc-function-checks:
	$(SUBMAKE) rc-copy
	signoff run $(RC_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_rc -j $(SIGNOFF_JOBS)
	$(SUBMAKE) rc-model-test

# the ECO layout's views and scripts alone, after make signoff or a run of its configuration
.PHONY: eco-handoff eco-scripts eco-signoff-run
eco-signoff-run:
	$(SUBMAKE) signoff-run $(ECO_VARS)
eco-handoff:
	$(SUBMAKE) handoff $(ECO_VARS)
eco-scripts:
	$(SUBMAKE) signoff-scripts $(ECO_VARS)

# the spare layout's views, run and scripts alone, after make signoff or a run of its configuration
SPARE_STEPS := spare-reach
.PHONY: spares-handoff spares-signoff-run spares-scripts
spares-signoff-run:
	$(SUBMAKE) signoff-run $(SPARE_VARS)
spares-handoff:
	$(SUBMAKE) handoff $(SPARE_VARS)
spares-scripts:
	$(SUBMAKE) signoff-scripts $(SPARE_VARS) SIGNOFF_STEPS='$(SIGNOFF_STEPS) $(SPARE_STEPS)'

# the 1.3 layout's views, run and scripts alone, after make signoff or a run of its configuration
RC_STEPS := spare-reach rc-paths
.PHONY: rc-handoff rc-signoff-run rc-scripts
rc-signoff-run:
	$(SUBMAKE) signoff-run $(RC_VARS)
rc-handoff:
	$(SUBMAKE) handoff $(RC_VARS)
rc-scripts:
	$(SUBMAKE) signoff-scripts $(RC_VARS) SIGNOFF_STEPS='$(SIGNOFF_STEPS) $(RC_STEPS)'
