# Murphi models of the lane's window and release protocol, run outside CI

MODEL_OUT := build/model
MODEL_RUN := sh model/run_model.sh

.PHONY: model model-lane model-window model-hazards

# one run at a time, each with 4 threads
model:
	$(MODEL_RUN) model/lane_protocol.m $(MODEL_OUT)
	$(MODEL_RUN) model/window_tracker.m $(MODEL_OUT)
	$(MAKE) --no-print-directory model-hazards

model-lane:
	$(MODEL_RUN) model/lane_protocol.m $(MODEL_OUT)

model-window:
	$(MODEL_RUN) model/window_tracker.m $(MODEL_OUT)

# every design rule, switched off, must bring its hazard back
model-hazards:
	@grep -v -e '^#' -e '^$$' model/hazards.txt | \
	while IFS='|' read -r model name edit pattern; do \
	  $(MODEL_RUN) model/$$model.m $(MODEL_OUT)/hazards \
	    $${model}_$$name "$$edit" "$$pattern" || exit 1; \
	done
