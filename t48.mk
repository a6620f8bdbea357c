# Release 2.0: the 48-tap derivative, built by the release 1.0 flow with its own top, size, sources and
# outline, in a build folder of its own, with spare groups built in at placement

T48_TOP := loop_canceller_t48
T48_BUILD := $(T48_ROOT)/flow
T48_CONFIG := signoff/$(T48_TOP).toml
T48_FINAL := $(T48_BUILD)/6_final
T48_SPARES := $(T48_FINAL)_spares.tsv
T48_SPARE_GROUP = $(shell echo 'source flow/t48_spare_settings.tcl; \
	puts [lmap {kind count} [concat $$spare_kinds [list $$spare_tie $$spare_tie_count]] { string cat $$kind = $$count }]' | tclsh)
T48_VARS = TOP=$(T48_TOP) TAPS=48 BUILD=$(T48_BUILD) RTL_LIST=$(T48_COPY)/rtl/files.f SDC_DIR=$(T48_COPY)/constraints \
	FLOW_OUTLINE=flow/t48_outline.tcl PLACE_SPARES=1 'SPARE_GROUP=$(T48_SPARE_GROUP)' SPARES=$(T48_SPARES) \
	SIGNOFF_CONFIG=$(T48_CONFIG) SIGNOFF_OUT=build/signoff/$(T48_TOP) SCRIPTS_BUILD=build/scripts/t48 IR_BUILD=build/ir/t48 \
	SCAN_REPORT=$(T48_BUILD)/3_scan.log BENCH_SRC=$(T48_COPY)/ BENCH_BUILD=$(T48_COPY)/bench \
	HANDOFF=build/handoff_2.0 HANDOFF_RELEASE=2.0 PIN_TABLE=doc/pins_t48.rst \
	'HANDOFF_MANIFEST_ARGS=--patch $(ECO_PATCH) --patch $(RC_PATCH) --patch $(T48_PATCH)' \
	'PIN_TABLE_ARGS=--title "Pin table of the 48-tap derivative" --prefix t48- --shown-lef build/handoff_2.0/$(T48_TOP).lef'

.PHONY: t48-synth t48-place t48-layout t48-check-floorplan t48-equivalence t48-early t48-handoff t48-signoff-run \
	t48-scripts t48-signoff t48-pin-table t48-pin-table-check

# each target makes the copy first, since the file list that the flow reads lies in it
t48_flow = $(SUBMAKE) $(1) $(T48_VARS)
t48-synth: $(T48_COPY)/COPY.txt
	$(call t48_flow,synth)
t48-place: $(T48_COPY)/COPY.txt
	$(call t48_flow,place)
t48-layout: $(T48_COPY)/COPY.txt
	$(call t48_flow,gds $(T48_SPARES))
t48-equivalence: $(T48_COPY)/COPY.txt
	$(call t48_flow,equivalence)
t48-early: $(T48_COPY)/COPY.txt
	$(call t48_flow,place)
	signoff run $(T48_CONFIG) --early $(T48_BUILD)/4_placed.def --out build/signoff/t48_early

# the spare list of the final layout, every spare free
$(T48_SPARES): $(T48_FINAL).odb scripts/spare_list.py
	$(call spare_list,$(T48_FINAL).def,$@)

# the floorplan check on the placed layout with the derivative's outline, its bad inputs, and the table moved
# into the echo filter box, which must fail
T48_BOX_BAD := $(T48_BUILD)/box_over_table
t48-check-floorplan: $(T48_COPY)/COPY.txt
	$(call t48_flow,check-floorplan check-floorplan-fails)
	CHECK_INPUT_DEF=$(T48_BUILD)/4_placed.def CHECK_OUTPUT_DEF=$(T48_BOX_BAD).def FLOW_OUTLINE=flow/t48_outline.tcl \
	  openroad -exit -no_splash tests/cases/box_over_table.tcl > $(T48_BOX_BAD)_build.log 2>&1
	@if CHECK_DEF=$(T48_BOX_BAD).def CHECK_SCAN_DEF=$(T48_BUILD)/3_scan.def CHECK_SETTINGS=flow/settings.tcl FLOW_OUTLINE=flow/t48_outline.tcl \
		openroad -exit -no_splash scripts/check_floorplan.tcl > $(T48_BOX_BAD).log 2>&1; then \
		echo "t48-check-floorplan: the check passed a box over the twiddle table"; exit 1; fi
	@grep '^FAIL box echo_filter: covers .*u_twiddle_table' $(T48_BOX_BAD).log
	@echo "t48-check-floorplan: the check failed the box over the twiddle table, as it must"

# the views that the project's scripts read, the whole run of the derivative's configuration, and the scripts
T48_STEPS := spare-reach
t48-handoff: $(T48_COPY)/COPY.txt
	$(call t48_flow,handoff SIGNED=$(T48_FINAL))
t48-pin-table:
	$(call t48_flow,pin-table)
t48-pin-table-check:
	$(call t48_flow,pin-table-check)
t48-signoff-run:
	$(call t48_flow,signoff-run)
t48-scripts:
	$(call t48_flow,signoff-scripts SIGNED=$(T48_FINAL) SIGNOFF_STEPS='$(SIGNOFF_STEPS) $(T48_STEPS)')
t48-signoff: t48-layout
	$(SUBMAKE) t48-handoff t48-signoff-run
	$(SUBMAKE) t48-scripts

# delays behind the core-reset rule on the final layout: request, withdrawal and held fields into core_clk
T48_RESET_PATHS := build/scripts/t48/reset_paths
.PHONY: t48-reset-paths
t48-reset-paths: $(T48_COPY)/COPY.txt
	@rm -rf $(T48_RESET_PATHS) && mkdir -p $(T48_RESET_PATHS)
	@FLOW_BUILD=$(T48_RESET_PATHS) FLOW_TOP=$(T48_TOP) FLOW_SDC=$(T48_COPY)/constraints/func.sdc FLOW_INPUT_DB=$(T48_FINAL).odb \
		PATHS_PARASITICS=$(T48_FINAL) PATHS_REPORT=$(T48_RESET_PATHS)/report.txt FLOW_OUTLINE=flow/t48_outline.tcl \
		$(call layout_run,scripts/reset_paths.tcl) > $(T48_RESET_PATHS)/run.log 2>&1 || { tail -5 $(T48_RESET_PATHS)/run.log; exit 1; }
	@cat $(T48_RESET_PATHS)/report.txt
