# Release 1.1: the clip_count ECO. The 1.0 sources stay as they are; eco/clip_count.patch is applied to a
# copy under build/, which is synthesized with the 1.0 script and settings and laid into the signed 1.0
# database by the ECO stage, whose rules close this file.

ECO_NAME := clip_count
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_COPY := build/eco/$(ECO_NAME)
ECO_CONFIG := signoff/loop_canceller_$(ECO_NAME).toml
ECO_NETLIST := $(ECO_COPY)/synth/loop_canceller.v
ECO_LAYOUT := $(ECO_COPY)/layout
ECO_SIGNED := $(ECO_LAYOUT)/6_final
ECO_SOURCES := $(shell find rtl tb model tests/cases constraints -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) \
	design.json doc/specification.rst flow/settings.tcl flow/outline.tcl $(ECO_PATCH) scripts/eco_copy.py

.PHONY: eco-copy eco-copy-fails eco-synth

# as the flow's hash files: rewritten, and so made newer, only when the sums or the settings differ
build/eco/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAGE_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO_ROOT := build/eco
ECO_CONES := $(ECO_COPY)/cones
ECO_LIBERTY := $(SLOW_LIBS)
.PHONY: eco-cones eco-cones-fails eco-layout
eco-cones: $(ECO_CONES)/patch.tcl
eco-layout: $(ECO_SIGNED).gds


# the copy is made again only when the content of a source or of the patch changes
build/eco/$(ECO_NAME).copy.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
$(ECO_COPY)/COPY.txt: build/eco/$(ECO_NAME).copy.hash
	python3 scripts/eco_copy.py make --patch $(ECO_PATCH) --copy $(ECO_COPY)
	python3 scripts/eco_copy.py check --copy $(ECO_COPY)
eco-copy: $(ECO_COPY)/COPY.txt

# a copy whose file list names the checkout's register_file.sv must fail its check and its synthesis
ECO_COPY_BAD := build/eco/copy_fails
eco-copy-fails: $(ECO_COPY)/COPY.txt
	rm -rf $(ECO_COPY_BAD) && python3 scripts/eco_copy.py make --patch $(ECO_PATCH) --copy $(ECO_COPY_BAD) > /dev/null
	python3 tests/cases/eco_copy_point_back.py $(ECO_COPY_BAD)/rtl/files.f register_file.sv rtl/register_file.sv
	@if python3 scripts/eco_copy.py check --copy $(ECO_COPY_BAD) > $(ECO_COPY_BAD)/check.log; then \
		echo "eco-copy-fails: a copy that names rtl/register_file.sv passed"; exit 1; fi
	@grep '^FAIL eco copy rtl/files.f:[0-9]*: rtl/register_file.sv resolves to .*/rtl/register_file.sv, outside the copy' \
		$(ECO_COPY_BAD)/check.log
	@if $(SUBMAKE) $(ECO_COPY_BAD)/synth/loop_canceller.v ECO_COPY=$(ECO_COPY_BAD) > $(ECO_COPY_BAD)/synth_attempt.log 2>&1; then \
		echo "eco-copy-fails: the copy's synthesis ran on the checkout's register_file.sv"; exit 1; fi
	@grep -q "^FAIL eco copy rtl/files.f" $(ECO_COPY_BAD)/synth_attempt.log
	@test ! -f $(ECO_COPY_BAD)/synth/loop_canceller.v
	@echo "eco-copy-fails: the check and the synthesis of the copy failed on the path back to the checkout, as they must"

