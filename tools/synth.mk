# synthesis, included by the Makefile from the project's root
GATESYN ?= gatesyn
PYTHON ?= python3

file_list = $(filter-out -f,$(if $(wildcard $(1)),$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(1))))
LANE_RTL := $(call file_list,rtl/lane/files.f)
TOP_RTL := $(call file_list,rtl/top/files.f)

.PHONY: synth synth-sfd_lane synth-pewee_sfd
synth: synth-sfd_lane synth-pewee_sfd
synth-sfd_lane: build/sfd_lane/synth/synth.v
synth-pewee_sfd: build/pewee_sfd/synth/synth.v

build/sfd_lane/synth/synth.v: tools/synth.tcl flow/check_netlist.py rtl/lane/files.f $(LANE_RTL) \
		$(wildcard constraints/sfd_lane/*.sdc)
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl sfd_lane $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep 'FLOW-040' $(@D)/synth.log
	$(PYTHON) flow/check_netlist.py $@ > $(@D)/cell_count.txt || (cat $(@D)/cell_count.txt; rm -f $@; exit 1)
	@cat $(@D)/cell_count.txt

# the partition is a black box here, read for its ports
build/pewee_sfd/synth/synth.v: tools/synth.tcl flow/check_netlist.py rtl/lane/files.f rtl/top/files.f \
		$(LANE_RTL) $(TOP_RTL) $(wildcard constraints/pewee_sfd/*.sdc)
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl pewee_sfd $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep 'FLOW-040' $(@D)/synth.log
	$(PYTHON) flow/check_netlist.py $@ > $(@D)/cell_count.txt || (cat $(@D)/cell_count.txt; rm -f $@; exit 1)
	@cat $(@D)/cell_count.txt
