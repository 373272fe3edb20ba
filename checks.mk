# targets that sign-off does not measure, on the final data by default

BUILD ?= build
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_STA ?= sta
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_MODES ?= func_a func_b shift

LANE_SIGNOFF ?= $(BUILD)/signoff/full_sfd_lane
TOP_SIGNOFF ?= $(BUILD)/signoff/full_pewee_sfd
LANE_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
LANE_PARASITICS ?= $(LANE_SIGNOFF)/parasitics
TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
LANE_DEF ?= $(BUILD)/sfd_lane/final.def
TOP_DEF ?= $(BUILD)/pewee_sfd/final.def
LANE_LEF ?= $(BUILD)/sfd_lane/views/sfd_lane.lef
# 1 for data without parasitics (placed databases): figures are then estimates, with ideal clocks in flat timing
CHECK_ESTIMATE ?=
CHECK_LABEL ?= $(if $(CHECK_ESTIMATE),estimate,final)

FLAT_CHECKS := flat_timing clock_insertion clock_skew pulse_width
OTHER_CHECKS := slvt outline shift_hold
flat_timing_corners := SS FF
clock_insertion_corners := SS
clock_skew_corners := SS FF
pulse_width_corners := SS FF

.PHONY: checks test-checks checks-placed checks-placed-netlists $(addprefix check-,$(FLAT_CHECKS) $(OTHER_CHECKS))

# A flat session takes about seven minutes and 3.8 GB at the top (R14, shift at FF), 21 sessions in
# all: each session is a target of its own, so that they run side by side, CHECK_JOBS at a time.
CHECK_JOBS ?= 6

checks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(addprefix check-,$(FLAT_CHECKS) $(OTHER_CHECKS)) \
	  || status=1; \
	  grep -h -E '^(PASS|FAIL) ' $(addprefix $(CHECKS_DIR)/,$(addsuffix .txt,$(FLAT_CHECKS) $(OTHER_CHECKS))) \
	    > $(CHECKS_DIR)/summary.txt 2>/dev/null; \
	  echo "checks: $$(grep -c '^PASS' $(CHECKS_DIR)/summary.txt) passed, $$(grep -c '^FAIL' $(CHECKS_DIR)/summary.txt) failed"; \
	  exit $$status

# $(call flat_session,NAME,MODE,CORNER): one timer session, whose lines and exit status are kept for the
# check's verdict; the session itself always ends well, so that make starts every other session.
define flat_session
.PHONY: check-$(1)-$(2)-$(3)
check-$(1)-$(2)-$(3):
	@mkdir -p $(CHECKS_DIR)/logs $(CHECKS_DIR)/sessions
	@log=$(CHECKS_DIR)/logs/$(1)_$(2)_$(3).log; out=$(CHECKS_DIR)/sessions/$(1)_$(2)_$(3); rm -f $$$$out.txt $$$$out.status; \
	MODE=$(2) CORNER=$(3) PLATFORM_DIR=$(CHECK_PLATFORM) OUT_DIR=$(CHECKS_DIR)/reports \
	  TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) ESTIMATE=$(CHECK_ESTIMATE) \
	  TOP_SPEF=$(TOP_PARASITICS)/$(3).spef LANE_SPEF=$(LANE_PARASITICS)/$(3).spef \
	  $(CHECK_STA) -threads $(CHECK_THREADS) -no_splash -exit checks/$(1).tcl > $$$$log 2>&1; result=$$$$?; \
	grep -E '^(PASS|FAIL) ' $$$$log > $$$$out.txt; \
	if [ $$$$result -ne 0 ] && ! grep -q '^FAIL ' $$$$log; then \
	  echo "FAIL $(1) $(2) $(3) stopped with exit $$$$result, see $$$$log" >> $$$$out.txt; fi; \
	echo $$$$result > $$$$out.status; cat $$$$out.txt
endef

