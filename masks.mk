# Release 1.3: the mask change list, the signed 1.2 and 1.3 GDS compared layer by layer, flat. A metal-only
# change may differ on the metal and via layers below TopMetal1 only.

MASK_OLD ?= $(SPARE_SIGNED).gds
MASK_NEW ?= $(RC_SIGNED).gds
MASK_REPORT ?= $(RC_ROOT)/masks
MASK_ALLOWED ?= Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
MASK_THREADS ?= 4
MASK_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call mask_changes,OLD,NEW,FOLDER) writes mask_changes.txt and mask_changes.tsv there, only when it passes
mask_changes = mkdir -p $(3) && $(MASK_PYTHON) scripts/mask_changes.py --old $(1) --new $(2) --layers $(MASK_LAYERS) \
	$(if $(MASK_ALLOWED),--allowed $(MASK_ALLOWED)) --threads $(MASK_THREADS) \
	--report $(3)/mask_changes.txt --table $(3)/mask_changes.tsv

.PHONY: mask-changes mask-changes-fails
mask-changes: $(MASK_REPORT)/mask_changes.txt
$(MASK_REPORT)/mask_changes.txt: $(MASK_OLD) $(MASK_NEW) $(MASK_LAYERS) scripts/mask_changes.py
	@$(call mask_changes,$(MASK_OLD),$(MASK_NEW),$(MASK_REPORT)) > $(MASK_REPORT)/run.log; \
		status=$$?; cat $(MASK_REPORT)/run.log; exit $$status
$(MASK_REPORT)/mask_changes.tsv: $(MASK_REPORT)/mask_changes.txt ;

# The 1.2 GDS with one nand2_1 moved by one site must fail on its base layers, and with a box on a layer
# and datatype that the kit does not name it must fail on that layer.
MASK_BAD := $(SCRIPTS_BUILD)/mask_changes_fails
MASK_MOVED_CELL ?= sg13g2_nand2_1
MASK_UNKNOWN_LAYER ?= 250/0
$(MASK_BAD)/moved.gds: $(MASK_OLD) tests/cases/gds_bad_copy.py
	@mkdir -p $(@D)
	$(MASK_PYTHON) tests/cases/gds_bad_copy.py --gds $(MASK_OLD) --output $@ --move-cell $(MASK_MOVED_CELL) \
		$(foreach lef,$(FLOW_LEFS),--lef $(lef)) --site $(call settings_value,site)
$(MASK_BAD)/unknown_layer.gds: $(MASK_OLD) tests/cases/gds_bad_copy.py
	@mkdir -p $(@D)
	$(MASK_PYTHON) tests/cases/gds_bad_copy.py --gds $(MASK_OLD) --output $@ --add-layer $(MASK_UNKNOWN_LAYER)

mask-changes-fails: $(MASK_BAD)/moved.gds $(MASK_BAD)/unknown_layer.gds scripts/mask_changes.py
	@rm -rf $(MASK_BAD)/moved $(MASK_BAD)/unknown_layer
	@if $(call mask_changes,$(MASK_OLD),$(MASK_BAD)/moved.gds,$(MASK_BAD)/moved) > $(MASK_BAD)/moved.log; then \
		echo "mask-changes-fails: the list passed a cell moved by one site"; exit 1; fi
	@grep '^mask changes: FAIL Activ.drawing (1/0) differs outside the allowed layers' $(MASK_BAD)/moved.log
	@grep '^mask changes: FAIL GatPoly.drawing (5/0) differs outside the allowed layers' $(MASK_BAD)/moved.log
	@grep '^mask changes: FAIL Cont.drawing (6/0) differs outside the allowed layers' $(MASK_BAD)/moved.log
	@test ! -f $(MASK_BAD)/moved/mask_changes.txt -a ! -f $(MASK_BAD)/moved/mask_changes.tsv
	@if $(call mask_changes,$(MASK_OLD),$(MASK_BAD)/unknown_layer.gds,$(MASK_BAD)/unknown_layer) > $(MASK_BAD)/unknown_layer.log; then \
		echo "mask-changes-fails: the list passed a layer that the kit does not name"; exit 1; fi
	@grep '^mask changes: FAIL layer $(MASK_UNKNOWN_LAYER) is not in the layer table' $(MASK_BAD)/unknown_layer.log
	@test ! -f $(MASK_BAD)/unknown_layer/mask_changes.txt -a ! -f $(MASK_BAD)/unknown_layer/mask_changes.tsv
	@echo "mask-changes-fails: the list failed on the moved cell and on the unnamed layer, as it must"
