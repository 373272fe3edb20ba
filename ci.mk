# continuous integration, included by the Makefile: function checks, mutants, the flow of both levels
# through placement, the early sign-off on each placed DEF and the project's own flow checks

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-mutants ci-flow ci-early

ci: ci-function ci-mutants ci-flow ci-early test-check

ci-function:
	$(SIGNOFF) run signoff/sfd_lane.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_sfd_lane_function
	$(SIGNOFF) run signoff/pewee_sfd.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_pewee_sfd_function

ci-mutants:
	$(SIGNOFF) run signoff/sfd_lane.toml --only mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_sfd_lane_mutants
	$(SIGNOFF) run signoff/pewee_sfd.toml --only mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_pewee_sfd_mutants

ci-flow: sfd_lane-check sfd_lane-views pewee_sfd-check

ci-early: ci-flow
	$(SIGNOFF) run signoff/sfd_lane.toml --early $(BUILD)/sfd_lane/placed.def -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/pewee_sfd.toml --early $(BUILD)/pewee_sfd/placed.def -j $(SIGNOFF_CORES)
