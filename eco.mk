# Release 1.1: the clip_count ECO. The 1.0 sources stay as they are; eco/clip_count.patch is applied to a
# copy under build/, which is synthesized with the 1.0 script and settings and laid into the signed 1.0
# database by the ECO stage (eco_layout.mk).

ECO_NAME := clip_count
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_COPY := build/eco/$(ECO_NAME)
ECO_CONFIG := signoff/loop_canceller_$(ECO_NAME).toml
ECO_NETLIST := $(ECO_COPY)/synth/loop_canceller.v
ECO_LAYOUT := $(ECO_COPY)/layout
ECO_SIGNED := $(ECO_LAYOUT)/6_final
ECO_SOURCES := $(shell find rtl tb model tests/cases constraints -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) \
	design.json doc/specification.rst flow/settings.tcl $(ECO_PATCH) scripts/eco_copy.py

.PHONY: eco-copy eco-copy-fails eco-synth

# the copy is made again only when the content of a source or of the patch changes
build/eco/$(ECO_NAME).copy.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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
