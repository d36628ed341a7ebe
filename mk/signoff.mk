# Full sign-off from a clean checkout: every level to GDS, signoff on each,
# then the project's own checks; then the revision with both change orders:
# the ECO lane and its views, the ECO top on them, signoff on both and the
# spacing check on their layouts, so that all four configurations are
# judged. It takes hours and runs outside CI.
#
# The long stages overlap: the lane's sign-off runs beside the top's flow,
# which needs only the lane's views, and the project's own checks run beside
# the top's sign-off. The threads add up to at most 15.

SIGNOFF_THREADS ?= 8
SIGNOFF_SIDE_THREADS ?= 4
SIGNOFF_OUT := build/signoff
OWN_CHECKS := scan-sim xcheck lane-xcheck flat-timing check-levels spacing-check-base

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
	@began=$$(date +%s); \
	$(call signoff_step,lane-flow,$(MAKE) --no-print-directory lane-final lane-abstract THREADS=$(SIGNOFF_THREADS)); \
	( $(call signoff_step,rxc_lane,signoff run -j $(SIGNOFF_SIDE_THREADS) signoff/rxc_lane.toml) ) & \
	$(call signoff_step,top-flow,$(MAKE) --no-print-directory top-final THREADS=$(SIGNOFF_THREADS)); \
	wait; \
	( for check in $(OWN_CHECKS); do \
	  $(call signoff_step,$$check,$(MAKE) --no-print-directory $$check); \
	done ) & \
	$(call signoff_step,rxc_top,signoff run -j $(SIGNOFF_THREADS) signoff/rxc_top.toml); \
	wait; \
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff); \
	$(call signoff_step,eco-a-flow,$(MAKE) --no-print-directory eco-a-tree eco-a-synth eco-a-sim eco-a-layout eco-a-views ECO_A_THREADS=$(SIGNOFF_THREADS)); \
	( $(call signoff_step,rxc_lane_eco,signoff run -j $(SIGNOFF_SIDE_THREADS) signoff/rxc_lane_eco.toml) ) & \
	$(call signoff_step,eco-b-flow,$(MAKE) --no-print-directory eco-top-tree eco-top-sim eco-top eco-b-views THREADS=$(SIGNOFF_THREADS)); \
	wait; \
	( $(call signoff_step,spacing-check-eco,$(MAKE) --no-print-directory spacing-check-eco) ) & \
	$(call signoff_step,rxc_top_eco,signoff run -j $(SIGNOFF_THREADS) signoff/rxc_top_eco.toml); \
	wait; \
	echo "signoff: $$(( $$(date +%s) - began )) s in all"
	@for level in rxc_lane rxc_top; do \
	  sed "s/^/$$level /" $(BUILD)/$$level/logs/times.txt; \
	done > $(SIGNOFF_OUT)/stage_times.txt
	@failed=$$(grep -c ' FAIL ' $(SIGNOFF_OUT)/steps.txt || true); \
	echo "signoff: $$failed of $$(wc -l < $(SIGNOFF_OUT)/steps.txt) steps failed"; \
	[ $$failed -eq 0 ]

.PHONY: signoff
