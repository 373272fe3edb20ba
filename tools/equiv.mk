# equivalence of each level's last netlist with its RTL, included by the Makefile after synth.mk and pnr.mk
EQCHECK ?= eqcheck
EQUIV_THREADS ?= 2
EQUIV_BUDGET_S ?= 1200
EQUIV_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LEVELS := sfd_lane pewee_sfd

# the libraries of synthesis, slow corner, macros last
equiv_cells := $(foreach vt,LVT RVT SLVT,$(EQUIV_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(EQUIV_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
sfd_lane_equiv_libs := $(equiv_cells) $(foreach macro,fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28,\
  $(EQUIV_NLDM)/$(macro).lib)
pewee_sfd_equiv_libs := $(equiv_cells) $(EQUIV_NLDM)/fakeram_256x128.lib

# every clock input; the partition is a black box at the top, read for its ports
sfd_lane_equiv_clocks := core_clk rate_a rate_b rx_wclk scan_clk
pewee_sfd_equiv_clocks := core_clk rate_a rate_b rx_wclk0 rx_wclk1 rx_wclk2 rx_wclk3 pclk scan_clk
sfd_lane_equiv_rtl := $(LANE_RTL)
pewee_sfd_equiv_rtl := $(LANE_RTL) $(filter-out %.f,$(TOP_RTL))
pewee_sfd_equiv_boxes := --blackbox sfd_lane

comma := ,
equiv_quote = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

# $(call equiv_run,LEVEL,NETLIST,FOLDER,EDIT): writes the reference from the RTL without the scan outputs,
# a copy of the netlist without them (EDIT, a sed script, then changes one gate), the job and the stages
# of the level's synthesis, and runs the proof. eqcheck refuses a path through the build link and inputs
# in its own folder, so it runs in the resolved folder with its inputs in in/. Sets status and verdict.
define equiv_run
dir=$$(readlink -f $(BUILD))/equiv/$(3); \
stages=$(BUILD)/$(1)/synth/stages; \
if [ ! -f $$stages/hints.lec ]; then echo "equivalence $(1): no stages in $$stages, synthesize again"; exit 1; fi; \
if [ ! -f $(2) ]; then echo "equivalence $(1): no netlist $(2)"; exit 1; fi; \
rm -rf $$dir && mkdir -p $$dir/in && \
$(GATESYN) ref --top $(1) $(addprefix --lib ,$($(1)_equiv_libs)) $($(1)_equiv_boxes) --remove-port scan_out \
  --findings $$dir/in/ref.findings --threads $(EQUIV_THREADS) -o $$dir/in/ref.v $($(1)_equiv_rtl) \
  > $$dir/reference.log 2>&1 || { tail -5 $$dir/reference.log; exit 1; }; \
perl tools/equiv_ports.pl scan_out < $(2) > $$dir/in/net.v || exit 1; \
$(if $(4),sed -f $(4) $$dir/in/net.v > $$dir/in/edited.v || exit 1; \
  if cmp -s $$dir/in/net.v $$dir/in/edited.v; then echo "equivalence $(1): $(4) changes nothing"; exit 1; fi; \
  mv $$dir/in/edited.v $$dir/in/net.v;) \
cp -r $$stages $$dir/in/stages && \
sed -e "s|@TOP@|$(1)|g" -e "s|@LIBERTY@|$(call equiv_quote,$($(1)_equiv_libs))|" \
  -e "s|@CLOCKS@|$(call equiv_quote,$($(1)_equiv_clocks))|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv_job.yaml > $$dir/job.yaml || exit 1; \
start=$$(date +%s); \
(cd $$dir && $(EQCHECK) --config job.yaml > run.log 2>&1); status=$$?; \
case $$status in 0) verdict="equivalent";; 1) verdict="not equivalent";; 2) verdict="undecided";; \
  *) verdict="not checked (exit $$status)";; esac; \
echo "equivalence $(1): $$verdict in $$(( $$(date +%s) - start )) s, $(2), log $$dir/run.log"; \
grep -h 'Verdict' $$dir/run.log | sed 's/^.*\] //' | cut -c1-400
endef

# NETLIST names another netlist, such as build/equiv/LEVEL/placed.v before the routed one exists
.PHONY: $(EQUIV_LEVELS:%=equiv-%) test-equiv
$(EQUIV_LEVELS:%=equiv-%): equiv-%: $(BUILD)/%/synth/synth.v $(or $(NETLIST),$(BUILD)/%/final.v) tools/equiv.mk \
    tools/equiv_job.yaml tools/equiv_ports.pl
	@$(call equiv_run,$*,$(or $(NETLIST),$(BUILD)/$*/final.v),$*/proof,); \
	  [ $$status -eq 0 ]

# the netlist of a placed or globally routed database, with the scan flops swapped and the chains
# stitched; the latter is the top's last netlist while its detailed route fails
$(BUILD)/equiv/%/groute.v: $(BUILD)/%/groute.odb tools/equiv_netlist.tcl
	@mkdir -p $(@D)
	@DB_IN=$< NETLIST_OUT=$@ $(PNR_EXE) -threads $(EQUIV_THREADS) -no_splash -exit tools/equiv_netlist.tcl \
	  > $(@D)/groute.log 2>&1 || { tail -5 $(@D)/groute.log; exit 1; }
$(BUILD)/equiv/%/placed.v: $(BUILD)/%/placed.odb tools/equiv_netlist.tcl
	@mkdir -p $(@D)
	@DB_IN=$< NETLIST_OUT=$@ $(PNR_EXE) -threads $(EQUIV_THREADS) -no_splash -exit tools/equiv_netlist.tcl \
	  > $(@D)/placed.log 2>&1 || { tail -5 $(@D)/placed.log; exit 1; }

# each case changes one gate of the partition's netlist, and the proof must find the difference
test-equiv: $(BUILD)/sfd_lane/synth/synth.v $(or $(NETLIST),$(BUILD)/sfd_lane/final.v) tools/equiv.mk \
    tools/equiv_job.yaml tools/equiv_ports.pl
	@for case in tests/cases/equiv_*/; do \
	  name=$$(basename $$case); \
	  $(call equiv_run,sfd_lane,$(or $(NETLIST),$(BUILD)/sfd_lane/final.v),cases/$$name,$$case/netlist.sed); \
	  if [ $$status -eq 1 ] && [ "$$verdict" = "$$(cat $$case/expect)" ]; then echo "ok $$name rejected"; \
	  else echo "FAIL $$name: $$verdict, expected $$(cat $$case/expect)"; exit 1; fi; \
	done
