# Release 1.2: spare groups in the signed 1.1 layout. The plan step places the groups on the 1.1 database
# and the estimate reads the 1.1 DEF, both before the layout stage changes anything.

SPARE_ROOT := build/spares
SPARE_PLAN := $(SPARE_ROOT)/plan
SPARE_LAYOUT := $(SPARE_ROOT)/layout
SPARE_SIGNED := $(SPARE_LAYOUT)/6_final
SPARE_CONFIG := signoff/loop_canceller_spares.toml
SPARE_LIST := $(SPARE_SIGNED)_spares.tsv
SPARE_SCRIPT ?= flow/spares.tcl

.PHONY: spares-plan spares-layout
spares-plan: $(SPARE_PLAN)/estimate.txt
spares-layout: $(SPARE_SIGNED).gds

build/spares/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAGE_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_ROOT)/plan.hash: flow/spare_plan.tcl flow/spare_settings.tcl flow/setup.tcl $(FLOW_COMMON) $(ECO_SIGNED).odb
$(SPARE_PLAN)/groups.tcl: $(SPARE_ROOT)/plan.hash
	rm -rf $(SPARE_PLAN) && mkdir -p $(SPARE_PLAN)
	FLOW_BUILD=$(SPARE_PLAN) FLOW_SDC=constraints/func.sdc FLOW_INPUT_DB=$(ECO_SIGNED).odb SPARE_PLAN=$(SPARE_PLAN) \
	  $(call layout_run,flow/spare_plan.tcl) > $(SPARE_ROOT)/plan.log 2>&1 || (tail -20 $(SPARE_ROOT)/plan.log; false)

$(SPARE_PLAN)/estimate.txt: $(SPARE_PLAN)/groups.tcl scripts/spare_estimate.py $(ECO_SIGNED).def
	python3 scripts/spare_estimate.py --cells $(SPARE_PLAN)/cells.tsv --def $(ECO_SIGNED).def --output $@

$(SPARE_ROOT)/layout.hash: $(SPARE_SCRIPT) flow/spare_settings.tcl flow/setup.tcl flow/report.tcl flow/reset_trunk.tcl \
	flow/extract.tcl scripts/spare_list.py $(FLOW_COMMON) $(ECO_SIGNED).odb $(ECO_SIGNED)_slow.spef $(ECO_SIGNED)_fast.spef \
	$(SPARE_PLAN)/groups.tcl $(SPARE_PLAN)/estimate.txt
$(SPARE_SIGNED).odb: $(SPARE_ROOT)/layout.hash
	rm -rf $(SPARE_LAYOUT) && mkdir -p $(SPARE_LAYOUT)
	FLOW_BUILD=$(SPARE_LAYOUT) FLOW_SDC=constraints/func.sdc FLOW_INPUT_DB=$(ECO_SIGNED).odb FLOW_OUTPUT=$(SPARE_SIGNED) \
	  SPARE_GROUPS=$(SPARE_PLAN)/groups.tcl SPARE_SPEF_SLOW=$(ECO_SIGNED)_slow.spef SPARE_SPEF_FAST=$(ECO_SIGNED)_fast.spef \
	  $(call layout_run,$(SPARE_SCRIPT)) > $(SPARE_ROOT)/layout.log 2>&1 || (tail -30 $(SPARE_ROOT)/layout.log; false)
	{ echo "estimate, written before the layout stage"; cat $(SPARE_PLAN)/estimate.txt; echo; \
	  echo "plan"; cat $(SPARE_PLAN)/plan.txt; echo; \
	  echo "layout"; cat $(SPARE_LAYOUT)/spare_figures.txt; } > $(SPARE_LAYOUT)/spare_report.txt
	cat $(SPARE_LAYOUT)/spare_figures.txt
$(SPARE_SIGNED).def $(SPARE_SIGNED).v $(SPARE_LIST): $(SPARE_SIGNED).odb ;

$(SPARE_SIGNED).gds: $(SPARE_SIGNED).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(SPARE_SIGNED).def -rd output=$@ -rd layer_map=$(call settings_value,layer_map) \
	  -rd lefs="$(call settings_value,lef_files)" -rd cells="$(call settings_value,gds_files)" \
	  -rd pin_datatype=$(call settings_value,pin_datatype) -rd drawing_datatype=$(call settings_value,drawing_datatype) \
	  > $(SPARE_ROOT)/gds.log 2>&1 || (tail -20 $(SPARE_ROOT)/gds.log; false)

