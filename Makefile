include tools/tools.mk

# the block: release 1.0's top, size, sources and outline unless a derivative's make include names its own
TOP ?= loop_canceller
TAPS ?= 32
RTL_LIST ?= rtl/files.f
SDC_DIR ?= constraints
FLOW_OUTLINE ?= flow/outline.tcl
BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME FLOW_OUTLINE

SIGNOFF_CONFIG ?= signoff/loop_canceller.toml
RTL_FILES := $(shell cat $(RTL_LIST))
SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc)
FLOW_SDC := $(SDC_DIR)/func.sdc
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(FLOW_OUTLINE) $(SDC_FILES)

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/1_floorplan
GRID := $(BUILD)/2_grid
SCAN := $(BUILD)/3_scan
PLACED := $(BUILD)/4_placed
CLOCKED := $(BUILD)/5_clock
ROUTED := $(BUILD)/6_route
FINAL := $(BUILD)/6_final
HANDOFF ?= build/handoff
# the hand-off's working files and logs, beside the views
HANDOFF_WORK = $(HANDOFF).work

.PHONY: synth floorplan place cts route eco gds handoff check-floorplan-final handoff-timing handoff-timing-fails handoff-antenna-fails \
	handoff-sign handoff-sign-fails picture-routed congestion-picture-fails check-flow-fails early check-floorplan check-floorplan-fails equivalence equivalence-synth equivalence-placed picture clean-flow
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(FLOORPLAN).odb
place: $(PLACED).odb
cts: $(CLOCKED).odb
route: $(ROUTED).odb
eco: $(FINAL).odb
gds: $(FINAL).gds

# Each stage reruns only when the content of its inputs changes: the hash file is
# rewritten, and so made newer, only when the sums or the stage's settings differ.
$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAGE_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

$(BUILD)/synth.hash: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES)
$(BUILD)/synth.hash: STAGE_SETTINGS = TAPS=$(TAPS)$(if $(filter-out loop_canceller,$(TOP)), TOP=$(TOP))
$(NETLIST): $(BUILD)/synth.hash
	$(call synth_run,$(BUILD)/synth,$(TAPS),$(RTL_LIST),$(FLOW_SDC),$(TOP)) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; false)

# layout stage: $(call stage,SCRIPT,INPUT_DB,OUTPUT)
stage = FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_TOP=$(TOP) $(if $(2),FLOW_INPUT_DB=$(2)) \
	FLOW_OUTPUT=$(3) $(call layout_run,$(1)) > $(3).log 2>&1 || (tail -30 $(3).log; false)

$(BUILD)/floorplan.hash: flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST)
$(FLOORPLAN).odb: $(BUILD)/floorplan.hash
	$(call stage,flow/floorplan.tcl,,$(FLOORPLAN))

$(BUILD)/grid.hash: flow/grid.tcl $(FLOW_COMMON) $(FLOORPLAN).odb
$(GRID).odb: $(BUILD)/grid.hash
	$(call stage,flow/grid.tcl,$(FLOORPLAN).odb,$(GRID))

$(BUILD)/scan.hash: flow/scan.tcl $(FLOW_COMMON) $(GRID).odb
$(SCAN).odb: $(BUILD)/scan.hash
	$(call stage,flow/scan.tcl,$(GRID).odb,$(SCAN))

# A layout with spare groups built in (PLACE_SPARES set) takes them at placement: the plan finds their sites
# in the placed logic, and the spares stage adds them before the clock tree. Later stages read their list.
PLACE_SPARES ?=
PLACED_LOGIC := $(if $(PLACE_SPARES),$(BUILD)/4_1_place,$(PLACED))
SPARES_ENV := $(if $(PLACE_SPARES),FLOW_SPARES=$(PLACED)_spares.tsv)

# PLACE_MACRO_LEAD (ns) times the SRAMs at placement with the clock lead that the tree will give them, as
# ideal latency on their clock pins; unset, placement times them at an ideal clock, as the released layouts were
PLACE_MACRO_LEAD ?=
MACRO_LEAD_ENV := $(if $(PLACE_MACRO_LEAD),PLACE_MACRO_LEAD=$(PLACE_MACRO_LEAD))
$(BUILD)/place.hash: flow/place.tcl flow/macro_lead.tcl $(FLOW_COMMON) $(SCAN).odb
$(BUILD)/place.hash: STAGE_SETTINGS = $(MACRO_LEAD_ENV)
$(PLACED_LOGIC).odb: $(BUILD)/place.hash
	$(MACRO_LEAD_ENV) $(call stage,flow/place.tcl,$(SCAN).odb,$(PLACED_LOGIC))