# $(call flat_check,NAME): the verdict of a check's sessions, one for each mode and corner; a session
# that left no status fails the check
define flat_check
$(1)_sessions := $(foreach mode,$(CHECK_MODES),$(foreach corner,$($(1)_corners),$(mode)_$(corner)))
$(foreach mode,$(CHECK_MODES),$(foreach corner,$($(1)_corners),$(eval $(call flat_session,$(1),$(mode),$(corner)))))
check-$(1): $(foreach mode,$(CHECK_MODES),$(foreach corner,$($(1)_corners),check-$(1)-$(mode)-$(corner)))
	@status=0; : > $(CHECKS_DIR)/$(1).txt; \
	for session in $$($(1)_sessions); do \
	  out=$(CHECKS_DIR)/sessions/$(1)_$$$$session; \
	  if [ -f $$$$out.status ] && [ -f $$$$out.txt ]; then cat $$$$out.txt >> $(CHECKS_DIR)/$(1).txt; \
	    [ "$$$$(cat $$$$out.status)" = 0 ] || status=1; \
	  else echo "FAIL $(1) $$$$session left no result" >> $(CHECKS_DIR)/$(1).txt; status=1; fi; \
	done; exit $$$$status
endef
$(foreach check,$(FLAT_CHECKS),$(eval $(call flat_check,$(check))))

check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@python3 -B checks/slvt.py --top-def $(TOP_DEF) --partition-def $(LANE_DEF) --label "$(CHECK_LABEL)" \
	  > $(CHECKS_DIR)/slvt.txt; status=$$?; cat $(CHECKS_DIR)/slvt.txt; exit $$status

# the structural proof of the hold exceptions at the partitions' configuration and interrupt pins in
# shift: one session, both netlists linked flat, no parasitics
check-shift_hold:
	@mkdir -p $(CHECKS_DIR)/logs $(CHECKS_DIR)/reports
	@log=$(CHECKS_DIR)/logs/shift_hold.log; \
	PLATFORM_DIR=$(CHECK_PLATFORM) OUT_DIR=$(CHECKS_DIR)/reports TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) \
	  $(CHECK_STA) -threads 1 -no_splash -exit checks/shift_hold.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $$log > $(CHECKS_DIR)/shift_hold.txt; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $$log; then \
	  echo "FAIL shift_hold stopped with exit $$status, see $$log" >> $(CHECKS_DIR)/shift_hold.txt; fi; \
	if [ $$status -eq 0 ] && ! grep -q '^PASS ' $$log; then \
	  echo "FAIL shift_hold ended without a verdict, see $$log" >> $(CHECKS_DIR)/shift_hold.txt; status=1; fi; \
	cat $(CHECKS_DIR)/shift_hold.txt; exit $$status

check-outline:
	@mkdir -p $(CHECKS_DIR)
	@python3 -B checks/outline.py --partition-def $(LANE_DEF) --top-def $(TOP_DEF) --partition-lef $(LANE_LEF) \
	  --platform $(CHECK_PLATFORM) --label "$(CHECK_LABEL)" > $(CHECKS_DIR)/outline.txt; status=$$?; \
	  cat $(CHECKS_DIR)/outline.txt; exit $$status

# Netlists of the placed levels, for estimates before the final data exist. They take the placed DEFs
# as they stand and never ask make to rebuild a layout.
PLACED_NETLISTS := $(CHECKS_DIR)/placed/sfd_lane.v $(CHECKS_DIR)/placed/pewee_sfd.v
checks-placed-netlists:
	@mkdir -p $(CHECKS_DIR)/placed
	@for level in sfd_lane pewee_sfd; do \
	  test -f $(BUILD)/$$level/placed.def || { echo "FAIL checks $(BUILD)/$$level/placed.def does not exist"; exit 1; }; done
	@PLATFORM_DIR=$(CHECK_PLATFORM) DEF_IN=$(BUILD)/sfd_lane/placed.def NETLIST_OUT=$(CHECKS_DIR)/placed/sfd_lane.v \
	  EXTRA_LEFS="$(addprefix $(CHECK_PLATFORM)/lef/,fakeregfile_64x64.lef fakeregfile_32x46.lef fakeram7_64x28.lef)" \
	  openroad -threads 1 -no_splash -exit checks/netlist_from_def.tcl > $(CHECKS_DIR)/placed/sfd_lane.log 2>&1
	@PLATFORM_DIR=$(CHECK_PLATFORM) DEF_IN=$(BUILD)/pewee_sfd/placed.def NETLIST_OUT=$(CHECKS_DIR)/placed/pewee_sfd.v \
	  EXTRA_LEFS="$(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(LANE_LEF)" \
	  openroad -threads 1 -no_splash -exit checks/netlist_from_def.tcl > $(CHECKS_DIR)/placed/pewee_sfd.log 2>&1