SPARE_REACH ?= $(SCRIPTS_BUILD)/spare_reach
SPARE_LIMIT ?= 250
spare_lefs = $(foreach lef,$(FLOW_LEFS),--lef $(lef))

.PHONY: spare-reach spare-list-fails spare-reach-fails

# the spare list of the hand-off is written by the layout stage from its final DEF: $(call spare_list,DEF,LIST)
# SPARE_GROUP names the cells of a group where they differ from release 1.2's
SPARE_GROUP ?=
spare_group_arg = $(if $(SPARE_GROUP),--group '$(SPARE_GROUP)')
spare_list = python3 scripts/spare_list.py --def $(1) $(spare_lefs) $(spare_group_arg) --output $(2)

# reach by kind, groups per control unit, tie fanout and the units' full nets: $(call spare_reach,DEF,LIST,FOLDER)
spare_reach = python3 scripts/spare_reach.py --def $(1) $(spare_lefs) --list $(2) --limit $(SPARE_LIMIT) $(spare_group_arg) \
	--report $(3)/reach.txt --nets $(3)/released_nets.txt
# on the spare layout, or with SPARES and SIGNED on a later layout and its list
REACH_LIST = $(if $(SPARES),$(SPARES),$(SPARE_LIST))
REACH_DEF = $(if $(SPARES),$(SIGNED).def,$(SPARE_SIGNED).def)
spare-reach: $(REACH_LIST)
	@mkdir -p $(SPARE_REACH)
	@$(call spare_reach,$(REACH_DEF),$(REACH_LIST),$(SPARE_REACH)) > $(SPARE_REACH)/run.log; \
		status=$$?; cat $(SPARE_REACH)/run.log; exit $$status

# Synthetic groups on the placed 1.0 layout, which CI builds: the good set must pass, the register
# file's groups moved out of its box must fail the reach report, and a tie cell with nine loads must
# fail both scripts.
SPARES_BAD := $(SCRIPTS_BUILD)/spares_fails
$(SPARES_BAD)/groups.def: $(PLACED).odb tests/cases/spare_groups_synthetic.py scripts/spare_list.py
	@mkdir -p $(@D)
	python3 tests/cases/spare_groups_synthetic.py --def $(PLACED).def $(spare_lefs) --output $@

spare-reach-fails: $(SPARES_BAD)/groups.def
	@rm -rf $(SPARES_BAD)/good $(SPARES_BAD)/moved && mkdir -p $(SPARES_BAD)/good $(SPARES_BAD)/moved
	@$(call spare_list,$(SPARES_BAD)/groups.def,$(SPARES_BAD)/good/list.tsv)
	@$(call spare_reach,$(SPARES_BAD)/groups.def,$(SPARES_BAD)/good/list.tsv,$(SPARES_BAD)/good) > $(SPARES_BAD)/good/run.log \
		|| { grep '^spare reach: FAIL' $(SPARES_BAD)/good/run.log; echo "spare-reach-fails: the good groups failed"; exit 1; }
	python3 tests/cases/spare_groups_moved_out.py --def $(SPARES_BAD)/groups.def $(spare_lefs) --unit u_register_file \
		--output $(SPARES_BAD)/moved/groups.def
	@$(call spare_list,$(SPARES_BAD)/moved/groups.def,$(SPARES_BAD)/moved/list.tsv)
	@if $(call spare_reach,$(SPARES_BAD)/moved/groups.def,$(SPARES_BAD)/moved/list.tsv,$(SPARES_BAD)/moved) \
		> $(SPARES_BAD)/moved/run.log; then echo "spare-reach-fails: the report passed a register file without groups"; exit 1; fi
	@grep '^spare reach: FAIL u_register_file: 0 groups inside its box, fewer than 2$$' $(SPARES_BAD)/moved/run.log
	@echo "spare-reach-fails: the reach report failed on the register file without groups, as it must"

