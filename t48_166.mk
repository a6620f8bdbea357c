# Release 2.1: the 166.67 MHz speed grade of the 48-tap derivative, built by the release 2.0 flow with its own
# top, sources and build folder, on 2.0's outline until the grade's own is derived, with the SRAMs' planned
# clock lead applied at placement

T48_166_TOP := loop_canceller_t48_166
T48_166_BUILD := $(T48_166_ROOT)/flow
T48_166_CONFIG := signoff/$(T48_166_TOP).toml
T48_166_FINAL := $(T48_166_BUILD)/6_final
T48_166_LEAD := 0.7
T48_166_VARS = TOP=$(T48_166_TOP) TAPS=48 BUILD=$(T48_166_BUILD) RTL_LIST=$(T48_166_COPY)/rtl/files.f \
	SDC_DIR=$(T48_166_COPY)/constraints FLOW_OUTLINE=flow/t48_outline.tcl PLACE_SPARES=1 \
	'SPARE_GROUP=$(T48_SPARE_GROUP)' PLACE_MACRO_LEAD=$(T48_166_LEAD) SIGNOFF_CONFIG=$(T48_166_CONFIG) \
	SIGNOFF_OUT=build/signoff/$(T48_166_TOP) SCRIPTS_BUILD=build/scripts/t48_166 IR_BUILD=build/ir/t48_166 \
	SCAN_REPORT=$(T48_166_BUILD)/3_scan.log BENCH_SRC=$(T48_166_COPY)/ BENCH_BUILD=$(T48_166_COPY)/bench

.PHONY: t48-166-synth t48-166-place t48-166-equivalence t48-166-early

t48_166_flow = $(SUBMAKE) $(1) $(T48_166_VARS)
t48-166-synth: $(T48_166_COPY)/COPY.txt
	$(call t48_166_flow,synth)
t48-166-place: $(T48_166_COPY)/COPY.txt
	$(call t48_166_flow,place)
t48-166-equivalence: $(T48_166_COPY)/COPY.txt
	$(call t48_166_flow,equivalence)

# constraints and taps of the placed layout under the grade's configuration
t48-166-early: $(T48_166_COPY)/COPY.txt
	$(call t48_166_flow,place)
	signoff run $(T48_166_CONFIG) --early $(T48_166_BUILD)/4_placed.def --out build/signoff/t48_166_early

# the study of the placed layout: endpoints by class, each SRAM's reads and writes at two leads, from which its
# window follows, and again at both ends of that window, the port paths by interface and the crossings
T48_166_STUDY := build/scripts/t48_166/study
T48_166_LIMITS := --limits signoff/$(T48_166_TOP).limits.toml --limits signoff/loop_canceller.common.toml
study_run = FLOW_BUILD=$(T48_166_STUDY) FLOW_TOP=$(T48_166_TOP) FLOW_SDC=$(T48_166_COPY)/constraints/func.sdc \
	FLOW_INPUT_DB=$(T48_166_BUILD)/4_placed.odb FLOW_OUTLINE=flow/t48_outline.tcl PLACE_MACRO_LEAD=$(T48_166_LEAD) \
	STUDY_SLACK_LIMIT=1.0 STUDY_LEADS='0.0 $(T48_166_LEAD)' STUDY_OUTPUT=$(T48_166_STUDY)/$(1) $(2) \
	$(call layout_run,scripts/study_paths.tcl) > $(T48_166_STUDY)/$(1).log 2>&1 || { tail -5 $(T48_166_STUDY)/$(1).log; exit 1; }
.PHONY: t48-166-study study-report-fails
t48-166-study: $(T48_166_COPY)/COPY.txt
	$(call t48_166_flow,place)
	@rm -rf $(T48_166_STUDY) && mkdir -p $(T48_166_STUDY)
	@$(call study_run,samples)
	@python3 scripts/study_report.py --folder $(T48_166_STUDY)/samples $(T48_166_LIMITS) \
		--windows $(T48_166_STUDY)/windows.txt > $(T48_166_STUDY)/samples.txt
	@$(call study_run,windows,STUDY_WINDOWS=$(T48_166_STUDY)/windows.txt)
	@python3 scripts/study_report.py --folder $(T48_166_STUDY)/windows $(T48_166_LIMITS) | tee $(T48_166_STUDY)/report.txt

# the report on a study cut inside a row, and on an SRAM whose write slack does not follow its lead, must fail
STUDY_BAD := build/scripts/t48_166/study_fails
study-report-fails:
	@test -f $(T48_166_STUDY)/samples/srams.tsv || { echo "study-report-fails: no study in $(T48_166_STUDY)"; exit 1; }
	@rm -rf $(STUDY_BAD) && mkdir -p $(STUDY_BAD)/cut $(STUDY_BAD)/bent
	cp $(T48_166_STUDY)/samples/*.tsv $(STUDY_BAD)/cut/ && cp $(T48_166_STUDY)/samples/*.tsv $(STUDY_BAD)/bent/
	sed -i '$$s/\t[^\t]*$$//' $(STUDY_BAD)/cut/endpoints.tsv
	awk -F '\t' -v OFS='\t' 'NR > 1 && $$3 != "0.0" && $$4 == "write" && !done { $$5 = sprintf("%.3f", $$5 + 0.1); done = 1 } 1' \
		$(T48_166_STUDY)/samples/srams.tsv > $(STUDY_BAD)/bent/srams.tsv
	@if python3 scripts/study_report.py --folder $(STUDY_BAD)/cut $(T48_166_LIMITS) > $(STUDY_BAD)/cut.log; then \
		echo "study-report-fails: a cut row passed"; exit 1; fi
	@grep '^study report: FAIL .*endpoints.tsv:[0-9]*: unparsed line' $(STUDY_BAD)/cut.log
	@if python3 scripts/study_report.py --folder $(STUDY_BAD)/bent $(T48_166_LIMITS) > $(STUDY_BAD)/bent.log; then \
		echo "study-report-fails: a write slack off its lead passed"; exit 1; fi
	@grep '^study report: FAIL .*: write slack is not linear in the lead' $(STUDY_BAD)/bent.log
	@echo "study-report-fails: both bad studies failed, as they must"
