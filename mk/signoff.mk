# Full sign-off from a clean checkout: every level to GDS, signoff on each,
# then the project's own checks. It takes hours and runs outside CI.

SIGNOFF_THREADS ?= 8
SIGNOFF_OUT := build/signoff
OWN_CHECKS := scan-sim xcheck lane-xcheck flat-timing check-levels

# $(call signoff_step,name,command): run one step, keep going, count it. A
# level passes only on SIGNOFF PASS, since OPEN also exits with 0.
define signoff_step
start=$$(date +%s); \
if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
if grep -q '^SIGNOFF ' $(SIGNOFF_OUT)/$(1).log && ! tail -n 1 $(SIGNOFF_OUT)/$(1).log | grep -q 'SIGNOFF PASS'; then verdict=FAIL; fi; \
echo "$(1) $$verdict $$(( $$(date +%s) - start ))" >> $(SIGNOFF_OUT)/steps.txt; \
echo "signoff: $(1) $$verdict, $$(tail -n 1 $(SIGNOFF_OUT)/$(1).log)"
endef

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@: > $(SIGNOFF_OUT)/steps.txt
	@$(call signoff_step,flow,$(MAKE) --no-print-directory flow THREADS=$(SIGNOFF_THREADS))
	@$(call signoff_step,rxc_lane,signoff run -j $(SIGNOFF_THREADS) signoff/rxc_lane.toml)
	@$(call signoff_step,rxc_top,signoff run -j $(SIGNOFF_THREADS) signoff/rxc_top.toml)
	@for check in $(OWN_CHECKS); do \
	  $(call signoff_step,$$check,$(MAKE) --no-print-directory $$check); \
	done
	@failed=$$(grep -c ' FAIL ' $(SIGNOFF_OUT)/steps.txt || true); \
	echo "signoff: $$failed of $$(wc -l < $(SIGNOFF_OUT)/steps.txt) steps failed"; \
	[ $$failed -eq 0 ]

.PHONY: signoff