spare-list-fails: $(SPARES_BAD)/groups.def
	@rm -rf $(SPARES_BAD)/tie && mkdir -p $(SPARES_BAD)/tie
	@$(call spare_list,$(SPARES_BAD)/groups.def,$(SPARES_BAD)/tie/good.tsv)
	python3 tests/cases/spare_tie_overloaded.py --def $(SPARES_BAD)/groups.def --group 01 --output $(SPARES_BAD)/tie/groups.def
	@if $(call spare_list,$(SPARES_BAD)/tie/groups.def,$(SPARES_BAD)/tie/list.tsv) > $(SPARES_BAD)/tie/list.log; then \
		echo "spare-list-fails: the list passed a tie cell with nine loads"; exit 1; fi
	@grep '^spare list: FAIL spare_01_tie1: drives 9 inputs on spare_01_tie1_low, more than 8$$' $(SPARES_BAD)/tie/list.log
	@test ! -f $(SPARES_BAD)/tie/list.tsv
	@if $(call spare_reach,$(SPARES_BAD)/tie/groups.def,$(SPARES_BAD)/tie/good.tsv,$(SPARES_BAD)/tie) \
		> $(SPARES_BAD)/tie/reach.log; then echo "spare-list-fails: the reach report passed a tie net with nine loads"; exit 1; fi
	@grep '^spare reach: FAIL tie net spare_01_tie1_low of spare_01_tie1 has fanout 9, above 8$$' $(SPARES_BAD)/tie/reach.log
	@echo "spare-list-fails: the list and the reach report failed on the tie cell with nine loads, as they must"

# picture of the spare layout with the spares marked in red
SPARE_PICTURE := $(SPARE_ROOT)/picture
.PHONY: spares-picture
spares-picture: $(SPARE_SIGNED).gds scripts/eco_picture.tcl scripts/eco_picture_marks.py
	@mkdir -p $(SPARE_PICTURE)
	QT_QPA_PLATFORM=offscreen PICTURE_START_DEF=$(ECO_SIGNED).def PICTURE_DEF=$(SPARE_SIGNED).def PICTURE_PNG=$(SPARE_PICTURE)/spares.png \
	  PICTURE_MARKS=$(SPARE_PICTURE)/marks.txt PICTURE_WIDTH=1600 openroad -exit -no_splash scripts/eco_picture.tcl > $(SPARE_PICTURE)/picture.log 2>&1 \
	  || (grep -v '^\[INFO' $(SPARE_PICTURE)/picture.log | tail -n 10; false)
	python3 scripts/eco_picture_marks.py $(SPARE_PICTURE)/marks.txt $(SPARE_PICTURE)/spares.png $(SPARE_PICTURE)/spares_marked.png
	convert $(SPARE_PICTURE)/spares_marked.png -resize 900x $(SPARE_PICTURE)/spares_small.png

