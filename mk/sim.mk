# Quick simulation of the top: every bench run on Verilator, and a
# four-state check of the control outputs on Icarus

SIM_DIR := build/sim
SIM_RUNS := workload reorder batches config resets overlap errors backpressure columns flush \
  flush_order flush_status flush_counts egress_disable reset_irq column_batches
SIM_RTL := rtl/rxc_pkg.sv $(filter-out rtl/rxc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(wildcard tb/cells/*.sv) $(wildcard tb/macros/*.sv)
SIM_BENCH := tb/rxc_ref_pkg.sv tb/rxc_top_tb.sv
SIM_BIN := $(SIM_DIR)/obj/Vrxc_top_tb

$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module rxc_top_tb \
	  -Mdir $(SIM_DIR)/obj $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

# A run passes when its log ends in BENCH PASS and holds no error.
sim: $(SIM_BIN)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s%N); \
	  $(SIM_BIN) +test=$$run +period_ns=0.943 > $(SIM_DIR)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if grep -v '^- ' $(SIM_DIR)/$$run.log | tail -n 1 | grep -q '^BENCH PASS$$' \
	      && ! grep -q 'BENCH FAIL\|^ERROR\|%Error' $(SIM_DIR)/$$run.log; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'sim: %-12s %s %6d ms  %s\n' $$run $$verdict $$milliseconds \
	    "$$(grep -h '^FIGURE' $(SIM_DIR)/$$run.log | tr '\n' ' ')"; \
	done; \
	[ $$failed -eq 0 ]

XCHECK_BENCH := tb/rxc_top_xcheck_tb.sv

xcheck:
	@mkdir -p $(SIM_DIR)
	iverilog -g2012 -o $(SIM_DIR)/xcheck.vvp -s rxc_top_xcheck_tb $(SIM_RTL) $(SIM_MODELS) $(XCHECK_BENCH) \
	  > $(SIM_DIR)/xcheck_build.log 2>&1 || { grep -v sorry $(SIM_DIR)/xcheck_build.log | head -n 20; exit 1; }
	vvp -n $(SIM_DIR)/xcheck.vvp > $(SIM_DIR)/xcheck.log 2>&1; tail -n 5 $(SIM_DIR)/xcheck.log
	@grep -q '^XCHECK PASS' $(SIM_DIR)/xcheck.log

.PHONY: sim xcheck
