# Release 1.3: the read-and-clear views, a metal-only change of the signed 1.2 spare layout. The 1.1 copy's
# sources with eco/read_clear.patch on top make a copy of their own, which is synthesized with the 1.0
# script and settings; the patch netlist is written on the 1.2 final netlist from the spares, and the layout
# stage rewires it on the 1.2 final database.

RC_NAME := read_clear
RC_PATCH := eco/$(RC_NAME).patch
RC_COPY := build/eco/$(RC_NAME)
RC_CONFIG := signoff/loop_canceller_$(RC_NAME).toml
RC_NETLIST := $(RC_COPY)/synth/loop_canceller.v
RC_ROOT := build/$(RC_NAME)
RC_LAYOUT := $(RC_ROOT)/layout
RC_SIGNED := $(RC_LAYOUT)/6_final

.PHONY: rc-copy rc-copy-fails rc-synth rc-model-test

# the copy is made again only when the content of a source or of either patch changes
build/eco/$(RC_NAME).copy.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(RC_PATCH) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
$(RC_COPY)/COPY.txt: build/eco/$(RC_NAME).copy.hash
	python3 scripts/eco_copy.py make --patch $(ECO_PATCH) --patch $(RC_PATCH) --copy $(RC_COPY)
	python3 scripts/eco_copy.py check --copy $(RC_COPY)
rc-copy: $(RC_COPY)/COPY.txt