# the copy's synthesis, with the 1.0 script and settings; the hash follows the copy's sources alone
$(ECO_COPY)/synth.hash: $(ECO_COPY)/COPY.txt tools/synth.tcl tools/tools.mk FORCE
	@{ sha256sum tools/synth.tcl tools/tools.mk $(ECO_COPY)/rtl/files.f $(ECO_COPY)/constraints/*.sdc \
		$$(grep -v '^[+/#]' $(ECO_COPY)/rtl/files.f); echo TAPS=$(TAPS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_COPY)/synth/loop_canceller.v: $(ECO_COPY)/synth.hash
	python3 scripts/eco_copy.py check --copy $(ECO_COPY)
	@mkdir -p $(@D)
	$(call synth_run,$(ECO_COPY)/synth,$(TAPS),$(ECO_COPY)/rtl/files.f,$(ECO_COPY)/constraints/func.sdc) \
		> $(ECO_COPY)/synth.log 2>&1 || (tail -20 $(ECO_COPY)/synth.log; false)
eco-synth: $(ECO_NETLIST)

# The counter test sits in reset_ahb. It must fail on the 1.0 RTL (the copy's bench against the checkout's
# file list) and on the copy with a counted output winning over a clear in the same cycle.
ECO_BENCH_BAD := build/eco/bench_fails
.PHONY: bench-clip-fails
bench-clip-fails: $(ECO_COPY)/COPY.txt
	rm -rf $(ECO_BENCH_BAD) && mkdir -p $(ECO_BENCH_BAD)/rtl_1.0 $(ECO_BENCH_BAD)/clear_loses
	$(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(ECO_COPY)/ BENCH_LIST=rtl/files.f BENCH_BUILD=$(ECO_BENCH_BAD)/rtl_1.0 \
		BENCH_OPTIONS='$(BENCH_QUICK)' $(ECO_BENCH_BAD)/rtl_1.0/obj/tb_sim
	@if $(ECO_BENCH_BAD)/rtl_1.0/obj/tb_sim +test=reset_ahb +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH_BAD)/rtl_1.0/reset_ahb.log 2>&1; then \
		echo "bench-clip-fails: reset_ahb passed on the 1.0 RTL"; exit 1; fi
	@grep -q 'CLIP_COUNT after a clear: read .* from 024, expected 00000000' $(ECO_BENCH_BAD)/rtl_1.0/reset_ahb.log
	@grep -m 2 'CLIP_COUNT' $(ECO_BENCH_BAD)/rtl_1.0/reset_ahb.log
	cp -r $(ECO_COPY)/rtl $(ECO_BENCH_BAD)/clear_loses/rtl
	patch -s -p1 -d $(ECO_BENCH_BAD)/clear_loses < tests/cases/clip_count_clear_loses.patch
	sed 's#^$(ECO_COPY)/rtl/#$(ECO_BENCH_BAD)/clear_loses/rtl/#' $(ECO_COPY)/rtl/files.f > $(ECO_BENCH_BAD)/clear_loses/files.f
	@if ! grep -q '^$(ECO_BENCH_BAD)/clear_loses/rtl/register_file.sv$$' $(ECO_BENCH_BAD)/clear_loses/files.f; then \
		echo "bench-clip-fails: the file list does not take the changed RTL"; exit 1; fi
	$(MAKE) --no-print-directory -f tb.mk BENCH_SRC=$(ECO_COPY)/ BENCH_LIST=$(ECO_BENCH_BAD)/clear_loses/files.f \
		BENCH_BUILD=$(ECO_BENCH_BAD)/clear_loses BENCH_OPTIONS='$(BENCH_QUICK)' $(ECO_BENCH_BAD)/clear_loses/obj/tb_sim
	@if $(ECO_BENCH_BAD)/clear_loses/obj/tb_sim +test=reset_ahb +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH_BAD)/clear_loses/reset_ahb.log 2>&1; then \
		echo "bench-clip-fails: reset_ahb passed with the clear losing"; exit 1; fi
	@grep -q 'CLIP_COUNT after a write of .* performed in cycle P + 0: read .* expected 00000000' $(ECO_BENCH_BAD)/clear_loses/reset_ahb.log
	@grep -m 1 'performed in cycle P + 0' $(ECO_BENCH_BAD)/clear_loses/reset_ahb.log
	@echo "bench-clip-fails: reset_ahb failed on the 1.0 RTL and on the clear that loses, as it must"

# changed cones by register, the estimate and the patch, written before any layout step
eco_cones_run = python3 scripts/eco_cones.py --old $(NETLIST) --new $(1) --final $(FINAL).def --liberty $(ECO_LIBERTY) --out $(2)
$(ECO_COPY)/cones.hash: scripts/eco_cones.py $(NETLIST) $(ECO_NETLIST) $(FINAL).def
$(ECO_CONES)/patch.tcl: $(ECO_COPY)/cones.hash
	rm -rf $(ECO_CONES)
	$(call eco_cones_run,$(ECO_NETLIST),$(ECO_CONES)) > $(ECO_ROOT)/cones.log 2>&1 || (tail -20 $(ECO_ROOT)/cones.log; false)
	cat $(ECO_CONES)/estimate.txt

# the released netlist with the new flops and their cones but the released read mux must fail: the
# counter is then read by no register
ECO_CONES_BAD := $(ECO_ROOT)/cones_fails
eco-cones-fails: $(ECO_NETLIST) $(FINAL).def
	@rm -rf $(ECO_CONES_BAD) && mkdir -p $(ECO_CONES_BAD)
	python3 tests/cases/eco_cone_reverted.py --released $(NETLIST) --patched $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --output $(ECO_CONES_BAD)/reverted.v
	@if $(call eco_cones_run,$(ECO_CONES_BAD)/reverted.v,$(ECO_CONES_BAD)/out) > $(ECO_CONES_BAD)/run.log 2>&1; then \
		echo "eco-cones-fails: the cone finder passed a patch whose counter nothing reads"; exit 1; fi
	@grep '^eco cones: FAIL new registers that no changed register reads' $(ECO_CONES_BAD)/run.log
	@test ! -f $(ECO_CONES_BAD)/out/patch.tcl
	@echo "eco-cones-fails: the cone finder refused the reverted read mux, as it must"

# the layout stage on the released final database, with the released parasitics for its first report
$(ECO_COPY)/layout.hash: flow/eco_clip_count.tcl flow/setup.tcl flow/report.tcl flow/reset_trunk.tcl flow/extract.tcl \
	$(FLOW_COMMON) $(FINAL).odb $(FINAL)_slow.spef $(FINAL)_fast.spef $(ECO_CONES)/patch.tcl
$(ECO_SIGNED).odb: $(ECO_COPY)/layout.hash
	rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT)
	FLOW_BUILD=$(ECO_LAYOUT) FLOW_SDC=constraints/func.sdc FLOW_INPUT_DB=$(FINAL).odb FLOW_OUTPUT=$(ECO_SIGNED) \
	  ECO_PATCH=$(ECO_CONES)/patch.tcl ECO_SPEF_SLOW=$(FINAL)_slow.spef ECO_SPEF_FAST=$(FINAL)_fast.spef \
	  $(call layout_run,flow/eco_clip_count.tcl) > $(ECO_ROOT)/layout.log 2>&1 || (tail -30 $(ECO_ROOT)/layout.log; false)
	{ echo "estimate, written before the layout stage"; cat $(ECO_CONES)/estimate.txt; echo; \
	  echo "layout"; cat $(ECO_LAYOUT)/eco_figures.txt; echo; \
	  echo "cones"; cat $(ECO_CONES)/cones.tsv; } > $(ECO_LAYOUT)/eco_report.txt
	cat $(ECO_LAYOUT)/eco_figures.txt

# GDS as the flow's own rule merges it
$(ECO_SIGNED).gds: $(ECO_SIGNED).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(ECO_SIGNED).def -rd output=$@ -rd layer_map=$(call settings_value,layer_map) \
	  -rd lefs="$(call settings_value,lef_files)" -rd cells="$(call settings_value,gds_files)" \
	  -rd pin_datatype=$(call settings_value,pin_datatype) -rd drawing_datatype=$(call settings_value,drawing_datatype) \
	  > $(ECO_ROOT)/gds.log 2>&1 || (tail -20 $(ECO_ROOT)/gds.log; false)

# the copy's model tests, and its cases against a fresh generation from its model
.PHONY: eco-model-test
eco-model-test: $(ECO_COPY)/COPY.txt
	$(MODEL_PYTHON) $(ECO_COPY)/model/test_model.py
	$(MODEL_PYTHON) $(ECO_COPY)/model/generate_cases.py --check

# picture of the ECO layout with its added cells marked in red
ECO_PICTURE := $(ECO_ROOT)/picture
.PHONY: eco-picture
eco-picture: $(ECO_SIGNED).gds scripts/eco_picture.tcl scripts/eco_picture_marks.py
	@mkdir -p $(ECO_PICTURE)
	QT_QPA_PLATFORM=offscreen PICTURE_START_DEF=$(FINAL).def PICTURE_DEF=$(ECO_SIGNED).def PICTURE_PNG=$(ECO_PICTURE)/eco.png \
	  PICTURE_MARKS=$(ECO_PICTURE)/marks.txt PICTURE_WIDTH=1600 openroad -exit -no_splash scripts/eco_picture.tcl > $(ECO_PICTURE)/picture.log 2>&1 \
	  || (grep -v '^\[INFO' $(ECO_PICTURE)/picture.log | tail -n 10; false)
	python3 scripts/eco_picture_marks.py $(ECO_PICTURE)/marks.txt $(ECO_PICTURE)/eco.png $(ECO_PICTURE)/eco_marked.png
	convert $(ECO_PICTURE)/eco_marked.png -resize 900x $(ECO_PICTURE)/eco_clip_count.png
