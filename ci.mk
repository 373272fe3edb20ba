# continuous integration, included by the Makefile: function checks, mutants and coverage, the flow of
# both levels through detailed routing to GDS with their route checks, equivalence of each level's final
# netlist with the RTL, the early sign-off on each placed DEF, and the project's own checks on their bad
# cases

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/signoff
CI_JOBS ?= 3
CI_LAYOUT_JOBS ?= 3
CI_CORES ?= 3
# the top's mutants are the longest sign-off step of CI
CI_MUTANT_CORES_sfd_lane ?= 3
CI_MUTANT_CORES_pewee_sfd ?= 5
# the early sign-off times each mode and corner in a session of one thread
CI_EARLY_CORES ?= 6

.PHONY: ci ci-all ci-layout ci-function ci-mutants ci-flow ci-route-check ci-equiv ci-early ci-tests \
  ci-cases ci-netlist-cases $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-mutants-,$(LEVELS)) \
  $(addprefix ci-early-,$(LEVELS))

ci:
	$(MAKE) -j $(CI_JOBS) ci-all

ci-all: ci-layout ci-function ci-mutants ci-cases lane-runs

# The flow, and every step that reads its results, runs in a make with job slots of its own, so that the
# checks beside it never hold back a stage. Its goals are listed in the order of the flow. A dry run
# stays dry there too.
ci-layout:
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -j $(CI_LAYOUT_JOBS) --no-print-directory \
	  $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--just-print) \
	  ci-flow ci-early ci-route-check ci-equiv ci-netlist-cases

# Each level's function checks and then its mutants and coverage run as a chain of their own, beside the
# other level's, so that the top's mutants start as soon as its bench has passed.
ci-function: $(addprefix ci-function-,$(LEVELS))
ci-mutants: $(addprefix ci-mutants-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(CI_CORES) --out $(CI_OUT)/ci_$*_function

# coverage joined the mutants at the RTL freeze
$(addprefix ci-mutants-,$(LEVELS)): ci-mutants-%: ci-function-%
	$(SIGNOFF) run signoff/$*.toml --only mutants,coverage -j $(CI_MUTANT_CORES_$*) --out $(CI_OUT)/ci_$*_mutants

ci-flow: sfd_lane-final sfd_lane-views sfd_lane-check pewee_sfd-final pewee_sfd-check

ci-route-check: sfd_lane-route-check pewee_sfd-route-check

ci-equiv: equiv-sfd_lane equiv-pewee_sfd

# each level's early sign-off starts once that level is placed
ci-early: $(addprefix ci-early-,$(LEVELS))
$(addprefix ci-early-,$(LEVELS)): ci-early-%: $(BUILD)/%/placed.def
	$(SIGNOFF) run signoff/$*.toml --early $< -j $(CI_EARLY_CORES)

# Each of the project's own checks must fail on its bad cases. The cases of equivalence and simulation
# take the final netlists, which a make started after the flow sees.
ci-tests: ci-cases ci-netlist-cases
ci-cases: test-check test-route-check test-checks test-handoff
ci-netlist-cases: test-equiv ci-sims

.PHONY: ci-sims
ci-sims: $(BUILD)/sfd_lane/final.v $(BUILD)/pewee_sfd/final.v
	$(MAKE) test-sims