# Spare states after a metal-only change, on the synthetic groups. A spare nand2_2 wired as an inverter
# with the group's tiehi must be listed as used with the true record, and the list must fail without a
# record, with a record that names another net on its input, and with rows for a pin and a spare that do
# not exist. The reach report must leave the used spares out, and fail on the list written before the change.
SPARES_STATE := $(SCRIPTS_BUILD)/spare_state_fails
.PHONY: spare-state-fails spare-state-checks-fails
spare-state-fails: $(SPARES_BAD)/groups.def tests/cases/spare_input_rewired.py
	@rm -rf $(SPARES_STATE) && mkdir -p $(SPARES_STATE)
	python3 tests/cases/spare_input_rewired.py --def $(SPARES_BAD)/groups.def $(spare_lefs) --output $(SPARES_STATE)/groups.def \
		--records $(SPARES_STATE)
	@$(call spare_list,$(SPARES_STATE)/groups.def,$(SPARES_STATE)/list.tsv) --record $(SPARES_STATE)/record.tsv \
		> $(SPARES_STATE)/list.log || { cat $(SPARES_STATE)/list.log; echo "spare-state-fails: the list failed with the true record"; exit 1; }
	@cat $(SPARES_STATE)/list.log
	@grep -P '\tnand2_2\tspare\t.*\tused\tA=u_register_file\._\d+_ B=spare_\d\d_tiehi_1_net Y=spare_\d\d_nand2_2_\d_y$$' $(SPARES_STATE)/list.tsv
	@grep -P '\ttiehi\tspare\t.*\tused\tL_HI=spare_\d\d_tiehi_1_net$$' $(SPARES_STATE)/list.tsv
	@test "$$(grep -cP '\tused\t' $(SPARES_STATE)/list.tsv)" = 2

	@$(call spare_reach,$(SPARES_STATE)/groups.def,$(SPARES_STATE)/list.tsv,$(SPARES_STATE)) > $(SPARES_STATE)/reach.log \
		|| { grep '^spare reach: FAIL' $(SPARES_STATE)/reach.log; echo "spare-state-fails: the reach report failed on the used spares"; exit 1; }
	@grep '^Reach to the nearest free spare .* 2 used spares are left out\.$$' $(SPARES_STATE)/reach.log
	@for kind in nand2_2 tiehi; do \
		free=$$(grep -cP "\t$$kind\tspare\t.*\tfree\t" $(SPARES_STATE)/list.tsv); \
		grep -E "^$$kind +$$free +1 " $(SPARES_STATE)/reach.log || { echo "spare-state-fails: $$kind not measured on its $$free free spares"; exit 1; }; \
	done
	@sed -n '/^Places beyond/,/^$$/p' $(SPARES_STATE)/reach.log
	@grep -qE '^tiehi +1 +[1-9][0-9]* +\S+ +[0-9.]+ ' $(SPARES_STATE)/reach.log

	@if $(call spare_list,$(SPARES_STATE)/groups.def,$(SPARES_STATE)/none.tsv) > $(SPARES_STATE)/none.log; then \
		echo "spare-state-fails: the list passed a rewired spare without a record"; exit 1; fi
	@grep -E '^spare list: FAIL spare_[0-9]{2}_nand2_2_[0-9]/A: net u_register_file\._[0-9]+_ is driven by \S+, not by one tie cell of group [0-9]{2}, and no record was given$$' \
		$(SPARES_STATE)/none.log
	@test ! -f $(SPARES_STATE)/none.tsv
	@if $(call spare_list,$(SPARES_STATE)/groups.def,$(SPARES_STATE)/other.tsv) --record $(SPARES_STATE)/record_other_net.tsv \
		> $(SPARES_STATE)/other.log; then echo "spare-state-fails: the list passed a record that names another net"; exit 1; fi
	@grep -E '^spare list: FAIL spare_[0-9]{2}_nand2_2_[0-9]/A: on net u_register_file\._[0-9]+_ in the DEF, the record gives u_register_file\._[0-9]+_$$' \
		$(SPARES_STATE)/other.log
	@test ! -f $(SPARES_STATE)/other.tsv
	@if $(call spare_list,$(SPARES_STATE)/groups.def,$(SPARES_STATE)/unknown.tsv) --record $(SPARES_STATE)/record_unknown.tsv \
		> $(SPARES_STATE)/unknown.log; then echo "spare-state-fails: the list passed a record with an unknown pin and spare"; exit 1; fi
	@grep -E '^spare list: FAIL \S+record_unknown.tsv:[0-9]+: spare_[0-9]{2}_nand2_2_[0-9] has no pin C ' $(SPARES_STATE)/unknown.log
	@grep -E '^spare list: FAIL \S+record_unknown.tsv:[0-9]+: spare_[0-9]{2}_nand2_2_9 is no spare of the DEF$$' $(SPARES_STATE)/unknown.log
	@test ! -f $(SPARES_STATE)/unknown.tsv

	@$(call spare_list,$(SPARES_BAD)/groups.def,$(SPARES_STATE)/before.tsv) > /dev/null
	@if $(call spare_reach,$(SPARES_STATE)/groups.def,$(SPARES_STATE)/before.tsv,$(SPARES_STATE)) > $(SPARES_STATE)/before.log; then \
		echo "spare-state-fails: the reach report passed the list written before the change"; exit 1; fi
	@grep -E '^spare reach: FAIL spare_[0-9]{2}_nand2_2_[0-9]: the list ties its inputs otherwise than the DEF$$' $(SPARES_STATE)/before.log
	@echo "spare-state-fails: the list took the true record and failed without it and on the wrong records, and the reach report left the used spares out, as they must"

# The scan-chain count, the floorplan check's scan coverage and the stage report on the placed layout
# with two tied spare flops: a list with the state columns and both flops free must pass, and one that
# gives the second flop as used must fail, since a used flop is held to the chains and its clock.
SPARES_STATE_CHECKS := $(SCRIPTS_BUILD)/spare_state_checks
SPARES_STATE_FLOP := $(SPARES_STATE_CHECKS)/spare_flop
state_scan = python3 scripts/scan_chains.py --report $(SCAN).log --netlist $(SPARES_STATE_FLOP).v --spares $(SPARES_STATE_FLOP)_$(1).tsv
state_floorplan = CHECK_DEF=$(SPARES_STATE_FLOP).def CHECK_SCAN_DEF=$(SCAN).def CHECK_SETTINGS=flow/settings.tcl \
	CHECK_SPARES=$(SPARES_STATE_FLOP)_$(1).tsv openroad -exit -no_splash scripts/check_floorplan.tcl
