# Lane four-state check on Icarus, and its bad case: the RTL with one reset
# taken out, which must show unknown outputs
LANE_XCHECK_DIR := $(BUILD)/scan/xcheck
LANE_XCHECK_CASE := tests/cases/scan_xcheck_no_reset
LANE_XCHECK_MODELS := $(wildcard tb/cells/*.sv) $(wildcard tb/macros/*.sv)

# $(call lane_xcheck_run,rtl folder,name): build and run the bench on one RTL copy
define lane_xcheck_run
iverilog -g2012 -o $(LANE_XCHECK_DIR)/$(2).vvp -s rxc_lane_xcheck_tb $(1)/rxc_pkg.sv \
  $$(ls $(1)/*.sv | grep -v '/rxc_pkg.sv$$') $(LANE_XCHECK_MODELS) tb/rxc_lane_xcheck_tb.sv \
  > $(LANE_XCHECK_DIR)/$(2)_build.log 2>&1 || { grep -v sorry $(LANE_XCHECK_DIR)/$(2)_build.log | head -n 20; exit 1; }; \
vvp -n $(LANE_XCHECK_DIR)/$(2).vvp > $(LANE_XCHECK_DIR)/$(2).log 2>&1 || true
endef

lane-xcheck:
	@mkdir -p $(LANE_XCHECK_DIR)
	@$(call lane_xcheck_run,rtl,lane)
	@tail -n 5 $(LANE_XCHECK_DIR)/lane.log
	@grep -q '^XCHECK PASS' $(LANE_XCHECK_DIR)/lane.log && ! grep -q '^XCHECK FAIL' $(LANE_XCHECK_DIR)/lane.log

lane-xcheck-selftest:
	@rm -rf $(LANE_XCHECK_DIR)/bad_rtl
	@mkdir -p $(LANE_XCHECK_DIR)
	@sh $(LANE_XCHECK_CASE)/make_rtl.sh $(LANE_XCHECK_DIR)/bad_rtl
	@$(call lane_xcheck_run,$(LANE_XCHECK_DIR)/bad_rtl,bad)
	@if grep -q '^XCHECK PASS' $(LANE_XCHECK_DIR)/bad.log || ! grep -q '^X at' $(LANE_XCHECK_DIR)/bad.log; then \
	  echo "lane-xcheck-selftest: the RTL without the reset of init_done was not caught"; \
	  tail -n 5 $(LANE_XCHECK_DIR)/bad.log; exit 1; fi
	@echo "lane-xcheck-selftest: the RTL without the reset of init_done fails, $$(grep -c '^X at' $(LANE_XCHECK_DIR)/bad.log) X lines, first: $$(grep -m1 '^X at' $(LANE_XCHECK_DIR)/bad.log | cut -c1-60)"

.PHONY: lane-xcheck lane-xcheck-selftest
