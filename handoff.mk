# hand-off views of both levels for chip integration, included by the Makefile after checks.mk

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/check
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES ?= $(CHECK_MODES)
HANDOFF_THREADS ?= 4
HANDOFF_TOLERANCE_PS ?= 5

# The netlist and the parasitics are sign-off's own files (LANE_NETLIST, LANE_PARASITICS and the top's
# in checks.mk), and its report holds the figures that the loading check compares.
sfd_lane_netlist = $(LANE_NETLIST)
sfd_lane_parasitics = $(LANE_PARASITICS)
sfd_lane_report = $(LANE_SIGNOFF)/report.json
sfd_lane_macros := fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28
sfd_lane_blocks :=
pewee_sfd_netlist = $(TOP_NETLIST)
pewee_sfd_parasitics = $(TOP_PARASITICS)
pewee_sfd_report = $(TOP_SIGNOFF)/report.json
pewee_sfd_macros := fakeram_256x128
pewee_sfd_blocks := sfd_lane

lower_SS := ss
lower_TT := tt
lower_FF := ff

.PHONY: handoff check-handoff test-handoff $(LEVELS:%=handoff-%) $(LEVELS:%=handoff-sdc-%) $(LEVELS:%=check-handoff-%)
handoff: $(LEVELS:%=handoff-%)
handoff-pewee_sfd: handoff-sfd_lane

# $(call handoff_files,LEVEL): GDS, LEF, Liberty, netlist, SPEF and the written constraints of one level.
# The layout files are taken as they stand, and make is never asked to rebuild a layout here: the
# loading check compares the GDS with the one that sign-off read. A copy keeps the date of its source.
define handoff_files
$(1)_sources := $(BUILD)/$(1)/final.gds:$(1).gds $(BUILD)/$(1)/views/$(1).lef:$(1).lef $$($(1)_netlist):$(1).v
$(1)_sources += $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(lower_$(corner)).lib:$(1)_$(lower_$(corner)).lib)
$(1)_sources += $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_parasitics)/$(corner).spef:$(1)_$(lower_$(corner)).spef)
$(1)_constraints := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODES:%=$(HANDOFF)/$(1)/$(1)_%_$(lower_$(corner)).sdc))

