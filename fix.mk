# Releases 1.3.1 and 2.0.1: each mended copy built to GDS by the release 1.0 flow in a build folder of its own,
# with spare groups built in at placement, and judged with the locked limits of the release that it mends.
# 1.3.1 keeps release 1.0's top, size and outline; 2.0.1 keeps the derivative's.

FIX_TOP := loop_canceller
FIX_BUILD := $(FIX_ROOT)/flow
FIX_CONFIG := signoff/loop_canceller_fix.toml
FIX_FINAL := $(FIX_BUILD)/6_final
FIX_SPARES := $(FIX_FINAL)_spares.tsv
FIX_VARS = TOP=$(FIX_TOP) TAPS=32 BUILD=$(FIX_BUILD) RTL_LIST=$(FIX_COPY)/rtl/files.f SDC_DIR=$(FIX_COPY)/constraints \
	FLOW_OUTLINE=flow/fix_outline.tcl PLACE_SPARES=1 'SPARE_GROUP=$(T48_SPARE_GROUP)' SPARES=$(FIX_SPARES) \
	SIGNOFF_CONFIG=$(FIX_CONFIG) SIGNOFF_OUT=build/signoff/loop_canceller_fix SCRIPTS_BUILD=build/scripts/fix IR_BUILD=build/ir/fix \
	SCAN_REPORT=$(FIX_BUILD)/3_scan.log BENCH_SRC=$(FIX_COPY)/ BENCH_BUILD=$(FIX_COPY)/bench \
	HANDOFF=build/handoff_1.3.1 HANDOFF_RELEASE=1.3.1 \
	'HANDOFF_MANIFEST_ARGS=--patch $(ECO_PATCH) --patch $(RC_PATCH) --patch $(FIX_RESET_PATCH) --patch $(FIX_ORDER_PATCH)'

T48_FIX_BUILD := $(T48_FIX_ROOT)/flow
T48_FIX_CONFIG := signoff/loop_canceller_t48_fix.toml
T48_FIX_FINAL := $(T48_FIX_BUILD)/6_final
T48_FIX_SPARES := $(T48_FIX_FINAL)_spares.tsv
T48_FIX_VARS = TOP=$(T48_TOP) TAPS=48 BUILD=$(T48_FIX_BUILD) RTL_LIST=$(T48_FIX_COPY)/rtl/files.f SDC_DIR=$(T48_FIX_COPY)/constraints \
	FLOW_OUTLINE=flow/t48_fix_outline.tcl PLACE_SPARES=1 'SPARE_GROUP=$(T48_SPARE_GROUP)' SPARES=$(T48_FIX_SPARES) \
	SIGNOFF_CONFIG=$(T48_FIX_CONFIG) SIGNOFF_OUT=build/signoff/loop_canceller_t48_fix SCRIPTS_BUILD=build/scripts/t48_fix \
	IR_BUILD=build/ir/t48_fix SCAN_REPORT=$(T48_FIX_BUILD)/3_scan.log BENCH_SRC=$(T48_FIX_COPY)/ BENCH_BUILD=$(T48_FIX_COPY)/bench \
	HANDOFF=build/handoff_2.0.1 HANDOFF_RELEASE=2.0.1 PIN_TABLE=doc/pins_t48.rst \
	'HANDOFF_MANIFEST_ARGS=--patch $(ECO_PATCH) --patch $(RC_PATCH) --patch $(T48_PATCH) --patch $(FIX_ORDER_PATCH)' \
	'PIN_TABLE_ARGS=--title "Pin table of the 48-tap derivative" --prefix t48- --shown-lef build/handoff_2.0/$(T48_TOP).lef'

.PHONY: fix-synth fix-place fix-layout fix-equivalence fix-early fix-check-floorplan fix-handoff fix-signoff-run fix-scripts fix-signoff \
	t48-fix-synth t48-fix-place t48-fix-layout t48-fix-equivalence t48-fix-early t48-fix-check-floorplan t48-fix-handoff \
	t48-fix-signoff-run t48-fix-scripts t48-fix-signoff fix-function t48-fix-function

fix_flow = $(SUBMAKE) $(1) $(FIX_VARS)
t48_fix_flow = $(SUBMAKE) $(1) $(T48_FIX_VARS)

fix-synth: $(FIX_COPY)/COPY.txt
	$(call fix_flow,synth)
fix-place: $(FIX_COPY)/COPY.txt
	$(call fix_flow,place)
fix-layout: $(FIX_COPY)/COPY.txt
	$(call fix_flow,gds $(FIX_SPARES))
fix-equivalence: $(FIX_COPY)/COPY.txt
	$(call fix_flow,equivalence)