state_stage = mkdir -p $(SPARES_STATE_CHECKS)/$(1) && FLOW_BUILD=$(SPARES_STATE_CHECKS)/$(1) FLOW_SDC=constraints/func.sdc \
	FLOW_INPUT_DB=$(SPARES_STATE_FLOP).odb FLOW_SPARES=$(SPARES_STATE_FLOP)_$(1).tsv $(call layout_run,tests/cases/stage_report_spares.tcl)
spare-state-checks-fails: $(PLACED).odb tests/cases/spare_flop_unlisted.tcl tests/cases/spare_flop_used.py
	@rm -rf $(SPARES_STATE_CHECKS) && mkdir -p $(SPARES_STATE_CHECKS)
	FLOW_INPUT_DB=$(PLACED).odb FLOW_OUTPUT=$(SPARES_STATE_FLOP) $(call layout_run,tests/cases/spare_flop_unlisted.tcl) \
		> $(SPARES_STATE_CHECKS)/build.log 2>&1 || { tail -n 5 $(SPARES_STATE_CHECKS)/build.log; exit 1; }
	python3 tests/cases/spare_flop_used.py --list $(SPARES_STATE_FLOP)_listed.tsv --def $(SPARES_STATE_FLOP).def \
		--flop spare_01_sdfrbpq_1_2 --free $(SPARES_STATE_FLOP)_free.tsv --used $(SPARES_STATE_FLOP)_used.tsv
	@$(call state_scan,free) > $(SPARES_STATE_CHECKS)/scan_free.log 2>&1 || { cat $(SPARES_STATE_CHECKS)/scan_free.log; \
		echo "spare-state-checks-fails: the scan-chain count failed with both flops free"; exit 1; }
	@grep '^scan chains: 2 spare flops with tied clocks off the chains, from \S*, 0 used spare flops counted with the chains$$' \
		$(SPARES_STATE_CHECKS)/scan_free.log
	@$(call state_floorplan,free) > $(SPARES_STATE_CHECKS)/floorplan_free.log 2>&1 || { grep '^FAIL' $(SPARES_STATE_CHECKS)/floorplan_free.log; \
		echo "spare-state-checks-fails: the floorplan check failed with both flops free"; exit 1; }
	@grep '^PASS scan coverage: 0 of [0-9]* scan flops on no chain, 2 spare flops with tied clocks excused$$' $(SPARES_STATE_CHECKS)/floorplan_free.log
	@$(call state_stage,free) > $(SPARES_STATE_CHECKS)/stage_free.log 2>&1 || { tail -n 5 $(SPARES_STATE_CHECKS)/stage_free.log; \
		echo "spare-state-checks-fails: the stage report failed with both flops free"; exit 1; }
	@grep '^spares: 2 spare flops unclocked' $(SPARES_STATE_CHECKS)/stage_free.log
	@if $(call state_scan,used) > $(SPARES_STATE_CHECKS)/scan_used.log 2>&1; then \
		echo "spare-state-checks-fails: the scan-chain count passed a used flop off the chains"; exit 1; fi
	@grep '^scan chains: scan flop spare_01_sdfrbpq_1_2 has its clock pin on a tie net and is a used spare in' $(SPARES_STATE_CHECKS)/scan_used.log
	@if $(call state_floorplan,used) > $(SPARES_STATE_CHECKS)/floorplan_used.log 2>&1; then \
		echo "spare-state-checks-fails: the floorplan check passed a used flop off the chains"; exit 1; fi
	@grep '^FAIL scan coverage: 1 of [0-9]* scan flops on no chain, 1 spare flops with tied clocks excused: spare_01_sdfrbpq_1_2$$' \
		$(SPARES_STATE_CHECKS)/floorplan_used.log
	@if $(call state_stage,used) > $(SPARES_STATE_CHECKS)/stage_used.log 2>&1; then \
		echo "spare-state-checks-fails: the stage report passed a used flop with a tied clock"; exit 1; fi
	@grep -q 'spares: constraints leave gaps' $(SPARES_STATE_CHECKS)/stage_used.log
	@! grep -q 'spare_01_sdfrbpq_1_1/CLK' $(SPARES_STATE_CHECKS)/stage_used.log
	@grep '^  spare_01_sdfrbpq_1_2/CLK$$' $(SPARES_STATE_CHECKS)/stage_used.log
	@echo "spare-state-checks-fails: the three checks held the used flop to the chains and its clock, as they must"
