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
spare_list = python3 scripts/spare_list.py --def $(1) $(spare_lefs) --output $(2)

# reach by kind, groups per control unit, tie fanout and the units' full nets: $(call spare_reach,DEF,LIST,FOLDER)
spare_reach = python3 scripts/spare_reach.py --def $(1) $(spare_lefs) --list $(2) --limit $(SPARE_LIMIT) \
	--report $(3)/reach.txt --nets $(3)/released_nets.txt
spare-reach: $(SPARE_LIST)
	@mkdir -p $(SPARE_REACH)
	@$(call spare_reach,$(SPARE_SIGNED).def,$(SPARE_LIST),$(SPARE_REACH)) > $(SPARE_REACH)/run.log; \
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