handoff-$(1):
	@mkdir -p $(HANDOFF)/$(1)
	@status=0; for pair in $$($(1)_sources); do \
	  test -f $$$${pair%%:*} || { echo "handoff $(1): $$$${pair%%:*} does not exist"; status=1; }; \
	done; exit $$$$status
	@for pair in $$($(1)_sources); do \
	  source=$$$${pair%%:*}; copy=$(HANDOFF)/$(1)/$$$${pair#*:}; \
	  cmp -s $$$$source $$$$copy || cp -p $$$$source $$$$copy || exit 1; \
	done
	@$(MAKE) --no-print-directory handoff-sdc-$(1)
	@ls -l $(HANDOFF)/$(1)

handoff-sdc-$(1): $$($(1)_constraints)
endef

# $(call handoff_sdc,LEVEL,CORNER,corner,MODE): the mode's constraints as the timer resolves them on the
# hand-off netlist and parasitics, with the slack of every end for the loading check
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(4)_$(3).sdc: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef \
    $(foreach block,$($(1)_blocks),$(HANDOFF)/$(block)/$(block)_$(3).lib) \
    $(wildcard constraints/$(1)/*.sdc) flow/handoff_sdc.tcl flow/endpoint_slacks.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "constraints $(1) $(4) $(2)"
	@DESIGN=$(1) MODE=$(4) CORNER=$(2) PLATFORM_DIR=$(CHECK_PLATFORM) MACROS="$($(1)_macros)" \
	  BLOCK_LIBS="$(foreach block,$($(1)_blocks),$(HANDOFF)/$(block)/$(block)_$(3).lib)" \
	  NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC=constraints/$(1)/$(4).sdc \
	  SDC_OUT=$$@ RAW_OUT=$(HANDOFF_WORK)/$(1)_$(4)_$(3).raw.sdc \
	  SLACKS_OUT=$(HANDOFF_WORK)/$(1)_$(4)_$(3).source.slacks \
	  $(CHECK_STA) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1)_$(4)_$(3).write.log 2>&1 \
	  || { rm -f $$@; tail -5 $(HANDOFF_WORK)/$(1)_$(4)_$(3).write.log; exit 1; }
	@grep '^worst ' $(HANDOFF_WORK)/$(1)_$(4)_$(3).write.log
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_files,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(level),$(corner),$(lower_$(corner)),$(mode))))))

# Loading check: each level, mode and corner in a fresh session from the hand-off files alone, against
# sign-off's worst slacks and the slack of every end under the source constraints. Every session runs
# even after another failed, and a level whose hand-off could not be made fails as a whole.
check-handoff:
	@mkdir -p $(HANDOFF)
	@status=0; : > $(HANDOFF)/load.txt; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory check-handoff-$$level || status=1; \
	  if [ -f $(HANDOFF)/load_$$level.txt ]; then grep -E '^(PASS|FAIL) ' $(HANDOFF)/load_$$level.txt >> $(HANDOFF)/load.txt; \
	  else echo "FAIL handoff $$level no hand-off was made" | tee -a $(HANDOFF)/load.txt; fi; \
	done; \
	echo "handoff: $$(grep -c '^PASS' $(HANDOFF)/load.txt) passed, $$(grep -c '^FAIL' $(HANDOFF)/load.txt) failed" \
	  | tee -a $(HANDOFF)/load.txt; exit $$status

# $(call handoff_check,LEVEL)
define handoff_check
check-handoff-$(1):
	@mkdir -p $(HANDOFF_WORK); rm -f $(HANDOFF)/load_$(1).txt
	@$(MAKE) --no-print-directory handoff-$(1) > $(HANDOFF_WORK)/handoff_$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/handoff_$(1).log; echo "FAIL handoff $(1) the hand-off files could not be made, see $(HANDOFF_WORK)/handoff_$(1).log" \
	       | tee $(HANDOFF)/load_$(1).txt; exit 1; }
	@status=0; : > $(HANDOFF)/load_$(1).txt; \
	python3 -B checks/handoff_load.py --level $(1) --figures $($(1)_report) --gds $(HANDOFF)/$(1)/$(1).gds \
	  > $(HANDOFF_WORK)/$(1).gds.txt || status=1; tee -a $(HANDOFF)/load_$(1).txt < $(HANDOFF_WORK)/$(1).gds.txt; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  lower=$$$$(echo $$$$corner | tr A-Z a-z); run=$(HANDOFF_WORK)/$(1)_$$$${mode}_$$$$lower; \
	  rm -f $$$$run.load.log $$$$run.loaded.slacks; \
	  DESIGN=$(1) CORNER=$$$$corner PLATFORM_DIR=$(CHECK_PLATFORM) MACROS="$($(1)_macros)" \
	    BLOCK_LIBS="$(foreach block,$($(1)_blocks),$(HANDOFF)/$(block)/$(block)_$$$$lower.lib)" \
	    NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$$$$lower.spef \
	    SDC=$(HANDOFF)/$(1)/$(1)_$$$${mode}_$$$$lower.sdc SLACKS_OUT=$$$$run.loaded.slacks \
	    $(CHECK_STA) -threads $(HANDOFF_THREADS) -no_splash -exit checks/handoff_load.tcl > $$$$run.load.log 2>&1; \
	  result=$$$$?; \
	  python3 -B checks/handoff_load.py --level $(1) --mode $$$$mode --corner $$$$corner --log $$$$run.load.log \
	    --status $$$$result --figures $($(1)_report) --reference $$$$run.source.slacks \
	    --loaded $$$$run.loaded.slacks --source-log $$$$run.write.log --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	    > $$$$run.verdict.txt || status=1; tee -a $(HANDOFF)/load_$(1).txt < $$$$run.verdict.txt; \
	done; done; \
	echo "handoff $(1): $$$$(grep -c '^PASS' $(HANDOFF)/load_$(1).txt) passed, $$$$(grep -c '^FAIL' $(HANDOFF)/load_$(1).txt) failed" \
	  | tee -a $(HANDOFF)/load_$(1).txt; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_check,$(level))))

# The loading check must fail on each bad case with the FAIL line that the case expects, and pass on
# handoff_load_good, whose small design, parasitics, source constraints and report the bad cases share
# unless they hold their own. The constraints are written once from the good case's source; a case may
# drop commands from them (drop, a pattern of the first line) or add its own (append.sdc).
test-handoff:
	@rm -rf $(HANDOFF_WORK)/cases; mkdir -p $(HANDOFF_WORK)/cases
	@good=tests/cases/handoff_load_good; out=$(HANDOFF_WORK)/cases; \
	DESIGN=handoff_case MODE=func_a CORNER=SS PLATFORM_DIR=$(CHECK_PLATFORM) NETLIST=$$good/design.v \
	  SPEF=$$good/design.spef SDC=$$good/func_a.sdc SDC_OUT=$$out/written.sdc RAW_OUT=$$out/raw.sdc \
	  SLACKS_OUT=$$out/source.slacks $(CHECK_STA) -threads 1 -no_splash -exit flow/handoff_sdc.tcl \
	  > $$out/write.log 2>&1 || { echo "FAIL test-handoff: the case's constraints could not be written"; tail -5 $$out/write.log; exit 1; }
	@good=tests/cases/handoff_load_good; \
	for case in tests/cases/handoff_load_*/; do \
	  name=$$(basename $$case); out=$(HANDOFF_WORK)/cases/$$name; mkdir -p $$out; \
	  SPEF=$$good/design.spef; FIGURES=$$good/report.json; \
	  if [ -f $$case/design.spef ]; then SPEF=$$case/design.spef; fi; \
	  if [ -f $$case/report.json ]; then FIGURES=$$case/report.json; fi; \
	  if [ -f $$case/vars ]; then . $$case/vars; fi; \
	  if [ -f $$case/drop ]; then \
	    awk -v pattern="$$(cat $$case/drop)" 'skip { skip = /\\$$/; next } $$0 ~ pattern { skip = /\\$$/; next } { print }' \
	      $(HANDOFF_WORK)/cases/written.sdc > $$out/written.sdc; \
	  else cp $(HANDOFF_WORK)/cases/written.sdc $$out/written.sdc; fi; \
	  if [ -f $$case/append.sdc ]; then cat $$case/append.sdc >> $$out/written.sdc; fi; \
	  DESIGN=handoff_case CORNER=SS PLATFORM_DIR=$(CHECK_PLATFORM) NETLIST=$$good/design.v SPEF=$$SPEF \
	    SDC=$$out/written.sdc SLACKS_OUT=$$out/loaded.slacks \
	    $(CHECK_STA) -threads 1 -no_splash -exit checks/handoff_load.tcl > $$out/load.log 2>&1; result=$$?; \
	  ( python3 -B checks/handoff_load.py --level handoff_case --figures $$FIGURES --gds $$good/layout_stand_in.txt; \
	    gds=$$?; \
	    python3 -B checks/handoff_load.py --level handoff_case --mode func_a --corner SS --log $$out/load.log \
	      --status $$result --figures $$FIGURES --reference $(HANDOFF_WORK)/cases/source.slacks \
	      --loaded $$out/loaded.slacks --source-log $(HANDOFF_WORK)/cases/write.log --tolerance-ps $(HANDOFF_TOLERANCE_PS); \
	    exit $$(( $$? | gds )) ) > $$out/run.log 2>&1; status=$$?; \
	  if [ -f $$case/expect ]; then \
	    if [ $$status -eq 1 ] && grep -qF "FAIL $$(cat $$case/expect)" $$out/run.log; then echo "ok $$name rejected"; \
	    else echo "FAIL $$name (exit $$status)"; cat $$out/run.log; exit 1; fi; \
	  elif [ $$status -eq 0 ] && ! grep -q '^FAIL' $$out/run.log; then echo "ok $$name passed"; \
	  else echo "FAIL $$name (exit $$status)"; cat $$out/run.log; exit 1; fi; \
	done
