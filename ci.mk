# continuous integration, included by the Makefile: function checks, mutants and coverage, the flow of
# both levels through detailed routing to GDS with their route checks, equivalence of each level's final
# netlist with the RTL, the early sign-off on each placed DEF, and the project's own checks on their bad
# cases

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/signoff
CI_JOBS ?= 3

.PHONY: ci ci-all ci-function ci-mutants ci-flow ci-route-check ci-equiv ci-early ci-tests \
  $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-mutants-,$(LEVELS))

# The function checks and the flow run side by side in one make, which keeps each stage in order.
ci:
	$(MAKE) -j $(CI_JOBS) ci-all SIGNOFF_CORES=3

ci-all: ci-function ci-mutants ci-flow ci-route-check ci-equiv ci-early ci-tests

# Each level's function checks and then its mutants and coverage run as a chain of their own, beside the
# other level's, so that the top's mutants start as soon as its bench has passed.
ci-function: $(addprefix ci-function-,$(LEVELS))
ci-mutants: $(addprefix ci-mutants-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_$*_function

# coverage joined the mutants at the RTL freeze
$(addprefix ci-mutants-,$(LEVELS)): ci-mutants-%: ci-function-%
	$(SIGNOFF) run signoff/$*.toml --only mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_$*_mutants

ci-flow: sfd_lane-final sfd_lane-check sfd_lane-views pewee_sfd-final pewee_sfd-check

ci-route-check: sfd_lane-route-check pewee_sfd-route-check

ci-equiv: equiv-sfd_lane equiv-pewee_sfd

ci-early: $(BUILD)/sfd_lane/placed.def $(BUILD)/pewee_sfd/placed.def
	$(SIGNOFF) run signoff/sfd_lane.toml --early $(BUILD)/sfd_lane/placed.def -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/pewee_sfd.toml --early $(BUILD)/pewee_sfd/placed.def -j $(SIGNOFF_CORES)

# Each of the project's own checks must fail on its bad cases. The simulation cases take the final
# netlists, which a make started after the flow sees.
ci-tests: test-check test-route-check test-checks test-handoff test-equiv ci-sims

.PHONY: ci-sims
ci-sims: $(BUILD)/sfd_lane/final.v $(BUILD)/pewee_sfd/final.v
	$(MAKE) test-sims
