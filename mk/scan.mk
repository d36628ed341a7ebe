# Shift simulation of the netlists with their chains, and the lane's
# four-state check

SCAN_DIR := $(BUILD)/scan
SCAN_THREADS := 4

SCAN_MODELS := $(SCAN_DIR)/cells.v tb/cells/ICGx1_ASAP7_75t_R.sv $(wildcard tb/macros/*.sv) tb/scan/physical_cells.sv
SCAN_VERILATOR := verilator --binary --timing -j $(SCAN_THREADS) -Wno-fatal -Wno-lint -Wno-style
SCAN_BROKEN_CASE := tests/cases/scan_broken_chain
SCAN_LISTING_CASE := tests/cases/scan_bad_listing
SCAN_DATABASE_CASE := tests/cases/scan_other_database

# cell models from the kit's Liberty
$(SCAN_DIR)/cells.v: tb/scan/cell_models.tcl
	@mkdir -p $(SCAN_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) MODELS=$@ yosys -q -c tb/scan/cell_models.tcl

# Stage of the databases that the benches read, final by default:
#   make scan-sim SCAN_STAGE=5_place
#   make scan-sim SCAN_LANE_STAGE=6_cts SCAN_TOP_STAGE=5_place
# The databases are read where they lie and never made from here.
SCAN_STAGE ?= final
SCAN_LANE_STAGE ?= $(SCAN_STAGE)
SCAN_TOP_STAGE ?= $(SCAN_STAGE)
SCAN_LEVELS ?= rxc_lane rxc_top
SCAN_LANE_VIEWS := $(SCAN_DIR)/$(SCAN_LANE_STAGE)/rxc_lane
SCAN_TOP_VIEWS := $(SCAN_DIR)/$(SCAN_TOP_STAGE)/rxc_top
SCAN_LANE_CHAINS := $(SCAN_LANE_VIEWS)_chains.txt
SCAN_TOP_CHAINS := $(SCAN_TOP_VIEWS)_chains.txt

# $(call scan_database,stage/level): the database of a stage
scan_database = $(BUILD)/$(notdir $(1))/$(patsubst %/,%,$(dir $(1))).odb

# Content stamp of a database, rewritten only when the database changes
$(SCAN_DIR)/%.database: FORCE
	@database=$(call scan_database,$*); \
	test -f $$database || { echo "scan: no $$database"; exit 1; }; \
	mkdir -p $(@D); \
	stamp="$$(sha256sum $$database | cut -d' ' -f1) $$database"; \
	[ "$$(cat $@ 2>/dev/null)" = "$$stamp" ] || echo "$$stamp" > $@

# The netlist and the chain listing are written together from one database,
# with the chains traced through its SI pins, and the listing carries the
# database stamp, which the benches compare with their netlist's.
$(SCAN_DIR)/%.v $(SCAN_DIR)/%_chains.txt: $(SCAN_DIR)/%.database tb/scan/write_netlist.tcl
	@echo "scan: netlist and chains of $(call scan_database,$*)"
	@level=$(notdir $*); \
	blocks=$$([ $$level = rxc_top ] && echo $(LANE)/abstract/rxc_lane.lef); \
	DATABASE=$(call scan_database,$*) DATABASE_STAMP="$$(cat $<)" \
	  NETLIST=$(SCAN_DIR)/$*.v CHAINS=$(SCAN_DIR)/$*_chains.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  THREADS=$(SCAN_THREADS) BLOCK_LEFS="$$blocks" $($(notdir $*)_ENV) \
	  openroad -no_init -no_splash -exit tb/scan/write_netlist.tcl > $(SCAN_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/$*.log; rm -f $(SCAN_DIR)/$*.v $(SCAN_DIR)/$*_chains.txt; exit 1; }; \
	grep '^write_netlist:' $(SCAN_DIR)/$*.log

scan-netlists: $(foreach level,$(SCAN_LEVELS),$(SCAN_DIR)/$(SCAN_STAGE)/$(level).v)

# Run-time copies of the netlists and their stamps, rewritten only when they
# change so that the simulators are rebuilt only then
define scan_copy
@mkdir -p $(@D)
@$(PYTHON_EXE) tb/scan/prepare_netlist.py $< $@.new > /dev/null
@cp $(<:.v=.database) $@.database.new
@if cmp -s $@.new $@ && cmp -s $@.database.new $@.database; then rm -f $@.new $@.database.new; \
else mv $@.new $@; mv $@.database.new $@.database; fi
endef

$(SCAN_DIR)/lane/rxc_lane.v: $(SCAN_LANE_VIEWS).v FORCE
	$(scan_copy)

$(SCAN_DIR)/top/rxc_top.v: $(SCAN_TOP_VIEWS).v FORCE
	$(scan_copy)

# $(call scan_stamp,netlist copy): the stamp of its database, as a bench parameter
scan_stamp = '"'"$$(cut -d' ' -f1 $(1).database)"'"'

# Named here, the stamps are kept as files of their own. Left to the pattern
# rules they are taken as intermediate, and their views are written again on
# every run.
scan-stamps: $(SCAN_LANE_VIEWS).database $(SCAN_TOP_VIEWS).database \
  $(foreach level,$(SCAN_LEVELS),$(SCAN_DIR)/$(SCAN_STAGE)/$(level).database)

.PRECIOUS: $(SCAN_DIR)/%.database $(SCAN_DIR)/%.v $(SCAN_DIR)/%_chains.txt

SCAN_LANE_BIN := $(SCAN_DIR)/lane/obj/Vrxc_lane_scan_tb
SCAN_TOP_BIN := $(SCAN_DIR)/top/obj/Vrxc_top_scan_tb
SCAN_BROKEN_BIN := $(SCAN_DIR)/broken/obj/Vrxc_lane_scan_tb

$(SCAN_LANE_BIN): $(SCAN_MODELS) $(SCAN_DIR)/lane/rxc_lane.v tb/scan/scan_chain_pkg.sv tb/scan/rxc_lane_scan_tb.sv
	@echo "scan: building the lane's shift bench"
	@start=$$(date +%s); \
	$(SCAN_VERILATOR) --top-module rxc_lane_scan_tb -GLANE_DATABASE=$(call scan_stamp,$(SCAN_DIR)/lane/rxc_lane.v) \
	  -Mdir $(@D) $^ > $(SCAN_DIR)/lane/build.log 2>&1 \
	  || { tail -n 30 $(SCAN_DIR)/lane/build.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" > $(SCAN_DIR)/lane/build_seconds

$(SCAN_TOP_BIN): $(SCAN_MODELS) $(SCAN_DIR)/lane/rxc_lane.v $(SCAN_DIR)/top/rxc_top.v tb/scan/scan_chain_pkg.sv tb/scan/rxc_top_scan_tb.sv
	@echo "scan: building the top's shift bench"
	@start=$$(date +%s); \
	$(SCAN_VERILATOR) --top-module rxc_top_scan_tb -GLANE_DATABASE=$(call scan_stamp,$(SCAN_DIR)/lane/rxc_lane.v) \
	  -GTOP_DATABASE=$(call scan_stamp,$(SCAN_DIR)/top/rxc_top.v) -Mdir $(@D) $^ > $(SCAN_DIR)/top/build.log 2>&1 \
	  || { tail -n 30 $(SCAN_DIR)/top/build.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" > $(SCAN_DIR)/top/build_seconds

# $(call scan_run,level,binary,arguments,netlist,note): run a shift bench,
# print its lines and keep its verdict
define scan_run
start=$$(date +%s%N); \
$(2) $(3) > $(SCAN_DIR)/$(1)/run.log 2>&1; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
grep '^chain\|^SCAN' $(SCAN_DIR)/$(1)/run.log | sed 's/^/  /'; \
if grep -q '^SCAN PASS$$' $(SCAN_DIR)/$(1)/run.log && ! grep -q 'SCAN FAIL\|SCAN ERROR\|%Error' $(SCAN_DIR)/$(1)/run.log; \
then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
echo "scan-sim: $(1) $$verdict on $$(cut -d' ' -f2- $(SCAN_DIR)/$(1)/$(4).v.database)$(5), \
$$(grep -h '^FIGURE shift_cycles' $(SCAN_DIR)/$(1)/run.log | cut -d' ' -f3-) cycles, \
build $$(cat $(SCAN_DIR)/$(1)/build_seconds) s, run $$milliseconds ms"
endef

scan-sim: $(SCAN_LANE_BIN) $(SCAN_TOP_BIN) $(SCAN_LANE_CHAINS) $(SCAN_TOP_CHAINS)
	@failed=0; \
	$(call scan_run,lane,$(SCAN_LANE_BIN),+chains=$(SCAN_LANE_CHAINS),rxc_lane); \
	$(call scan_run,top,$(SCAN_TOP_BIN),+lane_chains=$(SCAN_LANE_CHAINS) +top_chains=$(SCAN_TOP_CHAINS),rxc_top); \
	[ $$failed -eq 0 ]

# Bad cases: the lane's netlist with one chain short of a stage, on which the
# bench must fail that chain and pass every other one; a chain listing with a
# wrong flop count, two unparsed lines and no database line, and none at all;
# and the lane's own listing under the stamp of another database.
$(SCAN_DIR)/broken/rxc_lane.v: $(SCAN_DIR)/lane/rxc_lane.v $(SCAN_LANE_CHAINS) $(SCAN_BROKEN_CASE)/break_chain.py $(SCAN_BROKEN_CASE)/expected
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(SCAN_BROKEN_CASE)/break_chain.py $< $(SCAN_LANE_CHAINS) $$(cat $(SCAN_BROKEN_CASE)/expected) $@
	@cp $<.database $@.database

$(SCAN_BROKEN_BIN): $(SCAN_MODELS) $(SCAN_DIR)/broken/rxc_lane.v tb/scan/scan_chain_pkg.sv tb/scan/rxc_lane_scan_tb.sv
	@echo "scan: building the lane's shift bench on the broken netlist"
	@start=$$(date +%s); \
	$(SCAN_VERILATOR) --top-module rxc_lane_scan_tb -GLANE_DATABASE=$(call scan_stamp,$(SCAN_DIR)/broken/rxc_lane.v) \
	  -Mdir $(@D) $^ > $(SCAN_DIR)/broken/build.log 2>&1 \
	  || { tail -n 30 $(SCAN_DIR)/broken/build.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" > $(SCAN_DIR)/broken/build_seconds

scan-sim-selftest: $(SCAN_BROKEN_BIN) $(SCAN_LANE_BIN) $(SCAN_LANE_CHAINS)
	@$(SCAN_LANE_BIN) +chains=$(SCAN_LISTING_CASE)/scan_chains.txt > $(SCAN_DIR)/bad_listing.log 2>&1; \
	errors=$$(grep -c '^SCAN ERROR' $(SCAN_DIR)/bad_listing.log); \
	if grep -q '^SCAN PASS' $(SCAN_DIR)/bad_listing.log || [ "$$errors" != "$$(cat $(SCAN_LISTING_CASE)/expected)" ]; then \
	  echo "scan-sim-selftest: the bad listing gave $$errors listing errors"; exit 1; fi; \
	echo "scan-sim-selftest: the bad listing fails with $$errors listing errors"
	@$(SCAN_LANE_BIN) +chains=$(SCAN_LISTING_CASE)/missing.txt > $(SCAN_DIR)/no_listing.log 2>&1; \
	if grep -q '^SCAN PASS' $(SCAN_DIR)/no_listing.log || ! grep -q '^SCAN ERROR: cannot open' $(SCAN_DIR)/no_listing.log; then \
	  echo "scan-sim-selftest: a missing listing was not caught"; exit 1; fi; \
	echo "scan-sim-selftest: a missing listing fails"
	@sed "s|^database .*|$$(cat $(SCAN_DATABASE_CASE)/database)|" $(SCAN_LANE_CHAINS) > $(SCAN_DIR)/other_database_chains.txt
	@$(SCAN_LANE_BIN) +chains=$(SCAN_DIR)/other_database_chains.txt > $(SCAN_DIR)/other_database.log 2>&1; \
	errors=$$(grep -c '^SCAN ERROR' $(SCAN_DIR)/other_database.log); \
	shifted=$$(grep -c '^chain .* bits compared' $(SCAN_DIR)/other_database.log); \
	if grep -q '^SCAN PASS' $(SCAN_DIR)/other_database.log || [ "$$errors" != 1 ] || [ "$$shifted" != 0 ] \
	  || ! grep -q "^SCAN ERROR: .*: listing of database $$(cut -d' ' -f2 $(SCAN_DATABASE_CASE)/database)," $(SCAN_DIR)/other_database.log; then \
	  echo "scan-sim-selftest: a listing of another database was not refused"; exit 1; fi; \
	echo "scan-sim-selftest: a listing of another database is refused"
	@failed=0; \
	$(call scan_run,broken,$(SCAN_BROKEN_BIN),+chains=$(SCAN_LANE_CHAINS),rxc_lane, with chain $$(cat $(SCAN_BROKEN_CASE)/expected) short of a stage); \
	expected=$$(cat $(SCAN_BROKEN_CASE)/expected); \
	failing=$$(awk '$$1 == "chain" && $$NF == "FAIL" {print $$2}' $(SCAN_DIR)/broken/run.log | tr '\n' ' ' | sed 's/ $$//'); \
	passing=$$(awk '$$1 == "chain" && $$NF == "PASS"' $(SCAN_DIR)/broken/run.log | wc -l); \
	if [ $$failed -eq 1 ] && [ "$$failing" = "$$expected" ] && [ $$passing -eq 7 ]; then \
	  echo "scan-sim-selftest: the broken netlist fails on chain $$failing alone"; \
	else \
	  echo "scan-sim-selftest: expected chain $$expected alone to fail, got '$$failing' with $$passing passing"; exit 1; \
	fi

.PHONY: scan-sim scan-sim-selftest scan-netlists scan-stamps

# Lane four-state check on Icarus, and its bad case: the RTL with one reset
# taken out, which must show unknown outputs
LANE_XCHECK_DIR := $(SCAN_DIR)/xcheck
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
