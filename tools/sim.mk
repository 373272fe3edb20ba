# simulation checks, included by the Makefile: no unknown control output after reset, scan shift through
# every chain of each level's netlist, and the top testbench on the netlists

POPPY ?= poppy
SIM_THREADS ?= 2
SIM_SEED ?= 1
# wall-clock limit of one simulation in seconds; a run that reaches it fails
SIM_TIMEOUT ?= 3600
PYTHON ?= python3
SIM_DIR = $(BUILD)/sims
SIM_OUT ?= $(SIM_DIR)
CELL_MODELS = $(SIM_DIR)/cells.v
MACRO_MODELS = $(wildcard model/macros/*.v)

sim_cmd = timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --seed $(SIM_SEED) --timescale 1ns/1ps
# netlists run from unknown flop states, without the cells' timing
netlist_sim_cmd = $(sim_cmd) -nospecify

# $(call sim_check,COMMAND,LOG,PASS LINE,WHAT): passes on exit 0 with the pass line in the log
define sim_check
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); $(1) > $(2) 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q '^$(3)' $(2); then \
	    grep '^$(3)' $(2); echo "pass: $(4) in $$seconds s ($(2))"; \
	  else \
	    grep -E '^(ERROR|FATAL|BENCH FAIL|error)|FAIL' $(2) | head -20; \
	    if [ $$status -eq 124 ]; then echo "timed out after $(SIM_TIMEOUT) s"; fi; \
	    echo "FAIL: $(4), exit $$status after $$seconds s ($(2))"; exit 1; \
	  fi
endef

# cell models at every threshold voltage, from the kit's
$(CELL_MODELS): checks/sim_cells.py
	@mkdir -p $(@D)
	@$(PYTHON) checks/sim_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

# netlist of a level: the final one once it exists, else one written from the placed DEF
sim_netlist = $(if $(wildcard $(BUILD)/$(1)/final.v),$(BUILD)/$(1)/final.v,$(SIM_DIR)/$(1)/placed.v)
NETLIST_sfd_lane ?= $(call sim_netlist,sfd_lane)
NETLIST_pewee_sfd ?= $(call sim_netlist,pewee_sfd)
# only the netlists written here are prerequisites, so that these checks never start the layout flow
netlist_prerequisites = $(filter $(SIM_DIR)/%/placed.v,$(1))

sim_lefs_sfd_lane = $(foreach macro,fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)
sim_lefs_pewee_sfd = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(VIEWS)/sfd_lane.lef

# written again when the placed DEF is newer
$(SIM_DIR)/%/placed.v: FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD)/$*/placed.def || { echo "FAIL: no netlist of $*, neither final.v nor placed.def"; exit 1; }
	@if [ ! -f $@ ] || [ $(BUILD)/$*/placed.def -nt $@ ]; then \
	  PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(sim_lefs_$*)" DEF_IN=$(BUILD)/$*/placed.def NETLIST_OUT=$@.tmp \
	    openroad -no_splash -threads 1 -exit checks/netlist_from_def.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/netlist.log; rm -f $@.tmp; exit 1; }; \
	  mv $@.tmp $@; echo "netlist $@ from $(BUILD)/$*/placed.def"; fi

.PHONY: sims xcheck-sfd_lane xcheck-pewee_sfd scan-shift-sfd_lane scan-shift-pewee_sfd switch-netlist test-sims
sims: xcheck-sfd_lane xcheck-pewee_sfd scan-shift-sfd_lane scan-shift-pewee_sfd switch-netlist

# four-state simulation of the RTL from reset with idle inputs; XCHECK_ARGS takes plusargs
xcheck-sfd_lane: $(CELL_MODELS)
	$(call sim_check,$(sim_cmd) --top xcheck_sfd_lane $(CELL_MODELS) $(MACRO_MODELS) -f rtl/lane/files.f \
	  tb/xcheck_sfd_lane.sv $(XCHECK_ARGS),$(SIM_OUT)/xcheck_sfd_lane/sim.log,XCHECK PASS,unknown control outputs of sfd_lane)

xcheck-pewee_sfd: $(CELL_MODELS)
	$(call sim_check,$(sim_cmd) --top xcheck_pewee_sfd $(CELL_MODELS) $(MACRO_MODELS) -f rtl/top/files.f \
	  tb/xcheck_pewee_sfd.sv $(XCHECK_ARGS),$(SIM_OUT)/xcheck_pewee_sfd/sim.log,XCHECK PASS,unknown control outputs of pewee_sfd)

# scan shift through every chain of the netlist, lengths from the scan chain reports
scan-shift-sfd_lane: $(CELL_MODELS) $(call netlist_prerequisites,$(NETLIST_sfd_lane))
	@mkdir -p $(SIM_OUT)/scan_shift_sfd_lane
	@$(PYTHON) checks/sim_chains.py --report $(BUILD)/sfd_lane/scan_chains.rpt --netlist $(NETLIST_sfd_lane) \
	  --chains 8 --out $(SIM_OUT)/scan_shift_sfd_lane/scan_chains.svh
	$(call sim_check,$(netlist_sim_cmd) --top scan_shift_sfd_lane -I $(SIM_OUT)/scan_shift_sfd_lane $(CELL_MODELS) \
	  $(NETLIST_sfd_lane) $(MACRO_MODELS) tb/scan_shift_check.sv tb/scan_shift_sfd_lane.sv,$(SIM_OUT)/scan_shift_sfd_lane/sim.log,SCAN SHIFT PASS,scan shift of $(NETLIST_sfd_lane))

# the top's chains 0 to 31 run through the partitions' netlists
scan-shift-pewee_sfd: $(CELL_MODELS) $(call netlist_prerequisites,$(NETLIST_pewee_sfd) $(NETLIST_sfd_lane))
	@mkdir -p $(SIM_OUT)/scan_shift_pewee_sfd
	@$(PYTHON) checks/sim_chains.py --report $(BUILD)/pewee_sfd/scan_chains.rpt --netlist $(NETLIST_pewee_sfd) \
	  --partition-report $(BUILD)/sfd_lane/scan_chains.rpt --partition-netlist $(NETLIST_sfd_lane) --partitions 4 \
	  --chains 40 --out $(SIM_OUT)/scan_shift_pewee_sfd/scan_chains.svh
	$(call sim_check,$(netlist_sim_cmd) --top scan_shift_pewee_sfd -I $(SIM_OUT)/scan_shift_pewee_sfd $(CELL_MODELS) \
	  $(NETLIST_pewee_sfd) $(NETLIST_sfd_lane) $(MACRO_MODELS) tb/scan_shift_check.sv tb/scan_shift_pewee_sfd.sv,$(SIM_OUT)/scan_shift_pewee_sfd/sim.log,SCAN SHIFT PASS,scan shift of $(NETLIST_pewee_sfd) with $(NETLIST_sfd_lane))

# The top testbench on the routed netlists of both levels in place of the RTL. The testbench must reach the
# design through its ports alone. SWITCH_NETLISTS=any also takes the placed netlists, and SWITCH_ARGS
# takes more plusargs.
SWITCH_RUN ?= switch
SWITCH_NETLISTS ?= final
BENCH_FILES = model/sfd_model_pkg.sv tb/pewee_sfd_tb.sv
switch-netlist: $(CELL_MODELS) $(call netlist_prerequisites,$(NETLIST_pewee_sfd) $(NETLIST_sfd_lane))
	@if [ "$(SWITCH_NETLISTS)" = final ]; then for netlist in $(NETLIST_pewee_sfd) $(NETLIST_sfd_lane); do \
	  case $$netlist in */final.v) ;; *) echo "FAIL: $$netlist is not a routed netlist"; exit 1;; esac; done; fi
	@if grep -nE '\bdut\s*\.' tb/pewee_sfd_tb.sv; then echo "FAIL: the testbench reaches into the design"; exit 1; fi
	@mkdir -p $(SIM_OUT)/switch_netlist
	@printf '%s\n' $(CELL_MODELS) $(NETLIST_pewee_sfd) $(NETLIST_sfd_lane) $(MACRO_MODELS) $(BENCH_FILES) \
	  > $(SIM_OUT)/switch_netlist/files.f
	$(call sim_check,$(netlist_sim_cmd) --top pewee_sfd_tb -f $(SIM_OUT)/switch_netlist/files.f \
	  +test=$(SWITCH_RUN) $(SWITCH_ARGS),$(SIM_OUT)/switch_netlist/$(SWITCH_RUN).log,BENCH PASS,run $(SWITCH_RUN) of the top testbench on $(NETLIST_pewee_sfd) with $(NETLIST_sfd_lane))

