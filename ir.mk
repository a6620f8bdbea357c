# Static drop with the chip's TopMetal2 straps as the only supply. The layout tool puts the internal
# power of the flops about a third below OpenROAD's on the same activity, and OpenROAD is what
# sign-off's power figure comes from, so OpenROAD gives the instance powers and the layout tool solves.
IR_BUILD ?= build/ir
IR_SIGNOFF := $(IR_BUILD)/signoff
IR_POWER := $(IR_BUILD)/instance_power.txt

.PHONY: ir-straps ir-straps-fails

# workload activity from sign-off's own power run, in a folder of its own
$(IR_SIGNOFF)/report.json: $(SIGNED).odb
	@mkdir -p $(IR_BUILD)
	signoff run $(SIGNOFF_CONFIG) --only power --out $(IR_SIGNOFF) -j $(LAYOUT_THREADS) > $(IR_BUILD)/signoff_power.log 2>&1 \
		|| (tail -n 10 $(IR_BUILD)/signoff_power.log; false)

$(IR_POWER): $(IR_SIGNOFF)/report.json scripts/ir_power.tcl $(FLOW_SDC)
	IR_DEF=$(SIGNED).def IR_SPEF=$(SIGNED).spef IR_SDC=$(FLOW_SDC) \
		IR_ACTIVITY=$(IR_SIGNOFF)/activity/activity.tcl IR_SIGNOFF_REPORT=$(IR_SIGNOFF)/report.json IR_OUTPUT=$@ \
		openroad -exit -no_splash -threads 1 scripts/ir_power.tcl > $(IR_BUILD)/power.log 2>&1 \
		|| (grep -v '^\[INFO' $(IR_BUILD)/power.log | tail -n 10; false)
	@grep '^power' $(IR_BUILD)/power.log

# drop per rail with sources at the strap crossings, and its map: $(call ir_straps,SETTINGS,NAME)
ir_straps = IR_SETTINGS=$(1) IR_DB=$(SIGNED).odb IR_POWER=$(IR_POWER) IR_OUT=$(IR_BUILD)/$(2) \
	$(call layout_run,scripts/ir_straps.tcl) > $(IR_BUILD)/$(2).log 2>&1; \
	status=$$?; \
	grep '^PASS\|^FAIL' $(IR_BUILD)/$(2).log || tail -n 20 $(IR_BUILD)/$(2).log; \
	python3 scripts/ir_map.py $(IR_BUILD)/$(2) $(IR_BUILD)/$(2).png || status=1; \
	exit $$status

ir-straps: $(IR_POWER) scripts/ir_straps.tcl scripts/ir_straps_settings.tcl scripts/ir_map.py
	@$(call ir_straps,scripts/ir_straps_settings.tcl,straps)

# one strap per net at opposite edges of the block
ir-straps-fails: $(IR_POWER) scripts/ir_straps.tcl tests/cases/ir_straps_one_per_edge.tcl
	@if ($(call ir_straps,tests/cases/ir_straps_one_per_edge.tcl,one_per_edge)) > /dev/null; then \
		echo "ir-straps-fails: the check passed with one strap per net"; exit 1; fi
	@grep -q '^FAIL VDD: ' $(IR_BUILD)/one_per_edge.log
	@grep -q '^FAIL VSS: ' $(IR_BUILD)/one_per_edge.log
	@grep '^FAIL' $(IR_BUILD)/one_per_edge.log
	@echo "ir-straps-fails: the check failed both rails with one strap per net, as it must"
