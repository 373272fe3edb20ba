BUILD := build
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEVELS := sfd_lane pewee_sfd
VIEWS := $(BUILD)/sfd_lane/views
VIEW_FILES := $(VIEWS)/sfd_lane.lef $(VIEWS)/sfd_lane_ss.lib $(VIEWS)/sfd_lane_tt.lib $(VIEWS)/sfd_lane_ff.lib

.PHONY: all FORCE test-check
all: pewee_sfd-check

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk
include tools/sim.mk

.DELETE_ON_ERROR:

# A stage is redone when the content of its inputs changes, not their dates: its .hash file holds a
# sum of them and is rewritten only when that sum differs.
define stamp
	@mkdir -p $(@D)
	@sum=$$(cat $(filter-out FORCE,$^) | sha256sum | cut -d' ' -f1); \
	  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endef

# $(call level_rules,LEVEL): the stages of one level
define level_rules
$(1)_dir := $(BUILD)/$(1)
$(1)_env := DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(VIEWS) SDC=constraints/$(1)/flow.sdc
$(1)_sdc := $(wildcard constraints/$(1)/*.sdc)
$(1)_blocks := $(if $(filter pewee_sfd,$(1)),$(VIEW_FILES))
$(1)_common := flow/setup.tcl flow/$(1).cfg.tcl tools/pnr_hooks.tcl

.PHONY: $(1)-floorplan $(1)-scan $(1)-pdn $(1)-place $(1)-check $(1)-picture $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final
$(1)-floorplan: $$($(1)_dir)/floorplan.odb
$(1)-scan: $$($(1)_dir)/scan.odb
$(1)-pdn: $$($(1)_dir)/pdn.odb
$(1)-place: $$($(1)_dir)/placed.odb
$(1)-check: $$($(1)_dir)/check.txt
$(1)-picture: $$($(1)_dir)/placed.png
$(1)-cts: $$($(1)_dir)/cts.odb
$(1)-groute: $$($(1)_dir)/groute.odb
$(1)-route: $$($(1)_dir)/routed.odb
$(1)-eco: $$($(1)_dir)/eco.odb
$(1)-final: $$($(1)_dir)/final.gds

# outline, macros, partitions, taps and pins
$$($(1)_dir)/floorplan.hash: $$($(1)_dir)/synth/synth.v flow/floorplan.tcl $$($(1)_common) $$($(1)_sdc) \
    $$($(1)_blocks) FORCE
	$$(stamp)
$$($(1)_dir)/floorplan.odb: $$($(1)_dir)/floorplan.hash
	@echo "floorplan $(1)"
	@$$($(1)_env) NETLIST=$$($(1)_dir)/synth/synth.v REPORT=$$($(1)_dir)/floorplan.rpt DB_OUT=$$@ \
	  DEF_OUT=$$($(1)_dir)/floorplan.def $$(call run_pnr,flow/floorplan.tcl,$$($(1)_dir)/floorplan.log)
	@cat $$($(1)_dir)/floorplan.rpt

# scan flops in place of the functional ones
$$($(1)_dir)/scan.hash: $$($(1)_dir)/floorplan.odb flow/scan_swap.tcl $$($(1)_common) $$($(1)_sdc) FORCE
	$$(stamp)
$$($(1)_dir)/scan.odb: $$($(1)_dir)/scan.hash
	@echo "scan swap $(1)"
	@$$($(1)_env) DB_IN=$$($(1)_dir)/floorplan.odb REPORT=$$($(1)_dir)/scan_swap.rpt DB_OUT=$$@ \
	  $$(call run_pnr,flow/scan_swap.tcl,$$($(1)_dir)/scan_swap.log)

# power grid
$$($(1)_dir)/pdn.hash: $$($(1)_dir)/scan.odb flow/pdn.tcl flow/supply_check.tcl $$($(1)_common) FORCE
	$$(stamp)
$$($(1)_dir)/pdn.odb: $$($(1)_dir)/pdn.hash
	@echo "power grid $(1)"
	@$$($(1)_env) DB_IN=$$($(1)_dir)/scan.odb DB_OUT=$$@ DEF_OUT=$$($(1)_dir)/pdn.def \
	  $$(call run_pnr,flow/pdn.tcl,$$($(1)_dir)/pdn.log)
$$($(1)_dir)/pdn.def: $$($(1)_dir)/pdn.odb ;

# placement, scan chains, repair at the slow and fast corners
$$($(1)_dir)/place.hash: $$($(1)_dir)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/reset_trunk.tcl \
    flow/supply_check.tcl \
    $$($(1)_common) \
    $$($(1)_sdc) FORCE
	$$(stamp)
$$($(1)_dir)/placed.odb: $$($(1)_dir)/place.hash
	@echo "placement $(1)"
	@$$($(1)_env) CORNERS="ss ff" DB_IN=$$($(1)_dir)/pdn.odb DB_OUT=$$@ DEF_OUT=$$($(1)_dir)/placed.def \
	  REPORT=$$($(1)_dir)/place.rpt SCAN_REPORT=$$($(1)_dir)/scan_chains.rpt \
	  $$(call run_pnr,flow/place.tcl,$$($(1)_dir)/place.log)
	@cat $$($(1)_dir)/place.rpt
$$($(1)_dir)/placed.def: $$($(1)_dir)/placed.odb ;

# floorplan and scan rules, and a picture
$$($(1)_dir)/check.txt: $$($(1)_dir)/placed.def $$($(1)_dir)/pdn.def flow/check_floorplan.py flow/$(1).cfg.tcl
	@python3 flow/check_floorplan.py --design $(1) --def $$($(1)_dir)/placed.def \
	  --unplaced-def $$($(1)_dir)/pdn.def --views $(VIEWS) > $$@.tmp || { cat $$@.tmp; rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@tail -1 $$@
$$($(1)_dir)/placed.png: $$($(1)_dir)/placed.def flow/picture.tcl
	@$$($(1)_env) DEF_IN=$$< PNG_OUT=$$@ RESOLUTION=$(if $(filter pewee_sfd,$(1)),0.25,0.08) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $$($(1)_dir)/picture.log 2>&1

# clock trees of the level's own clock script, repair at the slow and fast corners
$$($(1)_dir)/cts.hash: $$($(1)_dir)/placed.odb flow/cts.tcl flow/clock_$(1).tcl flow/stage_report.tcl flow/modes.tcl \
    flow/supply_check.tcl $$($(1)_common) $$($(1)_sdc) FORCE
	$$(stamp)
$$($(1)_dir)/cts.odb: $$($(1)_dir)/cts.hash
	@echo "clock tree $(1)"
	@$$($(1)_env) CORNERS="ss ff" DB_IN=$$($(1)_dir)/placed.odb DB_OUT=$$@ REPORT=$$($(1)_dir)/cts.rpt \
	  $$(call run_pnr,flow/cts.tcl,$$($(1)_dir)/cts.log)
	@cat $$($(1)_dir)/cts.rpt

# global route and repair on its wires
$$($(1)_dir)/groute.hash: $$($(1)_dir)/cts.odb flow/route.tcl flow/vt_recover.tcl flow/slew_repair.tcl \
    flow/detour_repair.tcl flow/stage_report.tcl flow/modes.tcl $$($(1)_common) \
    $$($(1)_sdc) FORCE
	$$(stamp)
$$($(1)_dir)/groute.odb: $$($(1)_dir)/groute.hash
	@echo "global route $(1)"
	@$$($(1)_env) CORNERS="ss ff" PNR_THREADS=$(PNR_THREADS) DB_IN=$$($(1)_dir)/cts.odb DB_OUT=$$@ \
	  DEF_OUT=$$($(1)_dir)/groute.def REPORT=$$($(1)_dir)/route.rpt CONGESTION_REPORT=$$($(1)_dir)/congestion.rpt \
	  $$(call run_pnr,flow/route.tcl,$$($(1)_dir)/route.log)
	@cat $$($(1)_dir)/route.rpt
$$($(1)_dir)/groute.def: $$($(1)_dir)/groute.odb ;

# detailed route; router violations are counted here and judged by the route check
$$($(1)_dir)/droute.hash: $$($(1)_dir)/groute.odb flow/droute.tcl $$($(1)_common) FORCE
	$$(stamp)
$$($(1)_dir)/routed.odb: $$($(1)_dir)/droute.hash
	@echo "detailed route $(1)"
	@$$($(1)_env) PNR_THREADS=$(PNR_THREADS) DB_IN=$$($(1)_dir)/groute.odb DB_OUT=$$@ \
	  REPORT=$$($(1)_dir)/droute.rpt DRC_REPORT=$$($(1)_dir)/route_drc.rpt \
	  $$(call run_pnr,flow/droute.tcl,$$($(1)_dir)/droute.log)
	@cat $$($(1)_dir)/droute.rpt

# repair on the routed wires where timing misses
$$($(1)_dir)/eco.hash: $$($(1)_dir)/routed.odb flow/eco.tcl flow/port_skew.tcl flow/slew_repair.tcl flow/stage_report.tcl flow/modes.tcl $$($(1)_common) \
    $$($(1)_sdc) FORCE
	$$(stamp)
$$($(1)_dir)/eco.odb: $$($(1)_dir)/eco.hash
	@echo "eco $(1)"
	@$$($(1)_env) CORNERS="ss ff" PNR_THREADS=$(PNR_THREADS) DB_IN=$$($(1)_dir)/routed.odb DB_OUT=$$@ \
	  REPORT=$$($(1)_dir)/eco.rpt $$(call run_pnr,flow/eco.tcl,$$($(1)_dir)/eco.log)
	@cat $$($(1)_dir)/eco.rpt

# fill, final checks, netlist and timing on extracted wires
$$($(1)_dir)/final.hash: $$($(1)_dir)/eco.odb flow/final.tcl flow/stage_report.tcl flow/modes.tcl flow/supply_check.tcl \
    $$($(1)_common) $$($(1)_sdc) FORCE
	$$(stamp)
$$($(1)_dir)/final.odb: $$($(1)_dir)/final.hash
	@echo "final $(1)"
	@$$($(1)_env) CORNERS="ss ff" DB_IN=$$($(1)_dir)/eco.odb DB_OUT=$$@ DEF_OUT=$$($(1)_dir)/final.def \
	  NETLIST_OUT=$$($(1)_dir)/final.v SPEF_OUT=$$($(1)_dir)/final.spef REPORT=$$($(1)_dir)/final.rpt \
	  DRC_REPORT=$$($(1)_dir)/final_drc.rpt \
	  $$(call run_pnr,flow/final.tcl,$$($(1)_dir)/final.log)
	@cat $$($(1)_dir)/final.rpt
$$($(1)_dir)/final.def $$($(1)_dir)/final.v $$($(1)_dir)/final.spef: $$($(1)_dir)/final.odb ;

# GDS: the cell layouts and the partitions' own GDS merged into the final DEF
$$($(1)_dir)/gds.hash: $$($(1)_dir)/final.def flow/gds.py flow/$(1).cfg.tcl \
    $$(if $$(filter pewee_sfd,$(1)),$(BUILD)/sfd_lane/final.gds $(VIEWS)/sfd_lane.lef) FORCE
	$$(stamp)
$$($(1)_dir)/final.gds: $$($(1)_dir)/gds.hash
	@echo "gds $(1)"
	@$(PYTHON_EXE) flow/gds.py --design $(1) --def $$($(1)_dir)/final.def --platform $(PLATFORM_DIR) \
	  --views $(VIEWS) --build $(BUILD) --allow-empty 'fake*' --out $$@ > $$($(1)_dir)/gds.log 2>&1 \
	  || { cat $$($(1)_dir)/gds.log; exit 1; }
	@tail -1 $$($(1)_dir)/gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partition views from the routed partition, one session a corner, from constraints without drivers
.PHONY: sfd_lane-views
sfd_lane-views: $(VIEW_FILES)
$(VIEWS)/sdc.hash: $(wildcard constraints/sfd_lane/*.sdc) FORCE
	$(stamp)
$(VIEWS)/sdc/flow.sdc: $(VIEWS)/sdc.hash
	@mkdir -p $(@D)
	@for file in constraints/sfd_lane/*.sdc; do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
$(VIEWS)/views.hash: $(BUILD)/sfd_lane/final.odb $(VIEWS)/sdc/flow.sdc flow/views.tcl flow/setup.tcl \
    flow/sfd_lane.cfg.tcl tools/pnr_hooks.tcl FORCE
	$(stamp)
$(VIEWS)/sfd_lane_ss.lib $(VIEWS)/sfd_lane_tt.lib $(VIEWS)/sfd_lane_ff.lib: $(VIEWS)/sfd_lane_%.lib: $(VIEWS)/views.hash
	@echo "views sfd_lane $*"
	@DESIGN=sfd_lane PLATFORM_DIR=$(PLATFORM_DIR) CORNERS=$* SDC=$(VIEWS)/sdc/flow.sdc \
	  DB_IN=$(BUILD)/sfd_lane/final.odb VIEW_DIR=$(VIEWS) $(call run_pnr,flow/views.tcl,$(VIEWS)/views_$*.log)
$(VIEWS)/sfd_lane.lef: $(VIEWS)/sfd_lane_ss.lib ;

# the top's own views for chip integration, made the same way from its routed database
TOP_VIEWS := $(BUILD)/pewee_sfd/views
TOP_VIEW_FILES := $(TOP_VIEWS)/pewee_sfd.lef $(TOP_VIEWS)/pewee_sfd_ss.lib $(TOP_VIEWS)/pewee_sfd_tt.lib \
  $(TOP_VIEWS)/pewee_sfd_ff.lib
.PHONY: pewee_sfd-views
pewee_sfd-views: $(TOP_VIEW_FILES)
$(TOP_VIEWS)/sdc.hash: $(wildcard constraints/pewee_sfd/*.sdc) FORCE
	$(stamp)
$(TOP_VIEWS)/sdc/flow.sdc: $(TOP_VIEWS)/sdc.hash
	@mkdir -p $(@D)
	@for file in constraints/pewee_sfd/*.sdc; do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
$(TOP_VIEWS)/views.hash: $(BUILD)/pewee_sfd/final.odb $(TOP_VIEWS)/sdc/flow.sdc $(VIEW_FILES) flow/views.tcl \
    flow/setup.tcl flow/pewee_sfd.cfg.tcl tools/pnr_hooks.tcl FORCE
	$(stamp)
$(TOP_VIEWS)/pewee_sfd_ss.lib $(TOP_VIEWS)/pewee_sfd_tt.lib $(TOP_VIEWS)/pewee_sfd_ff.lib: $(TOP_VIEWS)/pewee_sfd_%.lib: \
    $(TOP_VIEWS)/views.hash
	@echo "views pewee_sfd $*"
	@DESIGN=pewee_sfd PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(VIEWS) CORNERS=$* SDC=$(TOP_VIEWS)/sdc/flow.sdc \
	  DB_IN=$(BUILD)/pewee_sfd/final.odb VIEW_DIR=$(TOP_VIEWS) $(call run_pnr,flow/views.tcl,$(TOP_VIEWS)/views_$*.log)
$(TOP_VIEWS)/pewee_sfd.lef: $(TOP_VIEWS)/pewee_sfd_ss.lib ;

# the floorplan and supply checks must fail on each bad case, at the check that the case names; a case
# with a grid file goes to the supply checks of the place stage, the others to the floorplan check
test-check:
	@mkdir -p $(BUILD)
	@for case in tests/cases/floorplan_*/; do \
	  if [ -f $$case/grid ]; then \
	    CASE=$$case PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -threads 1 -no_splash -exit flow/check_supply_case.tcl \
	      > $(BUILD)/check_case.log 2>&1; status=$$?; \
	  else \
	    python3 flow/check_floorplan.py --case $$case > $(BUILD)/check_case.log 2>&1; status=$$?; \
	  fi; \
	  if [ $$status -eq 1 ] && grep -qF "FAIL $$(cat $$case/expect)" $(BUILD)/check_case.log; then \
	    echo "ok $$case rejected"; else echo "FAIL $$case (exit $$status)"; cat $(BUILD)/check_case.log; exit 1; fi; done

# the final stage report against the targets: a router violation or a negative slack fails unless
# signoff/pending lists it under the sign-off check that will see it
.PHONY: $(LEVELS:%=%-route-check) test-route-check
$(LEVELS:%=%-route-check): %-route-check: $(BUILD)/%/final.gds
	@python3 flow/check_route.py --level $* --report $(BUILD)/$*/final.rpt
test-route-check:
	@for case in tests/cases/route_check_*/; do \
	  python3 flow/check_route.py --level sfd_lane --report $$case/final.rpt --pending $$case/pending \
	    > $(BUILD)/route_check_case.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -qF "$$(cat $$case/expect)" $(BUILD)/route_check_case.log; then \
	    echo "ok $$case rejected"; else echo "FAIL $$case (exit $$status)"; cat $(BUILD)/route_check_case.log; exit 1; fi; \
	done

include checks.mk
include handoff.mk
include signoff.mk
include ci.mk