# Runs of the partition testbench that the sign-off's list of twelve leaves out, on the RTL. LANE_FILES
# takes another list of the partition's sources.
LANE_RUNS ?= drop_reset
LANE_FILES ?= rtl/lane/files.f
.PHONY: lane-runs $(LANE_RUNS:%=lane-run-%)
lane-runs: $(LANE_RUNS:%=lane-run-%)
$(LANE_RUNS:%=lane-run-%): lane-run-%: $(CELL_MODELS)
	$(call sim_check,$(sim_cmd) --top sfd_lane_tb $(CELL_MODELS) $(MACRO_MODELS) -f $(LANE_FILES) -f tb/sfd_lane_tb.f \
	  +test=$*,$(SIM_OUT)/lane_runs/$*.log,BENCH PASS,run $* of the partition testbench on $(LANE_FILES))

# Each check must fail on its bad cases. A case names the target, make settings, an optional netlist edit
# (level and edit) and the lines that the failing run must print. Each case is a target of its own, so
# that make -j runs them side by side.
SIM_CASES := $(notdir $(patsubst %/,%,$(wildcard tests/cases/xcheck_*/ tests/cases/scan_shift_*/ tests/cases/switch_*/ \
  tests/cases/lane_run_*/)))
.PHONY: $(SIM_CASES:%=test-sim-%)
test-sims: $(SIM_CASES:%=test-sim-%)
$(SIM_CASES:%=test-sim-%): test-sim-%: $(CELL_MODELS) $(call netlist_prerequisites,$(NETLIST_sfd_lane) $(NETLIST_pewee_sfd))
	@case=tests/cases/$*/; out=$(SIM_DIR)/cases/$*; rm -rf $$out; mkdir -p $$out; \
	  settings="$$(cat $$case/settings 2>/dev/null)"; \
	  if [ -f $$case/edit ]; then \
	    read level edit < $$case/edit; \
	    case $$level in sfd_lane) base=$(NETLIST_sfd_lane);; pewee_sfd) base=$(NETLIST_pewee_sfd);; \
	      *) echo "FAIL $$case: unknown level $$level"; exit 1;; esac; \
	    $(PYTHON) checks/sim_netlist_edit.py --netlist $$base --out $$out/$$level.v $$edit > $$out/edit.log 2>&1 \
	      || { cat $$out/edit.log; echo "FAIL $$case: edit"; exit 1; }; \
	    settings="$$settings NETLIST_$$level=$$out/$$level.v"; \
	  fi; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$(cat $$case/target) SIM_OUT=$$out $$settings > $$out/make.log 2>&1; status=$$?; \
	  missing=0; while IFS= read -r line; do \
	    grep -rqF -- "$$line" $$out || { echo "  missing: $$line"; missing=1; }; done < $$case/expect; \
	  if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then printf 'ok %s rejected %s\n' $$case "$$(cat $$out/edit.log 2>/dev/null)"; \
	  else tail -20 $$out/make.log; echo "FAIL $$case (exit $$status)"; exit 1; fi