# the copy's synthesis, with the 1.0 script and settings
$(RC_COPY)/synth.hash: $(RC_COPY)/COPY.txt tools/synth.tcl tools/tools.mk FORCE
	@{ sha256sum tools/synth.tcl tools/tools.mk $(RC_COPY)/rtl/files.f $(RC_COPY)/constraints/*.sdc \
		$$(grep -v '^[+/#]' $(RC_COPY)/rtl/files.f); echo TAPS=$(TAPS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(RC_NETLIST): $(RC_COPY)/synth.hash
	python3 scripts/eco_copy.py check --copy $(RC_COPY)
	@mkdir -p $(@D)
	$(call synth_run,$(RC_COPY)/synth,$(TAPS),$(RC_COPY)/rtl/files.f,$(RC_COPY)/constraints/func.sdc) \
		> $(RC_COPY)/synth.log 2>&1 || (tail -20 $(RC_COPY)/synth.log; false)
rc-synth: $(RC_NETLIST)

# the copy's model tests, and its cases against a fresh generation from its model
rc-model-test: $(RC_COPY)/COPY.txt
	$(MODEL_PYTHON) $(RC_COPY)/model/test_model.py
	$(MODEL_PYTHON) $(RC_COPY)/model/generate_cases.py --check

RC_PATCH_NETLIST := eco/$(RC_NAME)_netlist.txt
RC_GATES := $(RC_ROOT)/patch
RC_SPARES := $(SPARE_LIST)
RC_LIST := $(RC_SIGNED)_spares.tsv
RC_LIBERTY := $(SLOW_LIBS)
.PHONY: rc-patch rc-patch-equivalence rc-layout rc-masks

build/$(RC_NAME)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAGE_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the patch netlist on the 1.2 final netlist: taps checked, spares chosen, the estimate written, all before
# any layout step
rc_patch_run = python3 scripts/read_clear_patch.py --patch $(1) --netlist $(SPARE_SIGNED).v --def $(SPARE_SIGNED).def \
	--spares $(RC_SPARES) --synth $(RC_NETLIST) --liberty $(RC_LIBERTY) $(spare_lefs) --out $(2)
$(RC_ROOT)/patch.hash: scripts/read_clear_patch.py scripts/eco_cones.py $(RC_PATCH_NETLIST) $(SPARE_SIGNED).v \
	$(SPARE_SIGNED).def $(RC_SPARES) $(RC_NETLIST)
$(RC_GATES)/patched.v: $(RC_ROOT)/patch.hash
	@mkdir -p $(RC_GATES)
	$(call rc_patch_run,$(RC_PATCH_NETLIST),$(RC_GATES)) > $(RC_ROOT)/patch.log 2>&1; status=$$?; cat $(RC_ROOT)/patch.log; exit $$status
$(RC_GATES)/connections.tsv $(RC_GATES)/record.tsv $(RC_GATES)/estimate.txt: $(RC_GATES)/patched.v ;
rc-patch: $(RC_GATES)/patched.v

# the patched 1.2 netlist against the 1.3 synthesis as a whole, before any layout step
RC_EQUIVALENCE := $(realpath build)/$(RC_NAME)/equivalence
rc-patch-equivalence: $(RC_GATES)/patched.v
	rm -rf $(RC_EQUIVALENCE) && mkdir -p $(RC_EQUIVALENCE)/in
	cp $(RC_NETLIST) $(RC_GATES)/patched.v $(RC_LIBERTY) $(RC_EQUIVALENCE)/in/
	cp tools/equivalence_patch.yaml $(RC_EQUIVALENCE)/job.yaml
	$(call equivalence_run,$(RC_EQUIVALENCE),job.yaml) > $(CURDIR)/$(RC_ROOT)/equivalence.log 2>&1 \
		|| (tail -20 $(CURDIR)/$(RC_ROOT)/equivalence.log; false)
	@tail -n 1 $(RC_ROOT)/equivalence.log

# the layout stage on the signed 1.2 final database, with the 1.2 parasitics for its first report
$(RC_ROOT)/layout.hash: flow/read_clear.tcl flow/setup.tcl flow/report.tcl flow/reset_trunk.tcl flow/extract.tcl \
	$(FLOW_COMMON) $(SPARE_SIGNED).odb $(SPARE_SIGNED)_slow.spef $(SPARE_SIGNED)_fast.spef $(RC_SPARES) \
	$(RC_GATES)/connections.tsv
$(RC_SIGNED).odb: $(RC_ROOT)/layout.hash
	rm -rf $(RC_LAYOUT) && mkdir -p $(RC_LAYOUT)
	FLOW_BUILD=$(RC_LAYOUT) FLOW_SDC=constraints/func.sdc FLOW_INPUT_DB=$(SPARE_SIGNED).odb FLOW_OUTPUT=$(RC_SIGNED) \
	  RC_SPARES=$(RC_SPARES) RC_CONNECTIONS=$(RC_GATES)/connections.tsv \
	  RC_SPEF_SLOW=$(SPARE_SIGNED)_slow.spef RC_SPEF_FAST=$(SPARE_SIGNED)_fast.spef \
	  $(call layout_run,flow/read_clear.tcl) > $(RC_ROOT)/layout.log 2>&1 || (tail -30 $(RC_ROOT)/layout.log; false)
	{ echo "estimate, written before the layout stage"; cat $(RC_GATES)/estimate.txt; echo; \
	  echo "layout"; cat $(RC_LAYOUT)/rc_figures.txt; } > $(RC_LAYOUT)/rc_report.txt
	cat $(RC_LAYOUT)/rc_figures.txt
$(RC_SIGNED).def $(RC_SIGNED).v: $(RC_SIGNED).odb ;

# the spare list of 1.3, with each spare's state, from the final DEF and the patch's record
$(RC_LIST): $(RC_SIGNED).def $(RC_GATES)/record.tsv scripts/spare_list.py
	$(call spare_list,$(RC_SIGNED).def,$@) --record $(RC_GATES)/record.tsv

$(RC_SIGNED).gds: $(RC_SIGNED).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(RC_SIGNED).def -rd output=$@ -rd layer_map=$(call settings_value,layer_map) \
	  -rd lefs="$(call settings_value,lef_files)" -rd cells="$(call settings_value,gds_files)" \
	  -rd pin_datatype=$(call settings_value,pin_datatype) -rd drawing_datatype=$(call settings_value,drawing_datatype) \
	  > $(RC_ROOT)/gds.log 2>&1 || (tail -20 $(RC_ROOT)/gds.log; false)
rc-layout: $(RC_SIGNED).gds $(RC_LIST)

# the mask change list of 1.3 against 1.2 (masks.mk)
RC_MASKS = $(MASK_REPORT)
rc-masks: mask-changes

# the new paths in each mode at both corners, on the 1.2 and the 1.3 layouts
RC_PATHS := $(RC_ROOT)/paths
rc_paths_run = FLOW_BUILD=$(RC_PATHS) FLOW_SDC=constraints/$(2).sdc FLOW_INPUT_DB=$(1).odb PATHS_MODE=$(2) \
	PATHS_PARASITICS=$(1) PATHS_REPORT=$(RC_PATHS)/$(3)_$(2).txt PATHS_SPARES="$(4)" $(call layout_run,scripts/read_clear_paths.tcl)
.PHONY: rc-paths
rc-paths: $(RC_SIGNED).odb $(RC_GATES)/record.tsv
	@rm -rf $(RC_PATHS) && mkdir -p $(RC_PATHS)
	@used="$$(awk -F'\t' 'NR > 2 && !seen[$$1]++ { print $$1 }' $(RC_GATES)/record.tsv)"; \
	for mode in func shift; do \
		$(call rc_paths_run,$(SPARE_SIGNED),$$mode,1.2,) > $(RC_PATHS)/1.2_$$mode.log 2>&1 || { tail -5 $(RC_PATHS)/1.2_$$mode.log; exit 1; }; \
		$(call rc_paths_run,$(RC_SIGNED),$$mode,1.3,$$used) > $(RC_PATHS)/1.3_$$mode.log 2>&1 || { tail -5 $(RC_PATHS)/1.3_$$mode.log; exit 1; }; \
	done; cat $(RC_PATHS)/1.2_*.txt $(RC_PATHS)/1.3_*.txt | grep -v through; \
	sort -k6 -n $(RC_PATHS)/1.3_*.txt | grep through | head -n 6

# a 1.3 copy whose file list names the 1.1 copy's register_file.sv, and one that names the checkout's, must
# each fail the copy's check and its synthesis
RC_COPY_BAD := build/eco/rc_copy_fails
rc-copy-fails: $(RC_COPY)/COPY.txt $(ECO_COPY)/COPY.txt
	@for target in $(ECO_COPY)/rtl/register_file.sv rtl/register_file.sv; do \
		rm -rf $(RC_COPY_BAD) && python3 scripts/eco_copy.py make --patch $(ECO_PATCH) --patch $(RC_PATCH) --copy $(RC_COPY_BAD) > /dev/null || exit 1; \
		python3 tests/cases/eco_copy_point_back.py $(RC_COPY_BAD)/rtl/files.f register_file.sv $$target || exit 1; \
		if python3 scripts/eco_copy.py check --copy $(RC_COPY_BAD) > $(RC_COPY_BAD)/check.log; then \
			echo "rc-copy-fails: a copy that names $$target passed"; exit 1; fi; \
		grep "^FAIL eco copy rtl/files.f:[0-9]*: $$target resolves to .*, outside the copy" $(RC_COPY_BAD)/check.log || exit 1; \
		if $(SUBMAKE) $(RC_COPY_BAD)/synth/loop_canceller.v RC_COPY=$(RC_COPY_BAD) > $(RC_COPY_BAD)/synth_attempt.log 2>&1; then \
			echo "rc-copy-fails: the copy's synthesis ran on $$target"; exit 1; fi; \
		grep -q "^FAIL eco copy rtl/files.f" $(RC_COPY_BAD)/synth_attempt.log || exit 1; \
		test ! -f $(RC_COPY_BAD)/synth/loop_canceller.v || exit 1; \
	done
	@echo "rc-copy-fails: the check and the synthesis of the 1.3 copy failed on a path back to the 1.1 copy and to the checkout, as they must"

# picture of the 1.3 layout with the used spares marked in red
RC_PICTURE := $(RC_ROOT)/picture
.PHONY: rc-picture
rc-picture: $(RC_SIGNED).gds $(RC_GATES)/record.tsv scripts/eco_picture.tcl scripts/eco_picture_marks.py
	@mkdir -p $(RC_PICTURE)
	QT_QPA_PLATFORM=offscreen PICTURE_START_DEF=$(SPARE_SIGNED).def PICTURE_DEF=$(RC_SIGNED).def PICTURE_PNG=$(RC_PICTURE)/read_clear.png \
	  PICTURE_CELLS=$(RC_GATES)/record.tsv PICTURE_MARKS=$(RC_PICTURE)/marks.txt PICTURE_WIDTH=1600 \
	  openroad -exit -no_splash scripts/eco_picture.tcl > $(RC_PICTURE)/picture.log 2>&1 \
	  || (grep -v '^\[INFO' $(RC_PICTURE)/picture.log | tail -n 10; false)
	python3 scripts/eco_picture_marks.py $(RC_PICTURE)/marks.txt $(RC_PICTURE)/read_clear.png $(RC_PICTURE)/read_clear_marked.png
	convert $(RC_PICTURE)/read_clear_marked.png -resize 900x $(RC_PICTURE)/read_clear_small.png

# The view tests sit in reset_ahb. It must fail on the 1.2 RTL (the 1.3 bench against the 1.1 copy's file
# list), where both views are unmapped, and on the 1.3 RTL with a restart that drops the event of the
# read's own cycle.
RC_BENCH_BAD := build/eco/read_clear_bench_fails
RC_RESTART_LOSES := $(RC_BENCH_BAD)/restart_loses
.PHONY: bench-rc-fails
bench-rc-fails: $(RC_COPY)/COPY.txt $(ECO_COPY)/COPY.txt tests/cases/read_clear_restart_loses.patch
	rm -rf $(RC_BENCH_BAD) && mkdir -p $(RC_BENCH_BAD)/rtl_1.2 $(RC_RESTART_LOSES)
	$(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(RC_COPY)/ BENCH_LIST=$(ECO_COPY)/rtl/files.f \
		BENCH_BUILD=$(RC_BENCH_BAD)/rtl_1.2 BENCH_OPTIONS='$(BENCH_QUICK)' $(RC_BENCH_BAD)/rtl_1.2/obj/tb_sim
	@if $(RC_BENCH_BAD)/rtl_1.2/obj/tb_sim +test=reset_ahb +period_ns=$(BENCH_PERIOD_NS) > $(RC_BENCH_BAD)/rtl_1.2/reset_ahb.log 2>&1; then \
		echo "bench-rc-fails: reset_ahb passed on the 1.2 RTL"; exit 1; fi
	@grep -q 'CLIP_COUNT_RC read planned for hclk edge [0-9]* (core cycle [0-9]*) was taken at edge [0-9]* with ERROR' \
		$(RC_BENCH_BAD)/rtl_1.2/reset_ahb.log
	@grep -q 'ERRORS_RC read planned for hclk edge [0-9]* (core cycle [0-9]*) was taken at edge [0-9]* with ERROR' \
		$(RC_BENCH_BAD)/rtl_1.2/reset_ahb.log
	@grep -m 2 '_RC read planned' $(RC_BENCH_BAD)/rtl_1.2/reset_ahb.log
	cp -r $(RC_COPY)/rtl $(RC_RESTART_LOSES)/rtl
	patch -s -p1 -d $(RC_RESTART_LOSES) < tests/cases/read_clear_restart_loses.patch
	sed 's#^$(RC_COPY)/rtl/#$(RC_RESTART_LOSES)/rtl/#' $(RC_COPY)/rtl/files.f > $(RC_RESTART_LOSES)/files.f
	@if ! grep -q '^$(RC_RESTART_LOSES)/rtl/register_file.sv$$' $(RC_RESTART_LOSES)/files.f; then \
		echo "bench-rc-fails: the file list does not take the changed RTL"; exit 1; fi
	$(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(RC_COPY)/ BENCH_LIST=$(RC_RESTART_LOSES)/files.f \
		BENCH_BUILD=$(RC_RESTART_LOSES) BENCH_OPTIONS='$(BENCH_QUICK)' $(RC_RESTART_LOSES)/obj/tb_sim
	@if $(RC_RESTART_LOSES)/obj/tb_sim +test=reset_ahb +period_ns=$(BENCH_PERIOD_NS) > $(RC_RESTART_LOSES)/reset_ahb.log 2>&1; then \
		echo "bench-rc-fails: reset_ahb passed with the restart dropping the event of the read's cycle"; exit 1; fi
	@grep -q 'CLIP_COUNT after a CLIP_COUNT_RC read in cycle R with an output counted in R + 0: read 00000000 from 024, expected 00000001' \
		$(RC_RESTART_LOSES)/reset_ahb.log
	@grep -q 'ERRORS after an ERRORS_RC read in cycle R with .*: read [0-9a-f]* from 018, expected' $(RC_RESTART_LOSES)/reset_ahb.log
	@grep -m 1 'in cycle R with an output counted in R + 0' $(RC_RESTART_LOSES)/reset_ahb.log
	@grep -m 1 'ERRORS after an ERRORS_RC read in cycle R' $(RC_RESTART_LOSES)/reset_ahb.log
	@echo "bench-rc-fails: reset_ahb failed on the 1.2 RTL and on the restart that drops its own cycle's event, as it must"

# Mutants of the 1.3 logic written by hand (tests/cases/read_clear_mutants), each applied to the copy's RTL:
# reset_ahb must fail on every one. Run once for the record; not in CI, at about three minutes a mutant.
RC_MUTANTS := $(sort $(wildcard tests/cases/read_clear_mutants/*.patch))
RC_MUTANT_BUILD := build/eco/read_clear_mutants
.PHONY: rc-hand-mutants
rc-hand-mutants: $(RC_COPY)/COPY.txt $(RC_MUTANTS)
	@rm -rf $(RC_MUTANT_BUILD) && mkdir -p $(RC_MUTANT_BUILD)
	@test -n "$(RC_MUTANTS)" || { echo "rc-hand-mutants: no mutant in tests/cases/read_clear_mutants"; exit 1; }
	@status=0; \
	for mutant in $(RC_MUTANTS); do \
		name=$$(basename $$mutant .patch); folder=$(RC_MUTANT_BUILD)/$$name; \
		mkdir -p $$folder && cp -r $(RC_COPY)/rtl $$folder/rtl; \
		if ! patch -s -p1 -d $$folder < $$mutant; then echo "$$name: does not apply"; status=1; continue; fi; \
		sed 's#^$(RC_COPY)/rtl/#'$$folder'/rtl/#' $(RC_COPY)/rtl/files.f > $$folder/files.f; \
		if ! $(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(RC_COPY)/ BENCH_LIST=$$folder/files.f \
			BENCH_BUILD=$$folder BENCH_OPTIONS='$(BENCH_QUICK)' $$folder/obj/tb_sim > $$folder/make.log 2>&1; then \
			echo "$$name: the bench does not build"; status=1; continue; fi; \
		if $$folder/obj/tb_sim +test=reset_ahb +period_ns=$(BENCH_PERIOD_NS) > $$folder/reset_ahb.log 2>&1 \
			&& ! grep -q 'BENCH FAIL' $$folder/reset_ahb.log; then \
			echo "$$name: SURVIVED, reset_ahb passed"; status=1; \
		else \
			echo "$$name: caught, $$(grep -c '^ERROR' $$folder/reset_ahb.log) errors, first: $$(grep -m 1 '^ERROR' $$folder/reset_ahb.log | cut -c1-200)"; \
		fi; \
	done; \
	exit $$status

# The patch netlist with the read strobe on the fanout buffer's output, which has the kit's eight loads
# already, must fail the patch script's fanout check, and write no patched netlist.
RC_PATCH_BAD := $(RC_ROOT)/patch_fails
.PHONY: rc-patch-fails
rc-patch-fails: $(SPARE_SIGNED).v $(RC_NETLIST) tests/cases/read_clear_netlist_fanout.patch
	@rm -rf $(RC_PATCH_BAD) && mkdir -p $(RC_PATCH_BAD)/eco
	cp $(RC_PATCH_NETLIST) $(RC_PATCH_BAD)/eco/
	patch -s -p1 -d $(RC_PATCH_BAD) < tests/cases/read_clear_netlist_fanout.patch
	@if $(call rc_patch_run,$(RC_PATCH_BAD)/eco/$(notdir $(RC_PATCH_NETLIST)),$(RC_PATCH_BAD)/out) > $(RC_PATCH_BAD)/run.log 2>&1; then \
		echo "rc-patch-fails: the patch passed with net11795 at nine loads"; exit 1; fi
	@grep '^read-clear patch: FAIL net net11795 has 9 loads after the patch, above the fanout limit of 8$$' $(RC_PATCH_BAD)/run.log
	@test ! -f $(RC_PATCH_BAD)/out/patched.v -a ! -f $(RC_PATCH_BAD)/out/connections.tsv
	@echo "rc-patch-fails: the patch script failed on a net above the fanout limit, as it must"

# Short core resets across view reads and TWIDDLE writes, at the end of reset_core, on the 1.3 bench and RTL: the
# run must pass there, and fail on the 1.3 RTL with the held fields kept through a core reset, which stands for a
# register file that captures a withdrawn request before the clear of its fields reaches it. The 2.0 copy's bench
# holds the same test, but instantiates the 48-tap top, so the bench part is applied here on its own.
RV_BENCH_PATCH := tests/cases/reset_view_bench.patch
RR_BENCH_PATCH := tests/cases/reset_request_bench.patch
RV_KEEP_PATCH := tests/cases/reset_view_keep_fields.patch
RV_BAD := build/eco/reset_view_fails
.PHONY: bench-reset-view-fails
bench-reset-view-fails: $(RC_COPY)/COPY.txt $(RV_BENCH_PATCH) $(RR_BENCH_PATCH) $(RV_KEEP_PATCH)
	rm -rf $(RV_BAD) && mkdir -p $(RV_BAD)/rtl_1.3 $(RV_BAD)/keep_fields
	cp -r $(RC_COPY)/tb $(RV_BAD)/tb
	patch -s -p1 -d $(RV_BAD) < $(RV_BENCH_PATCH)
	patch -s -p1 -d $(RV_BAD) < $(RR_BENCH_PATCH)
	$(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(RV_BAD)/ BENCH_LIST=$(RC_COPY)/rtl/files.f \
		BENCH_BUILD=$(RV_BAD)/rtl_1.3 BENCH_OPTIONS='$(BENCH_QUICK)' $(RV_BAD)/rtl_1.3/obj/tb_sim
	@if ! $(RV_BAD)/rtl_1.3/obj/tb_sim +test=reset_core +period_ns=$(BENCH_PERIOD_NS) > $(RV_BAD)/rtl_1.3/reset_core.log 2>&1; then \
		grep -m 5 '^ERROR' $(RV_BAD)/rtl_1.3/reset_core.log; echo "bench-reset-view-fails: reset_core failed on the 1.3 RTL"; exit 1; fi
	@grep '^short core resets across view reads and TWIDDLE writes: 1008 accesses, 846 refused, 666 raised the request, 600 with it high ' \
		$(RV_BAD)/rtl_1.3/reset_core.log
	@grep '^request monitor: not compiled into this bench' $(RV_BAD)/rtl_1.3/reset_core.log
	cp -r $(RC_COPY)/rtl $(RV_BAD)/keep_fields/rtl
	patch -s -p1 -d $(RV_BAD)/keep_fields < $(RV_KEEP_PATCH)
	sed 's#^$(RC_COPY)/rtl/#$(RV_BAD)/keep_fields/rtl/#' $(RC_COPY)/rtl/files.f > $(RV_BAD)/keep_fields/files.f
	@if ! grep -q '^$(RV_BAD)/keep_fields/rtl/ahb_slave.sv$$' $(RV_BAD)/keep_fields/files.f; then \
		echo "bench-reset-view-fails: the file list does not take the changed RTL"; exit 1; fi
	$(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(RV_BAD)/ BENCH_LIST=$(RV_BAD)/keep_fields/files.f \
		BENCH_BUILD=$(RV_BAD)/keep_fields BENCH_OPTIONS='$(BENCH_QUICK)' $(RV_BAD)/keep_fields/obj/tb_sim
	@if $(RV_BAD)/keep_fields/obj/tb_sim +test=reset_core +period_ns=$(BENCH_PERIOD_NS) > $(RV_BAD)/keep_fields/reset_core.log 2>&1; then \
		echo "bench-reset-view-fails: reset_core passed with the held fields kept through a core reset"; exit 1; fi
	@grep -q 'ERRORS_RC read after the ERRORS_RC read with a core reset of 4 cycles sampled at A + [345], .* (ERROR): returned 00020000, expected 00030000, every event since R0' \
		$(RV_BAD)/keep_fields/reset_core.log
	@grep -m 1 'ERRORS_RC read after the ERRORS_RC read' $(RV_BAD)/keep_fields/reset_core.log
	@echo "bench-reset-view-fails: reset_core passed on the 1.3 RTL and failed with the held fields kept through a core reset, as it must"

# The request monitor of reset_core, whose probes inside the design are bound from the bench's
# tb_request_probe.sv, a file that sign-off's bench leaves out. reset_core must fail on the 1.3 RTL, with the
# monitor's errors alone, and pass on the 2.0 and 1.3.1 copies. The copies are prerequisites in t48_copy.mk and
# fix_copy.mk, which make reads after this file.
RR_BUILD := build/reset_request
RR_T48 = $(T48_COPY)
RR_FIX = $(FIX_COPY)
.PHONY: bench-reset-request-fails
bench-reset-request-fails: $(RC_COPY)/COPY.txt $(RV_BENCH_PATCH) $(RR_BENCH_PATCH)
	rm -rf $(RR_BUILD)/rtl_1.3 $(RR_BUILD)/rtl_2.0 $(RR_BUILD)/rtl_1.3.1 && mkdir -p $(RR_BUILD)/rtl_1.3 $(RR_BUILD)/rtl_2.0 $(RR_BUILD)/rtl_1.3.1
	cp -r $(RC_COPY)/tb $(RR_BUILD)/rtl_1.3/tb
	patch -s -p1 -d $(RR_BUILD)/rtl_1.3 < $(RV_BENCH_PATCH)
	patch -s -p1 -d $(RR_BUILD)/rtl_1.3 < $(RR_BENCH_PATCH)
	$(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(RR_BUILD)/rtl_1.3/ BENCH_LIST=$(RC_COPY)/rtl/files.f \
		BENCH_BUILD=$(RR_BUILD)/rtl_1.3 BENCH_OPTIONS='$(BENCH_QUICK) $(RR_BUILD)/rtl_1.3/tb/tb_request_probe.sv' \
		$(RR_BUILD)/rtl_1.3/obj/tb_sim
	@log=$(RR_BUILD)/rtl_1.3/reset_core.log; \
	if $(RR_BUILD)/rtl_1.3/obj/tb_sim +test=reset_core +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; then \
		echo "bench-reset-request-fails: reset_core passed on the 1.3 RTL"; exit 1; fi; \
	grep -m 1 '^ERROR core [0-9]* ([0-9.]* ns): the core performed a request raised [0-9.]* ns before its release' $$log || exit 1; \
	grep '^short core resets across' $$log || exit 1; \
	grep '^request monitor: [0-9]* requests high at a core release in the run, [1-9][0-9]* performed after rising' $$log || exit 1; \
	late=$$(sed -n 's/^request monitor: .*, \([0-9]*\) performed after rising before the release, \([0-9]*\) performed after their withdrawal$$/\1 + \2/p' $$log); \
	total=$$(sed -n 's/^\([0-9]*\) errors, .*/\1/p' $$log); \
	if [ -z "$$late" ] || [ -z "$$total" ] || [ $$(( $$late )) -ne $$total ]; then \
		echo "bench-reset-request-fails: $$total errors on the 1.3 RTL, of which $$late from the request monitor"; exit 1; fi
	$(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(RR_T48)/ BENCH_LIST=$(RR_T48)/rtl/files.f \
		BENCH_BUILD=$(RR_BUILD)/rtl_2.0 BENCH_OPTIONS='$(BENCH_QUICK) $(RR_T48)/tb/tb_request_probe.sv' \
		$(RR_BUILD)/rtl_2.0/obj/tb_sim
	@log=$(RR_BUILD)/rtl_2.0/reset_core.log; \
	if ! $(RR_BUILD)/rtl_2.0/obj/tb_sim +test=reset_core +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
			|| [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
		grep -m 5 '^ERROR' $$log; echo "bench-reset-request-fails: reset_core failed on the 2.0 RTL"; exit 1; fi; \
	grep '^short core resets across' $$log || exit 1; \
	grep '^request monitor: [0-9]* requests high at a core release in the run, 0 performed after rising before the release, 0 performed after their withdrawal$$' $$log || exit 1
	$(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(RR_FIX)/ BENCH_LIST=$(RR_FIX)/rtl/files.f \
		BENCH_BUILD=$(RR_BUILD)/rtl_1.3.1 BENCH_OPTIONS='$(BENCH_QUICK) $(RR_FIX)/tb/tb_request_probe.sv' \
		$(RR_BUILD)/rtl_1.3.1/obj/tb_sim
	@log=$(RR_BUILD)/rtl_1.3.1/reset_core.log; \
	if ! $(RR_BUILD)/rtl_1.3.1/obj/tb_sim +test=reset_core +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
			|| [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
		grep -m 5 '^ERROR' $$log; echo "bench-reset-request-fails: reset_core failed on the 1.3.1 RTL"; exit 1; fi; \
	grep '^short core resets across' $$log || exit 1; \
	grep '^request monitor: [0-9]* requests high at a core release in the run, 0 performed after rising before the release, 0 performed after their withdrawal$$' $$log || exit 1
	@echo "bench-reset-request-fails: reset_core failed on the 1.3 RTL on the request monitor alone and passed on the 2.0 and 1.3.1 RTL, as it must"