checks-placed: checks-placed-netlists
	@$(MAKE) --no-print-directory checks CHECK_ESTIMATE=1 CHECK_LABEL="estimate, placed" \
	  CHECKS_DIR=$(CHECKS_DIR)/placed_run \
	  LANE_NETLIST=$(CHECKS_DIR)/placed/sfd_lane.v TOP_NETLIST=$(CHECKS_DIR)/placed/pewee_sfd.v \
	  LANE_DEF=$(BUILD)/sfd_lane/placed.def TOP_DEF=$(BUILD)/pewee_sfd/placed.def

# Every check must fail on each of its bad cases, with exit 1 and the FAIL line that the case expects.
# A case of a flat check names a defect of the small hierarchy that checks/flat_case.py writes, or
# gives its own inputs in vars; a case of slvt or outline holds its own DEF and LEF files.
test-checks:
	@mkdir -p $(CHECKS_DIR)/cases
	@for case in tests/cases/flat_timing_*/ tests/cases/clock_insertion_*/ tests/cases/clock_skew_*/ \
	    tests/cases/pulse_width_*/ tests/cases/slvt_*/ tests/cases/outline_*/ tests/cases/shift_hold_*/; do \
	  name=$$(basename $$case); out=$(CHECKS_DIR)/cases/$$name; mkdir -p $$out; \
	  check=$$(cat $$case/check); \
	  case $$check in \
	  slvt) python3 -B checks/slvt.py --top-def $$case/top.def --partition-def $$case/partition.def \
	          --label case > $$out/run.log 2>&1; status=$$? ;; \
	  shift_hold) python3 -B checks/shift_hold_case.py --defect $$(cat $$case/defect) --out $$out; \
	     TOP_NETLIST=$$out/pewee_sfd.v LANE_NETLIST=$$out/sfd_lane.v SDC=$$out/shift.sdc PLATFORM_DIR=$(CHECK_PLATFORM) \
	       OUT_DIR=$$out $(CHECK_STA) -threads 1 -no_splash -exit checks/shift_hold.tcl > $$out/run.log 2>&1; \
	     status=$$? ;; \
	  outline) python3 -B checks/outline.py --top-def $$case/top.def --partition-def $$case/partition.def \
	          --partition-lef $$case/partition.lef --platform $(CHECK_PLATFORM) --label case > $$out/run.log 2>&1; \
	        status=$$? ;; \
	  *) TOP_NETLIST=$$out/pewee_sfd.v LANE_NETLIST=$$out/sfd_lane.v; \
	     if [ -f $$case/defect ]; then python3 -B checks/flat_case.py --defect $$(cat $$case/defect) --out $$out; fi; \
	     if [ -f $$case/vars ]; then . $$case/vars; fi; \
	     MODE=func_a CORNER=SS ESTIMATE=1 PLATFORM_DIR=$(CHECK_PLATFORM) OUT_DIR=$$out \
	       TOP_NETLIST=$$TOP_NETLIST LANE_NETLIST=$$LANE_NETLIST \
	       $(CHECK_STA) -threads 1 -no_splash -exit checks/$$check.tcl > $$out/run.log 2>&1; status=$$? ;; \
	  esac; \
	  if [ $$status -eq 1 ] && grep -qF "FAIL $$(cat $$case/expect)" $$out/run.log; then \
	    echo "ok $$name rejected"; else echo "FAIL $$name (exit $$status)"; grep -E '^(PASS|FAIL)' $$out/run.log; exit 1; fi; \
	done
	@out=$(CHECKS_DIR)/cases/shift_hold_sound; python3 -B checks/shift_hold_case.py --defect none --out $$out; \
	  TOP_NETLIST=$$out/pewee_sfd.v LANE_NETLIST=$$out/sfd_lane.v SDC=$$out/shift.sdc PLATFORM_DIR=$(CHECK_PLATFORM) \
	    OUT_DIR=$$out $(CHECK_STA) -threads 1 -no_splash -exit checks/shift_hold.tcl > $$out/run.log 2>&1 \
	  && grep -q '^PASS shift_hold' $$out/run.log && echo "ok shift_hold_sound passed" \
	  || { echo "FAIL shift_hold_sound: the sound netlist does not pass"; grep -E '^(PASS|FAIL)' $$out/run.log; exit 1; }
