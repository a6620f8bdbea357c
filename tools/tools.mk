SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 6

# synthesis: $(call synth_run,OUT_DIR,TAPS,FILE_LIST,SDC[,TOP]), release 1.0's top unless named
synth_run = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(SYNTH_THREADS) $(or $(5),loop_canceller)


# layout stage: $(call layout_run,SCRIPT)
layout_run = laypnr -threads $(LAYOUT_THREADS) -exit $(1)

# equivalence, run in the job's own folder: $(call equivalence_run,FOLDER,JOB)
equivalence_run = cd $(1) && eqcheck --config $(2)

# four-state simulation: $(call four_state_run,TOP,FILE_LIST,PLUSARGS)
SIM_THREADS ?= 4
four_state_run = poppy sim --threads $(SIM_THREADS) -f $(2) --top $(1) $(3)
