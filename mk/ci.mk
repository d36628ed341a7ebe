# Landing checks, run alike by CI and by a developer: make ci

CI_OUT := build/ci
CI_THREADS ?= 2
TARGETS_CASE := tests/cases/check_targets_bad

# Mutants run at both levels: the top's draw covers every module, the lane's
# its own modules only.
CI_TOP_CHECKS := lock,design,bench,coverage,mutants
CI_LANE_CHECKS := lock,design,bench,coverage,mutants

# Thread shares. From 8 threads up the steps run in four tracks side by side,
# whose shares add up to CI_THREADS: the top's function checks, the lane's,
# the flow, and the top's early checks. The lane's function checks gain
# little past two threads, and the flow's synthesis and power grid are
# single-threaded. With fewer threads the steps run one at a time with every
# thread.
ifeq ($(shell [ $(CI_THREADS) -ge 8 ] && echo wide),wide)
CI_JOBS := 4
CI_LANE_THREADS := 2
CI_EARLY_THREADS := 1
CI_FLOW_THREADS := $(shell expr \( $(CI_THREADS) + 1 \) / 4)
CI_TOP_THREADS := $(shell expr $(CI_THREADS) - $(CI_FLOW_THREADS) - 3)
else
CI_JOBS := 1
CI_LANE_THREADS := $(CI_THREADS)
CI_EARLY_THREADS := $(CI_THREADS)
CI_FLOW_THREADS := $(CI_THREADS)
CI_TOP_THREADS := $(CI_THREADS)
endif

# Steps and what each waits for. A step that needs a failed step's output
# fails without running. The top's synthesis goes ahead of the lane's flow
# because both makes renew the stamp of the kit copies, which must not happen
# twice at once, and the targets check goes ahead of the lane's early checks
# to keep the flow track within its share.
CI_STEPS := top-function lane-function top-synth lane-gpl check-targets lane-early \
  check-targets-selftest top-early reset-tree reset-tree-selftest spacing-selftest sim

ci-lane-gpl: | ci-top-synth
ci-check-targets: ci-lane-gpl
ci-lane-early: ci-lane-gpl | ci-check-targets
ci-top-early: ci-top-synth | ci-check-targets-selftest
ci-reset-tree: | ci-top-early
ci-reset-tree-selftest: | ci-reset-tree
ci-spacing-selftest: | ci-reset-tree-selftest
ci-sim: | ci-spacing-selftest

# $(call ci_step,name,command): run, time and log one step, and count it
define ci_step
@start=$$(date +%s); \
blocked=; \
for step in $(patsubst ci-%,%,$^); do \
  grep -q "^$$step PASS " $(CI_OUT)/steps.txt || blocked="$$blocked $$step"; \
done; \
if [ -n "$$blocked" ]; then echo "not run, since$$blocked failed" > $(CI_OUT)/$(1).log; verdict=FAIL; \
elif $(2) > $(CI_OUT)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
seconds=$$(( $$(date +%s) - start )); \
echo "$(1) $$verdict $$seconds $$(( start - $$(cat $(CI_OUT)/start) ))" >> $(CI_OUT)/steps.txt; \
echo "ci: $(1) $$verdict in $$seconds s"; \
if [ $$verdict = FAIL ]; then tail -n 30 $(CI_OUT)/$(1).log | sed 's/^/  /'; fi
endef

ci-top-function:
	$(call ci_step,top-function,signoff run -j $(CI_TOP_THREADS) signoff/rxc_top.toml --only $(CI_TOP_CHECKS) --out $(CI_OUT)/top)

ci-lane-function:
	$(call ci_step,lane-function,signoff run -j $(CI_LANE_THREADS) signoff/rxc_lane.toml --only $(CI_LANE_CHECKS) --out $(CI_OUT)/lane)

ci-top-synth:
	$(call ci_step,top-synth,$(MAKE) --no-print-directory top-synth THREADS=$(CI_FLOW_THREADS))

