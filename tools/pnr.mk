# place and route: one fresh session a stage, its settings in the environment

# pinned, so that every run of a stage repeats exactly
override PNR_THREADS := 8
PNR_EXE ?= laypnr

# $(call run_pnr,SCRIPT,LOG)
run_pnr = PNR_HOOK=tools/pnr_hooks.tcl $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