ifneq ($(PLACE_SPARES),)
$(BUILD)/place_spares.hash: flow/spare_plan.tcl flow/place_spares.tcl flow/macro_lead.tcl $(wildcard flow/*spare_settings.tcl) \
	scripts/spare_list.py $(FLOW_COMMON) $(PLACED_LOGIC).odb
$(BUILD)/place_spares.hash: STAGE_SETTINGS = $(MACRO_LEAD_ENV)
$(PLACED).odb: $(BUILD)/place_spares.hash
	rm -rf $(BUILD)/spare_plan && mkdir -p $(BUILD)/spare_plan
	SPARE_PLAN=$(BUILD)/spare_plan $(call stage,flow/spare_plan.tcl,$(PLACED_LOGIC).odb,$(BUILD)/spare_plan/plan)
	SPARE_GROUPS=$(BUILD)/spare_plan/groups.tcl $(MACRO_LEAD_ENV) $(call stage,flow/place_spares.tcl,$(PLACED_LOGIC).odb,$(PLACED))
$(PLACED)_spares.tsv: $(PLACED).odb ;
endif

$(BUILD)/clock.hash: flow/clock.tcl flow/boxes.tcl flow/report.tcl $(FLOW_COMMON) $(PLACED).odb
$(CLOCKED).odb: $(BUILD)/clock.hash
	$(SPARES_ENV) $(call stage,flow/clock.tcl,$(PLACED).odb,$(CLOCKED))

$(BUILD)/route.hash: flow/route.tcl flow/reset_trunk.tcl flow/extract.tcl flow/report.tcl $(FLOW_COMMON) $(CLOCKED).odb
$(ROUTED).odb: $(BUILD)/route.hash
	$(SPARES_ENV) $(call stage,flow/route.tcl,$(CLOCKED).odb,$(ROUTED))

# the last repairs on the routed database; it runs, and writes the final views, also when nothing is left to fix
$(BUILD)/eco.hash: flow/eco.tcl flow/reset_trunk.tcl flow/extract.tcl flow/report.tcl $(FLOW_COMMON) $(ROUTED).odb
$(FINAL).odb: $(BUILD)/eco.hash
	$(SPARES_ENV) $(call stage,flow/eco.tcl,$(ROUTED).odb,$(FINAL))

# the final stage writes its DEF beside the database
$(FINAL).def: $(FINAL).odb ;

# GDS merged from the final DEF and the kit's cell and SRAM layouts
settings_value = $(shell echo 'source flow/settings.tcl; puts $$$(1)' | FLOW_OUTLINE=$(FLOW_OUTLINE) tclsh)
$(FINAL).gds: $(FINAL).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(FINAL).def -rd output=$@ -rd layer_map=$(call settings_value,layer_map) \
	  -rd lefs="$(call settings_value,lef_files)" -rd cells="$(call settings_value,gds_files)" \
	  -rd pin_datatype=$(call settings_value,pin_datatype) -rd drawing_datatype=$(call settings_value,drawing_datatype) \
	  > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; false)

# views for the top level, all from the DEF that sign-off reads, each corner's timing model in a session of its own,
# with the antenna areas of the cells behind each pin and a manifest that marks the set unsigned
# the signed layout that the views and the project's scripts read: the 1.0 final layout unless a caller
# names another, such as an ECO's, with the spare list of a layout that has spares
SIGNED ?= $(FINAL)
SPARES ?=
HANDOFF_SOURCE = $(SIGNED).def
HANDOFF_RELEASE ?= 1.0
HANDOFF_MANIFEST_ARGS ?=
handoff_run = HANDOFF_DIR=$(HANDOFF) HANDOFF_DEF=$(HANDOFF_SOURCE) FLOW_BUILD=$(BUILD) FLOW_TOP=$(TOP) FLOW_SDC_DIR=$(SDC_DIR) $(1) $(call layout_run,$(2)) \
	> $(HANDOFF_WORK)/$(3).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(3).log; exit 1; }
handoff: $(SIGNED).gds flow/handoff.tcl flow/handoff_sdc.tcl scripts/handoff_antenna.tcl scripts/handoff_manifest.py
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call handoff_run,HANDOFF_STEP=layout HANDOFF_ABSTRACT=$(HANDOFF_WORK)/abstract.lef,flow/handoff.tcl,handoff_layout)
	for mode in func shift; do \
	  $(call handoff_run,HANDOFF_MODE=$$mode FLOW_OUTPUT=$(HANDOFF)/$(TOP)_$$mode.sdc,flow/handoff_sdc.tcl,handoff_sdc_$$mode); \
	done
	for corner in slow fast; do \
	  $(call handoff_run,HANDOFF_STEP=model HANDOFF_CORNER=$$corner,flow/handoff.tcl,handoff_$$corner); \
	done
	$(call handoff_run,HANDOFF_LEF=$(HANDOFF_WORK)/abstract.lef ANTENNA_OUTPUT=$(HANDOFF)/$(TOP).lef,scripts/handoff_antenna.tcl,handoff_antenna)
	grep '^antenna:' $(HANDOFF_WORK)/handoff_antenna.log
	cp $(SIGNED).gds $(HANDOFF)/$(TOP).gds
	$(if $(SPARES),cp $(SPARES) $(HANDOFF)/$(TOP)_spares.tsv)
	$(if $(MASKS),cp $(MASKS) $(HANDOFF)/$(TOP)_mask_changes.txt)
	python3 scripts/handoff_manifest.py write --views $(HANDOFF) --config $(SIGNOFF_CONFIG) --source $(HANDOFF_SOURCE) \
	  --release $(HANDOFF_RELEASE) --top $(TOP) $(HANDOFF_MANIFEST_ARGS)
	ls $(HANDOFF)

# the hand-off views against the sign-off run that judged their database: each mode's worst slack at both corners
# from the netlist, SPEF and SDC, and each port's checks and clock-to-output delays from the Liberty against the
# same paths in the netlist, one session a corner and view
SIGNOFF_OUT ?= build/signoff/loop_canceller
HANDOFF_TIMING ?= $(SCRIPTS_BUILD)/handoff_timing
timing_session = HANDOFF_DIR=$(HANDOFF) FLOW_TOP=$(TOP) TIMING_CORNER=$(1) TIMING_VIEW=$(2) TIMING_OUTPUT=$(3).tsv $(4) \
	$(call layout_run,scripts/handoff_timing.tcl) > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
handoff_timing_compare = python3 scripts/handoff_timing.py --report $(1) --measured $(2) --manifest $(HANDOFF)/manifest.txt $(3)
handoff-timing:
	@test -f $(HANDOFF)/manifest.txt || { echo "handoff-timing: no views in $(HANDOFF)"; exit 1; }
	@rm -rf $(HANDOFF_TIMING) && mkdir -p $(HANDOFF_TIMING)
	@for corner in slow fast; do \
	  for mode in func shift; do \
	    $(call timing_session,$$corner,flat,$(HANDOFF_TIMING)/wns_$${mode}_$$corner,TIMING_MODE=$$mode); \
	  done; \
	  for view in flat model; do \
	    $(call timing_session,$$corner,$$view,$(HANDOFF_TIMING)/ports_$${corner}_$$view); \
	  done; \
	done
	@$(call handoff_timing_compare,$(SIGNOFF_OUT)/report.json,$(HANDOFF_TIMING))

# a SPEF with every capacitance half as large again, and a Liberty without the setup arc of rx_valid, must both fail
HANDOFF_TIMING_BAD = $(SCRIPTS_BUILD)/handoff_timing_fails
handoff-timing-fails:
	@test -f $(HANDOFF)/manifest.txt || { echo "handoff-timing-fails: no views in $(HANDOFF)"; exit 1; }
	@rm -rf $(HANDOFF_TIMING_BAD) && mkdir -p $(HANDOFF_TIMING_BAD)/spef $(HANDOFF_TIMING_BAD)/liberty
	python3 tests/cases/spef_capacitance_up.py $(HANDOFF)/$(TOP)_slow.spef $(HANDOFF_TIMING_BAD)/capacitance_up.spef 1.5
	@$(call timing_session,slow,flat,$(HANDOFF_TIMING_BAD)/spef/wns_func_slow,TIMING_MODE=func TIMING_SPEF=$(HANDOFF_TIMING_BAD)/capacitance_up.spef)
	@if $(call handoff_timing_compare,$(SIGNOFF_OUT)/report.json,$(HANDOFF_TIMING_BAD)/spef,--only wns --modes func --corners slow) \
		> $(HANDOFF_TIMING_BAD)/spef.log; then echo "handoff-timing-fails: the larger capacitance passed"; exit 1; fi
	@grep '^FAIL func slow setup' $(HANDOFF_TIMING_BAD)/spef.log
	python3 tests/cases/liberty_without_arc.py $(HANDOFF)/$(TOP)_slow.lib $(HANDOFF_TIMING_BAD)/without_arc.lib rx_valid setup_rising
	@$(call timing_session,slow,flat,$(HANDOFF_TIMING_BAD)/liberty/ports_slow_flat)
	@$(call timing_session,slow,model,$(HANDOFF_TIMING_BAD)/liberty/ports_slow_model,TIMING_LIBERTY=$(HANDOFF_TIMING_BAD)/without_arc.lib)
	@if $(call handoff_timing_compare,-,$(HANDOFF_TIMING_BAD)/liberty,--only ports --corners slow) \
		> $(HANDOFF_TIMING_BAD)/liberty.log; then echo "handoff-timing-fails: the Liberty without an arc passed"; exit 1; fi
	@grep '^FAIL slow received_inputs rx_valid: late path in the netlist alone' $(HANDOFF_TIMING_BAD)/liberty.log
	@echo "handoff-timing-fails: both bad inputs failed, as they must"

# the antenna areas with a cell LEF that lacks the gate area of sg13g2_buf_1, the buffer of ahb_haddr[0]
HANDOFF_ANTENNA_BAD = $(SCRIPTS_BUILD)/handoff_antenna_fails
handoff-antenna-fails:
	@test -f $(HANDOFF_WORK)/abstract.lef || { echo "handoff-antenna-fails: no abstract in $(HANDOFF_WORK)"; exit 1; }
	@rm -rf $(HANDOFF_ANTENNA_BAD) && mkdir -p $(HANDOFF_ANTENNA_BAD)
	python3 tests/cases/cell_lef_without_gate_area.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(HANDOFF_ANTENNA_BAD)/cells.lef sg13g2_buf_1 A
	@if HANDOFF_DEF=$(HANDOFF_SOURCE) HANDOFF_LEF=$(HANDOFF_WORK)/abstract.lef ANTENNA_CELL_LEF=$(HANDOFF_ANTENNA_BAD)/cells.lef \
		ANTENNA_OUTPUT=$(HANDOFF_ANTENNA_BAD)/$(TOP).lef $(call layout_run,scripts/handoff_antenna.tcl) > $(HANDOFF_ANTENNA_BAD)/run.log 2>&1; then \
		echo "handoff-antenna-fails: the check passed pins without gate area"; exit 1; fi
	@grep -q '^FAIL antenna ahb_haddr\[0\]: no gate area' $(HANDOFF_ANTENNA_BAD)/run.log
	@test ! -f $(HANDOFF_ANTENNA_BAD)/$(TOP).lef
	@echo "handoff-antenna-fails: $$(grep -c '^FAIL antenna' $(HANDOFF_ANTENNA_BAD)/run.log) pins without their area"
	@echo "handoff-antenna-fails: the check failed the pins behind sg13g2_buf_1, as it must"

# the manifest signed with the verdict of the last whole sign-off run, refused where that run read another database
handoff_sign = python3 scripts/handoff_manifest.py sign --views $(1) --config $(SIGNOFF_CONFIG) --top $(TOP) \
	--run-log $(2)/run.log --run-status $(2)/run.status --report $(3)
handoff-sign:
	@$(call handoff_sign,$(HANDOFF),$(SIGNOFF_LOGS),$(SIGNOFF_OUT)/report.json)

# a passing run that read another DEF must be refused, on a linked copy of the views
HANDOFF_SIGN_BAD = $(SCRIPTS_BUILD)/handoff_sign_fails
handoff-sign-fails:
	@test -f $(HANDOFF)/manifest.txt || { echo "handoff-sign-fails: no views in $(HANDOFF)"; exit 1; }
	@rm -rf $(HANDOFF_SIGN_BAD) && mkdir -p $(HANDOFF_SIGN_BAD)
	cp -al $(HANDOFF) $(HANDOFF_SIGN_BAD)/views
	@sha256sum $(HANDOFF)/manifest.txt > $(HANDOFF_SIGN_BAD)/manifest.sha256
	python3 tests/cases/signoff_other_database.py $(HANDOFF_SIGN_BAD)/run $(HANDOFF_SOURCE)
	@if $(call handoff_sign,$(HANDOFF_SIGN_BAD)/views,$(HANDOFF_SIGN_BAD)/run,$(HANDOFF_SIGN_BAD)/run/report.json) \
		> $(HANDOFF_SIGN_BAD)/sign.log; then echo "handoff-sign-fails: a run on another database signed the views"; exit 1; fi
	@grep '^FAIL handoff-sign: the sign-off run read another $(HANDOFF_SOURCE)' $(HANDOFF_SIGN_BAD)/sign.log
	@grep -q '^signed off: no, ' $(HANDOFF_SIGN_BAD)/views/manifest.txt
	@sha256sum --quiet -c $(HANDOFF_SIGN_BAD)/manifest.sha256
	@echo "handoff-sign-fails: the manifest refused the other database, as it must"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-sign-record-fails

# A recording run writes its figures into the run table before the views are signed. In a clone of the
# commit, the configuration's own rows with the run's figures must sign; a row of another configuration,
# or an own row that the run did not measure, must be refused as an uncommitted change.
HANDOFF_RECORD_BAD = $(SCRIPTS_BUILD)/handoff_sign_record
handoff_sign_record = rm -rf $(HANDOFF_RECORD_BAD)/$(1) && mkdir -p $(HANDOFF_RECORD_BAD)/$(1) && \
	cp -al $(HANDOFF) $(HANDOFF_RECORD_BAD)/$(1)/views && \
	python3 tests/cases/signoff_record_rows.py $(HANDOFF_RECORD_BAD)/$(1)/views $(HANDOFF_RECORD_BAD)/$(1)/clone \
		$(HANDOFF_RECORD_BAD)/$(1)/run $(notdir $(basename $(SIGNOFF_CONFIG))) $(1) && \
	$(call handoff_sign,$(HANDOFF_RECORD_BAD)/$(1)/views,$(HANDOFF_RECORD_BAD)/$(1)/run,$(HANDOFF_RECORD_BAD)/$(1)/run/report.json) \
		--repository $(HANDOFF_RECORD_BAD)/$(1)/clone > $(HANDOFF_RECORD_BAD)/$(1)/sign.log
.PHONY: handoff-sign-record-fails
handoff-sign-record-fails:
	@test -f $(HANDOFF)/manifest.txt || { echo "handoff-sign-record-fails: no views in $(HANDOFF)"; exit 1; }
	@$(call handoff_sign_record,own) || { cat $(HANDOFF_RECORD_BAD)/own/sign.log; \
		echo "handoff-sign-record-fails: the run's own record was refused"; exit 1; }
	@grep '^tree at signing: clean but for the run' $(HANDOFF_RECORD_BAD)/own/views/manifest.txt
	@for case in other wrong; do \
		if ($(call handoff_sign_record,$$case)); then \
			echo "handoff-sign-record-fails: a tree with $$case rows signed the views"; exit 1; fi; \
		grep '^FAIL handoff-sign: the views were written at [0-9a-f]* (clean), the tree is now [0-9a-f]* (uncommitted changes' \
			$(HANDOFF_RECORD_BAD)/$$case/sign.log || exit 1; \
	done
	@echo "handoff-sign-record-fails: the own record signed, and another configuration's row and an unmeasured value were refused, as they must"

# the stage report on open outputs, and the GDS merge without the SRAM layouts, must both fail
check-flow-fails: $(PLACED).odb $(FINAL).odb
	FLOW_BUILD=$(BUILD) FLOW_SDC=tests/cases/func_without_cancel_delay.sdc FLOW_INPUT_DB=$(PLACED).odb \
	  $(call layout_run,tests/cases/stage_report_gap.tcl) > $(BUILD)/stage_report_gap.log 2>&1; test $$? -ne 0
	grep -q "constraint_gap: constraints leave gaps" $(BUILD)/stage_report_gap.log
	klayout -zz -r flow/gds.py -rd design=$(FINAL).def -rd output=$(BUILD)/gds_without_srams.gds -rd layer_map=$(call settings_value,layer_map) \
	  -rd lefs="$(call settings_value,lef_files)" -rd cells="$(filter %stdcell.gds,$(call settings_value,gds_files))" \
	  -rd pin_datatype=$(call settings_value,pin_datatype) -rd drawing_datatype=$(call settings_value,drawing_datatype) \
	  > $(BUILD)/gds_without_srams.log 2>&1; test $$? -ne 0
	grep -q "cells without layout: RM_IHPSG13" $(BUILD)/gds_without_srams.log
	@echo "check-flow-fails: both bad inputs failed, as they must"

picture-routed: $(FINAL).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL).def PICTURE_PNG=$(BUILD)/routed.png \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1

# the congestion picture on a consistent report and log, and on each bad input (tests/cases/congestion_report_cases.py)
CONGESTION_CASES = $(BUILD)/congestion_cases
congestion_picture = python3 scripts/congestion_picture.py --report $(CONGESTION_CASES)/$(1)/congestion.rpt \
	  --log $(CONGESTION_CASES)/$(1)/route.log --def $(CONGESTION_CASES)/$(1)/layout.def --picture $(CONGESTION_CASES)/layout.png \
	  --output $(CONGESTION_CASES)/$(1)/picture.png > $(CONGESTION_CASES)/$(1)/picture.log 2>&1
congestion-picture-fails: scripts/congestion_picture.py tests/cases/congestion_report_cases.py
	rm -rf $(CONGESTION_CASES) && python3 tests/cases/congestion_report_cases.py $(CONGESTION_CASES)
	@for case in good clear; do $(call congestion_picture,$$case) || { cat $(CONGESTION_CASES)/$$case/picture.log; \
	  echo "congestion-picture-fails: the $$case case did not pass"; exit 1; }; done
	@grep -q '^overflow: 5 tracks on 2 reported gcells' $(CONGESTION_CASES)/good/picture.log
	@grep -q '^overflow: 0 tracks on 0 reported gcells' $(CONGESTION_CASES)/clear/picture.log
	@for case in disagree missing shortened unparsed notable; do if $(call congestion_picture,$$case); then \
	  echo "congestion-picture-fails: the $$case case passed"; exit 1; fi; done
	@grep -q '^FAIL congestion picture: the report holds 5 tracks of overflow, the log 6' $(CONGESTION_CASES)/disagree/picture.log
	@grep -q '^FAIL congestion picture: .*No such file' $(CONGESTION_CASES)/missing/picture.log
	@grep -q '^FAIL congestion picture: .*unparsed text' $(CONGESTION_CASES)/shortened/picture.log
	@grep -q '^FAIL congestion picture: .*unparsed text.*belongs to no entry' $(CONGESTION_CASES)/unparsed/picture.log
	@grep -q '^FAIL congestion picture: .*no final congestion table' $(CONGESTION_CASES)/notable/picture.log
	@echo "congestion-picture-fails: both good cases passed and the five bad inputs failed, as they must"

# constraints and taps before routing, on the placed layout
early: $(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def

# floorplan and scan targets on the placed layout, and once on a layout that must fail
check-floorplan: $(PLACED).odb
	CHECK_DEF=$(PLACED).def CHECK_SCAN_DEF=$(SCAN).def CHECK_SETTINGS=flow/settings.tcl $(if $(PLACE_SPARES),CHECK_SPARES=$(PLACED)_spares.tsv) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep -v "^\[INFO" $(BUILD)/check_floorplan.log; exit $$status
# the same checks on the signed layout, whose chains pass through the delay cells of hold repair
check-floorplan-final:
	@test -f $(SIGNED).def || { echo "check-floorplan-final: no $(SIGNED).def"; exit 1; }
	@mkdir -p $(SCRIPTS_BUILD)
	CHECK_DEF=$(SIGNED).def CHECK_SCAN_DEF=$(SCAN).def CHECK_SETTINGS=flow/settings.tcl CHECK_SPARES=$(SPARES) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(SCRIPTS_BUILD)/check_floorplan_final.log 2>&1; \
	  status=$$?; grep -v "^\[INFO" $(SCRIPTS_BUILD)/check_floorplan_final.log; exit $$status
check-floorplan-fails: $(PLACED).odb
	CHECK_DEF=$(PLACED).def CHECK_SCAN_DEF=$(SCAN).def CHECK_SETTINGS=tests/cases/floorplan_wrong_settings.tcl \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/check_wrong_settings.log 2>&1; test $$? -eq 1
	grep -q "^FAIL utilization" $(BUILD)/check_wrong_settings.log
	grep -q "^FAIL signal layers" $(BUILD)/check_wrong_settings.log
	CHECK_INPUT_DEF=$(PLACED).def CHECK_OUTPUT_DEF=$(BUILD)/port_on_wrong_edge.def \
	  openroad -exit -no_splash tests/cases/port_on_wrong_edge.tcl > $(BUILD)/port_on_wrong_edge.log 2>&1
	CHECK_DEF=$(BUILD)/port_on_wrong_edge.def CHECK_SCAN_DEF=$(SCAN).def CHECK_SETTINGS=flow/settings.tcl \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/check_wrong_edge.log 2>&1; test $$? -eq 1
	grep -q "^FAIL ports: .*rx_valid (not on the north edge)" $(BUILD)/check_wrong_edge.log
	@echo "check-floorplan-fails: the check failed on both bad inputs, as it must"

# equivalence of the synthesized and the placed netlist with the RTL
equivalence: equivalence-synth equivalence-placed
# the job files name release 1.0's top, and take the block's own
equivalence_job = sed 's/\<loop_canceller\>/$(TOP)/g' $(1) > $(2)
EQUIVALENCE := $(realpath build)/$(patsubst build/%,%,$(BUILD))/equivalence
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
equivalence-synth: $(NETLIST)
	rm -rf $(EQUIVALENCE)/synth && mkdir -p $(EQUIVALENCE)/synth/in
	cp $(BUILD)/synth/reference.v $(BUILD)/synth/reference.v.boxes $(NETLIST) $(SLOW_LIBS) $(EQUIVALENCE)/synth/in/
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE)/synth/in/stages
	$(call equivalence_job,tools/equivalence_synth.yaml,$(EQUIVALENCE)/synth/job.yaml)
	$(call equivalence_run,$(EQUIVALENCE)/synth,job.yaml) > $(CURDIR)/$(BUILD)/equivalence_synth.log 2>&1 || (tail -30 $(CURDIR)/$(BUILD)/equivalence_synth.log; false)
equivalence-placed: $(PLACED).odb
	rm -rf $(EQUIVALENCE)/placed && mkdir -p $(EQUIVALENCE)/placed/in
	cp $(BUILD)/synth/reference.v $(BUILD)/synth/reference.v.boxes $(SLOW_LIBS) $(EQUIVALENCE)/placed/in/
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE)/placed/in/stages
	FLOW_INPUT_DB=$(PLACED).odb FLOW_OUTPUT=$(EQUIVALENCE)/placed/in/$(TOP).v \
	  $(call layout_run,scripts/write_netlist.tcl) > $(BUILD)/placed_netlist.log 2>&1
	$(call equivalence_job,tools/equivalence_placed.yaml,$(EQUIVALENCE)/placed/job.yaml)
	$(call equivalence_run,$(EQUIVALENCE)/placed,job.yaml) > $(CURDIR)/$(BUILD)/equivalence_placed.log 2>&1 || (tail -30 $(CURDIR)/$(BUILD)/equivalence_placed.log; false)

# picture of the placed layout
picture: $(PLACED).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED).def PICTURE_PNG=build/placed.png \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1
	cp build/placed.png $(BUILD)/placed.png

clean-flow:
	rm -rf $(BUILD)/*.hash $(BUILD)/[1-4]_*

include model.mk
include tb.mk
include signoff.mk
include ir.mk
include docs.mk
include eco.mk
include spares.mk
include spare_trial.mk
include read_clear.mk
include masks.mk
include t48_copy.mk
include t48.mk
include fix_copy.mk
include fix.mk
include fix_bench.mk
include t48_166_copy.mk
include t48_166.mk
include t48_166_bench.mk