ci-lane-gpl:
	$(call ci_step,lane-gpl,$(MAKE) --no-print-directory lane-gpl THREADS=$(CI_FLOW_THREADS))

ci-check-targets:
	$(call ci_step,check-targets,$(MAKE) --no-print-directory check-targets)

ci-lane-early:
	$(call ci_step,lane-early,signoff run -j $(CI_FLOW_THREADS) signoff/rxc_lane.toml --early $(LANE)/4_gpl.odb --out $(CI_OUT)/lane-early)

ci-check-targets-selftest:
	$(call ci_step,check-targets-selftest,$(MAKE) --no-print-directory check-targets-selftest)

ci-top-early:
	$(call ci_step,top-early,signoff run -j $(CI_EARLY_THREADS) signoff/rxc_top.toml --early $(TOP)/1_synth.v --out $(CI_OUT)/top-early)

ci-reset-tree:
	$(call ci_step,reset-tree,$(MAKE) --no-print-directory reset-tree-check)

ci-reset-tree-selftest:
	$(call ci_step,reset-tree-selftest,$(MAKE) --no-print-directory reset-tree-check-selftest)

ci-spacing-selftest:
	$(call ci_step,spacing-selftest,$(MAKE) --no-print-directory spacing-check-selftest)

# Sign-off's bench takes at most 12 runs a configuration, so every run of
# the bench, the six that check the mends of the fifteenth pass among them,
# also runs here on Verilator.
ci-sim:
	$(call ci_step,sim,$(MAKE) --no-print-directory sim)

# steps.txt: name, verdict, seconds, and the start in seconds from the first
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@: > $(CI_OUT)/steps.txt
	@date +%s > $(CI_OUT)/start
	@echo "ci: $(CI_THREADS) threads, top $(CI_TOP_THREADS), lane $(CI_LANE_THREADS), flow $(CI_FLOW_THREADS), early $(CI_EARLY_THREADS), $(CI_JOBS) at once"
	@$(MAKE) --no-print-directory --output-sync=target -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS)) \
	  || echo "ci: the step runner stopped"
	@passed=$$(grep -c ' PASS ' $(CI_OUT)/steps.txt || true); \
	failed=$$(grep -c ' FAIL ' $(CI_OUT)/steps.txt || true); \
	missing=$$(( $(words $(CI_STEPS)) - passed - failed )); \
	steps=$$(awk '{total += $$3} END {print total + 0}' $(CI_OUT)/steps.txt); \
	echo "ci: $$(( $$(date +%s) - $$(cat $(CI_OUT)/start) )) s in all, $$steps s of steps"; \
	echo "$$passed passed, $$failed failed, $$missing not recorded"; \
	[ $$failed -eq 0 ] && [ $$missing -eq 0 ]

# floorplan and scan targets of the placed lane
check-targets: $(LANE)/4_gpl.odb
	TARGETS_DESIGN=$(LANE)/4_gpl.odb TARGETS_SETTINGS='$(rxc_lane_ENV)' \
	  openroad -no_init -no_splash -exit scripts/check_targets.tcl

# The bad case must fail, and fail on every target.
check-targets-selftest:
	@mkdir -p $(CI_OUT)
	@if TARGETS_DESIGN=$(TARGETS_CASE)/lane.def TARGETS_SETTINGS="$$(cat $(TARGETS_CASE)/settings)" FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit scripts/check_targets.tcl > $(CI_OUT)/check_targets_bad.log 2>&1; then \
	  echo "check-targets-selftest: the bad case passed"; exit 1; fi
	@for name in $$(cat $(TARGETS_CASE)/expected); do \
	  grep -q "^FAIL $$name:" $(CI_OUT)/check_targets_bad.log \
	    || { echo "check-targets-selftest: $$name did not fail on the bad case"; exit 1; }; \
	done
	@echo "check-targets-selftest: the bad case fails on $$(tr '\n' ' ' < $(TARGETS_CASE)/expected)"

.PHONY: ci check-targets check-targets-selftest $(addprefix ci-,$(CI_STEPS))
