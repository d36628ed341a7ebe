# Landing checks, run alike by CI and by a developer: make ci

CI_OUT := build/ci
CI_THREADS ?= 2
TARGETS_CASE := tests/cases/check_targets_bad

# Mutants run at both levels: the top's draw covers every module, the lane's
# its own modules only.
CI_TOP_CHECKS := lock,design,bench,coverage,mutants
CI_LANE_CHECKS := lock,design,bench,coverage,mutants

# $(call ci_step,name,command): run, time and log one step, and count it
define ci_step
start=$$(date +%s); \
if $(2) > $(CI_OUT)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
seconds=$$(( $$(date +%s) - start )); \
echo "$(1) $$verdict $$seconds" >> $(CI_OUT)/steps.txt; \
echo "ci: $(1) $$verdict in $$seconds s"; \
if [ $$verdict = FAIL ]; then tail -n 30 $(CI_OUT)/$(1).log | sed 's/^/  /'; fi
endef

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@: > $(CI_OUT)/steps.txt
	@$(call ci_step,top-function,signoff run -j $(CI_THREADS) signoff/rxc_top.toml --only $(CI_TOP_CHECKS) --out $(CI_OUT)/top)
	@$(call ci_step,lane-function,signoff run -j $(CI_THREADS) signoff/rxc_lane.toml --only $(CI_LANE_CHECKS) --out $(CI_OUT)/lane)
	@$(call ci_step,lane-gpl,$(MAKE) --no-print-directory lane-gpl THREADS=$(CI_THREADS))
	@$(call ci_step,lane-early,signoff run -j $(CI_THREADS) signoff/rxc_lane.toml --early $(LANE)/4_gpl.odb --out $(CI_OUT)/lane-early)
	@$(call ci_step,top-synth,$(MAKE) --no-print-directory top-synth THREADS=$(CI_THREADS))
	@$(call ci_step,top-early,signoff run -j $(CI_THREADS) signoff/rxc_top.toml --early $(TOP)/1_synth.v --out $(CI_OUT)/top-early)
	@$(call ci_step,check-targets,$(MAKE) --no-print-directory check-targets)
	@$(call ci_step,check-targets-selftest,$(MAKE) --no-print-directory check-targets-selftest)
	@passed=$$(grep -c ' PASS ' $(CI_OUT)/steps.txt || true); \
	failed=$$(grep -c ' FAIL ' $(CI_OUT)/steps.txt || true); \
	seconds=$$(awk '{total += $$3} END {print total}' $(CI_OUT)/steps.txt); \
	echo "ci: $$seconds s in all"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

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

.PHONY: ci check-targets check-targets-selftest