fix-early: $(FIX_COPY)/COPY.txt
	$(call fix_flow,place)
	signoff run $(FIX_CONFIG) --early $(FIX_BUILD)/4_placed.def --out build/signoff/fix_early
fix-check-floorplan: $(FIX_COPY)/COPY.txt
	$(call fix_flow,check-floorplan)
fix-handoff: $(FIX_COPY)/COPY.txt
	$(call fix_flow,handoff SIGNED=$(FIX_FINAL))
fix-signoff-run:
	$(call fix_flow,signoff-run)
fix-scripts:
	$(call fix_flow,signoff-scripts SIGNED=$(FIX_FINAL) SIGNOFF_STEPS='$(SIGNOFF_STEPS) spare-reach')
fix-signoff: fix-layout
	$(SUBMAKE) fix-handoff fix-signoff-run
	$(SUBMAKE) fix-scripts

t48-fix-synth: $(T48_FIX_COPY)/COPY.txt
	$(call t48_fix_flow,synth)
t48-fix-place: $(T48_FIX_COPY)/COPY.txt
	$(call t48_fix_flow,place)
t48-fix-layout: $(T48_FIX_COPY)/COPY.txt
	$(call t48_fix_flow,gds $(T48_FIX_SPARES))
t48-fix-equivalence: $(T48_FIX_COPY)/COPY.txt
	$(call t48_fix_flow,equivalence)
t48-fix-early: $(T48_FIX_COPY)/COPY.txt
	$(call t48_fix_flow,place)
	signoff run $(T48_FIX_CONFIG) --early $(T48_FIX_BUILD)/4_placed.def --out build/signoff/t48_fix_early
t48-fix-check-floorplan: $(T48_FIX_COPY)/COPY.txt
	$(call t48_fix_flow,check-floorplan)
t48-fix-handoff: $(T48_FIX_COPY)/COPY.txt
	$(call t48_fix_flow,handoff SIGNED=$(T48_FIX_FINAL))
t48-fix-signoff-run:
	$(call t48_fix_flow,signoff-run)
t48-fix-scripts:
	$(call t48_fix_flow,signoff-scripts SIGNED=$(T48_FIX_FINAL) SIGNOFF_STEPS='$(SIGNOFF_STEPS) spare-reach')
t48-fix-signoff: t48-fix-layout
	$(SUBMAKE) t48-fix-handoff t48-fix-signoff-run
	$(SUBMAKE) t48-fix-scripts

# the spare lists of the final layouts, every spare free
$(FIX_SPARES): $(FIX_FINAL).odb scripts/spare_list.py
	$(call spare_list,$(FIX_FINAL).def,$@)
$(T48_FIX_SPARES): $(T48_FIX_FINAL).odb scripts/spare_list.py
	$(call spare_list,$(T48_FIX_FINAL).def,$@)

# sign-off's function checks on each mended copy
fix-function: $(FIX_COPY)/COPY.txt
	signoff run $(FIX_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/fix_function -j 4
t48-fix-function: $(T48_FIX_COPY)/COPY.txt
	signoff run $(T48_FIX_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/t48_fix_function -j 4

# a pin list that leaves rx_valid out must stop the 1.3.1 floorplan
FIX_PINS_BAD := $(FIX_ROOT)/pins_fails
.PHONY: fix-pins-fails
fix-pins-fails: $(FIX_COPY)/COPY.txt
	$(call fix_flow,synth)
	@rm -rf $(FIX_PINS_BAD) && mkdir -p $(FIX_PINS_BAD)
	grep -v -- '-pin_name {rx_valid}' flow/pins_1.0.tcl > $(FIX_PINS_BAD)/pins.tcl
	{ echo 'source flow/fix_outline.tcl'; echo 'set pin_positions $(FIX_PINS_BAD)/pins.tcl'; } > $(FIX_PINS_BAD)/outline.tcl
	@if FLOW_OUTLINE=$(FIX_PINS_BAD)/outline.tcl FLOW_BUILD=$(FIX_PINS_BAD) FLOW_NETLIST=$(FIX_BUILD)/synth/$(FIX_TOP).v \
		FLOW_SDC=$(FIX_COPY)/constraints/func.sdc FLOW_TOP=$(FIX_TOP) FLOW_OUTPUT=$(FIX_PINS_BAD)/1_floorplan \
		$(call layout_run,flow/floorplan.tcl) > $(FIX_PINS_BAD)/floorplan.log 2>&1; then \
		echo "fix-pins-fails: the floorplan passed a pin list without rx_valid"; exit 1; fi
	@grep 'floorplan: rx_valid is not in $(FIX_PINS_BAD)/pins.tcl' $(FIX_PINS_BAD)/floorplan.log
	@echo "fix-pins-fails: the floorplan stopped on the pin left out of the list, as it must"
