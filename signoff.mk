# the full sign-off, run by hand and not in CI
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# --record after a change that moves the main figures, whose runs/signoff.csv is then committed
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff/full
SIGNOFF_SUMMARY := $(SIGNOFF_LOGS)/summary.txt
SIGNOFF_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST))

# $(call signoff_step,NAME,COMMAND,NEEDED): runs one step into its own log unless a step that it needs
# failed, and adds the step's verdict to the summary. A step of the sign-off command is judged by the
# command's last verdict line, any other step by its exit status.
define signoff_step
for needed in $(3); do \
  if [ "$$(cat $(SIGNOFF_LOGS)/$$needed.status)" != 0 ]; then \
    echo 1 > $(SIGNOFF_LOGS)/$(1).status; \
    printf '%-22s %s\n' "$(1)" "not run, $$needed failed" | tee -a $(SIGNOFF_SUMMARY); exit 0; \
  fi; \
done; \
echo "$(1): $(2)"; \
$(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; status=$$?; \
verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$(1).log | tail -1); \
if [ -n "$$verdict" ]; then \
  case "$$verdict" in "SIGNOFF PASS"*) status=0;; *) status=1;; esac; \
elif [ $$status -eq 0 ]; then verdict=pass; else verdict="FAIL (exit $$status)"; fi; \
echo $$status > $(SIGNOFF_LOGS)/$(1).status; \
printf '%-22s %s\n' "$(1)" "$$verdict" | tee -a $(SIGNOFF_SUMMARY)
endef

# Each step runs even after another failed, so that one run lists all the work left. The design is
# signed off when both levels give SIGNOFF PASS and every check of the project's passes.
.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@echo "sign-off of $$(git rev-parse --short HEAD 2>/dev/null)$$(git status --porcelain 2>/dev/null | grep -q . && echo ', with local changes'), $$(date -u '+%Y-%m-%d %H:%M UTC')" > $(SIGNOFF_SUMMARY)

# every level from its sources to GDS, and the partition's views for the top
	+@$(call signoff_step,sfd_lane-final,$(SIGNOFF_MAKE) sfd_lane-final,)
	+@$(call signoff_step,sfd_lane-views,$(SIGNOFF_MAKE) sfd_lane-views,sfd_lane-final)
	+@$(call signoff_step,pewee_sfd-final,$(SIGNOFF_MAKE) pewee_sfd-final,sfd_lane-views)

# the sign-off command, one whole run at a time
	@$(call signoff_step,signoff-sfd_lane,$(SIGNOFF) run signoff/sfd_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/full_sfd_lane,sfd_lane-final)
	@$(call signoff_step,signoff-pewee_sfd,$(SIGNOFF) run signoff/pewee_sfd.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/full_pewee_sfd,pewee_sfd-final)

# the project's own checks, side by side
	+@$(SIGNOFF_MAKE) --no-print-directory -k -j $(OWN_JOBS) $(addprefix own-,$(OWN_STEPS)) || true

	@echo; cat $(SIGNOFF_SUMMARY)
	@if cat $(SIGNOFF_LOGS)/*.status | grep -qv '^0$$'; then \
	  echo "NOT SIGNED OFF: the failures above are the next work; logs in $(SIGNOFF_LOGS)" | tee -a $(SIGNOFF_SUMMARY); \
	  exit 1; \
	fi
	@echo "SIGNED OFF: both levels give SIGNOFF PASS and the project's checks pass" | tee -a $(SIGNOFF_SUMMARY)

# The project's own checks run side by side once both sign-offs have ended, each step with its own
# log and status: the flat checks' 21 timer sessions, CHECK_JOBS at a time, beside the simulations and
# the equivalence runs. In series they took over an hour at the top.
OWN_STEPS := checks xcheck-sfd_lane xcheck-pewee_sfd scan-shift-sfd_lane scan-shift-pewee_sfd switch-netlist \
             lane-runs equiv-sfd_lane equiv-pewee_sfd
OWN_JOBS ?= 4
.PHONY: $(addprefix own-,$(OWN_STEPS))
$(addprefix own-,$(OWN_STEPS)): own-%:
	+@$(call signoff_step,$*,$(SIGNOFF_MAKE) $*,pewee_sfd-final)
