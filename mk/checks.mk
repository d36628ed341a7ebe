# Own checks: flat timing across the lane boundary, and the level targets.
# The kit copies are named by their path, because flow.mk is read after this file.

CHECKS := $(BUILD)/checks
CHECKS_THREADS := 3
CHECKS_TIMEOUT := 1800

# flat timing inputs, the routed levels by default
FLAT_LANE_NETLIST ?= $(LANE)/final.v
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_LANE_SPEF ?= $(LANE)/final.spef
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_SDC ?= constraints/rxc_top.%.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_OUT ?= $(CHECKS)/flat

# level target inputs
LEVELS_LANE_DB ?= $(LANE)/final.odb
LEVELS_TOP_DB ?= $(TOP)/final.odb
LEVELS_LANE_REPORT ?= $(BUILD)/signoff/rxc_lane/report.json
LEVELS_TOP_REPORT ?= $(BUILD)/signoff/rxc_top/report.json

FLAT_CASE := tests/cases/flat_timing_bad
LEVELS_CASE := tests/cases/check_levels_bad
FIXTURE_STAGE ?= 5_place
FIXTURES := $(CHECKS)/fixtures/$(FIXTURE_STAGE)

# $(call flat_session,mode,corner,sdc,lane netlist,top netlist,lane spef,top spef,folder)
# One sta session; a crash or a time-out leaves no summary line.
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_LANE_NETLIST=$(4) FLAT_TOP_NETLIST=$(5) \
  FLAT_LANE_SPEF=$(6) FLAT_TOP_SPEF=$(7) FLAT_REPORTS=$(8)/$(1)_$(2) \
  KIT_LIB_DIR=$(KIT)/lib PLATFORM_DIR=$(PLATFORM_DIR) \
  timeout $(CHECKS_TIMEOUT) sta -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl \
  > $(8)/$(1)_$(2).log 2>&1
endef

# every mode at every corner, each in a session of its own
flat-timing: $(BUILD)/kit/kit.done
	@mkdir -p $(FLAT_OUT)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    sdc=$$(echo '$(FLAT_SDC)' | sed "s/%/$$mode/"); \
	    start=$$(date +%s); \
	    $(call flat_session,$${mode},$${corner},$$sdc,$(FLAT_LANE_NETLIST),$(FLAT_TOP_NETLIST),$(FLAT_LANE_SPEF),$(FLAT_TOP_SPEF),$(FLAT_OUT)); \
	    status=$$?; \
	    echo "flat-timing: $$mode at $$corner, $$(( $$(date +%s) - start )) s"; \
	    grep -E '^(PASS|FAIL) ' $(FLAT_OUT)/$${mode}_$$corner.log | sed 's/^/  /'; \
	    if ! grep -q '^flat_timing: ' $(FLAT_OUT)/$${mode}_$$corner.log; then \
	      echo "  FAIL session: ended with status $$status before its summary, see $(FLAT_OUT)/$${mode}_$$corner.log"; \
	    fi; \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# The bad case must fail on each expected check. Two more runs take away
# an input and break a line of the lane's SPEF.
flat-timing-selftest: $(BUILD)/kit/kit.done
	@rm -rf $(CHECKS)/selftest/flat
	@mkdir -p $(CHECKS)/selftest/flat
	@sed '/^\*D_NET in_valid/,/^\*END/s/^\*RES$$/*RES\n1 in_valid/' $(FLAT_CASE)/lane.spef > $(CHECKS)/selftest/flat/broken.spef
	@set -e; \
	run() { \
	  if $(call flat_session,func,slow,$(FLAT_CASE)/func.sdc,$(FLAT_CASE)/lane.v,$(FLAT_CASE)/top.v,$$2,$(FLAT_CASE)/top.spef,$(CHECKS)/selftest/flat/$$1); then \
	    echo "flat-timing-selftest: the $$1 case passed"; exit 1; fi; \
	  for name in $$3; do \
	    grep -q "^FAIL $$name:" $(CHECKS)/selftest/flat/$$1/func_slow.log \
	      || { echo "flat-timing-selftest: $$name did not fail on the $$1 case"; exit 1; }; \
	  done; \
	  echo "flat-timing-selftest: the $$1 case fails on $$3"; \
	}; \
	mkdir -p $(CHECKS)/selftest/flat/bad $(CHECKS)/selftest/flat/missing $(CHECKS)/selftest/flat/broken; \
	run bad $(FLAT_CASE)/lane.spef "$$(tr '\n' ' ' < $(FLAT_CASE)/expected)"; \
	run missing $(CHECKS)/selftest/flat/none.spef inputs; \
	run broken $(CHECKS)/selftest/flat/broken.spef spef

# SLVT share of both levels, the lane's utilization, the top's outline and
# pins, and the drop of both levels together
check-levels:
	@mkdir -p $(CHECKS)
	@failed=0; \
	LEVELS_PART=rxc_lane LEVELS_DESIGN=$(LEVELS_LANE_DB) \
	  openroad -no_init -no_splash -exit scripts/check_levels.tcl > $(CHECKS)/levels_lane.log 2>&1 || failed=1; \
	LEVELS_PART=rxc_top LEVELS_DESIGN=$(LEVELS_TOP_DB) \
	  openroad -no_init -no_splash -exit scripts/check_levels.tcl > $(CHECKS)/levels_top.log 2>&1 || failed=1; \
	LEVELS_PART=ir LEVELS_LANE_REPORT=$(LEVELS_LANE_REPORT) LEVELS_TOP_REPORT=$(LEVELS_TOP_REPORT) \
	  openroad -no_init -no_splash -exit scripts/check_levels.tcl > $(CHECKS)/levels_ir.log 2>&1 || failed=1; \
	for part in lane top ir; do \
	  grep -E '^(PASS|FAIL|check_levels) ' $(CHECKS)/levels_$$part.log \
	    || echo "FAIL $$part: no verdict, see $(CHECKS)/levels_$$part.log"; \
	done; \
	[ $$failed -eq 0 ]

# The bad case must fail on every target, and a report without the drop
# figure must fail too.
check-levels-selftest:
	@mkdir -p $(CHECKS)/selftest
	@if $(MAKE) --no-print-directory check-levels CHECKS=$(CHECKS)/selftest \
	  LEVELS_LANE_DB=$(LEVELS_CASE)/lane.def LEVELS_TOP_DB=$(LEVELS_CASE)/top.def \
	  LEVELS_LANE_REPORT=$(LEVELS_CASE)/lane_report.json LEVELS_TOP_REPORT=$(LEVELS_CASE)/top_report.json \
	  FLOW_HOME=$(FLOW_HOME) > $(CHECKS)/selftest/levels_bad.log 2>&1; then \
	  echo "check-levels-selftest: the bad case passed"; exit 1; fi
	@while read -r name; do \
	  grep -q "^FAIL $$name:" $(CHECKS)/selftest/levels_bad.log \
	    || { echo "check-levels-selftest: $$name did not fail on the bad case"; exit 1; }; \
	done < $(LEVELS_CASE)/expected
	@if LEVELS_PART=ir LEVELS_LANE_REPORT=$(LEVELS_CASE)/lane_report.json LEVELS_TOP_REPORT=$(LEVELS_CASE)/top_report_open.json \
	  openroad -no_init -no_splash -exit scripts/check_levels.tcl > $(CHECKS)/selftest/levels_open.log 2>&1 \
	  || ! grep -q '^FAIL ir ir_drop: rxc_top: no ir_drop_pct' $(CHECKS)/selftest/levels_open.log; then \
	  echo "check-levels-selftest: a report without ir_drop_pct did not fail"; exit 1; fi
	@echo "check-levels-selftest: the bad case fails on $$(tr '\n' ',' < $(LEVELS_CASE)/expected | sed 's/,$$//; s/,/, /g'), and a report without the drop figure fails"

# Development stand-ins for the routed levels, from the placed databases or
# those of FIXTURE_STAGE (7_grt, say): the netlist, and placement parasitics
# in place of an extraction. They are written afresh on every call and never
# rebuild the databases.
define fixture
@echo "$(1): fixture from $(FIXTURE_STAGE).odb"
@mkdir -p $(FIXTURES)/$(1)
@DESIGN=$(1) OUT_DIR=$(FIXTURES)/$(1) KIT_DIR=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
  THREADS=$(CHECKS_THREADS) CORNERS=slow FIXTURE_DB=$(BUILD)/$(1)/$(FIXTURE_STAGE).odb $($(1)_ENV) \
  openroad -no_init -no_splash -exit scripts/checks_fixture.tcl > $(FIXTURES)/$(1).log 2>&1 \
  || { tail -5 $(FIXTURES)/$(1).log; exit 1; }
endef

checks-fixtures: $(BUILD)/kit/kit.done
	$(call fixture,rxc_lane)
	$(call fixture,rxc_top)

flat-timing-placed: checks-fixtures
	@$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(CHECKS)/flat_$(FIXTURE_STAGE) \
	  FLAT_LANE_NETLIST=$(FIXTURES)/rxc_lane/rxc_lane.v FLAT_TOP_NETLIST=$(FIXTURES)/rxc_top/rxc_top.v \
	  FLAT_LANE_SPEF=$(FIXTURES)/rxc_lane/rxc_lane.spef FLAT_TOP_SPEF=$(FIXTURES)/rxc_top/rxc_top.spef

check-levels-placed:
	@$(MAKE) --no-print-directory check-levels CHECKS=$(CHECKS)/placed \
	  LEVELS_LANE_DB=$(LANE)/5_place.odb LEVELS_TOP_DB=$(TOP)/5_place.odb

# The top's core and host reset trees, each lane's rst_n, rel_hold and
# batch_written flops and the flops that take the lanes' records, from the RTL
reset-tree-check:
	@$(PYTHON_EXE) scripts/check_reset_tree.py --rtl rtl --out $(CHECKS)/reset_tree

.PHONY: flat-timing flat-timing-selftest check-levels check-levels-selftest checks-fixtures \
  flat-timing-placed check-levels-placed reset-tree-check

# Each bad case must fail on its own check: one drives all four lanes'
# rel_hold from lane 0's flop, the other gives two staging read sides one
# host reset flop.
RESET_TREE_BAD_CASE := tests/cases/reset_tree_shared_rel_hold.patch
RESET_TREE_HOST_CASE := tests/cases/reset_tree_shared_host_reset.patch

# $(call reset_tree_case,folder,patch,failing check,what the case does)
define reset_tree_case
@rm -rf $(CHECKS)/$(1)
@mkdir -p $(CHECKS)/$(1)
@cp -r rtl $(CHECKS)/$(1)/
@patch -d $(CHECKS)/$(1) -p1 -F 0 --no-backup-if-mismatch < $(2) > /dev/null \
  || { echo "reset-tree-check-selftest: $(2) does not apply"; exit 1; }
@if $(PYTHON_EXE) scripts/check_reset_tree.py --rtl $(CHECKS)/$(1)/rtl \
    --out $(CHECKS)/$(1)/out > $(CHECKS)/$(1)/check.log 2>&1; then \
  echo "reset-tree-check-selftest: $(4) was not caught"; exit 1; fi
@grep -q '^FAIL $(3)' $(CHECKS)/$(1)/check.log \
  || { echo "reset-tree-check-selftest: the check failed for another reason"; tail -n 5 $(CHECKS)/$(1)/check.log; exit 1; }
@echo "reset-tree-check-selftest: $(4) was caught"
endef

reset-tree-check-selftest:
	$(call reset_tree_case,reset_tree_bad,$(RESET_TREE_BAD_CASE),rel_hold,the shared rel_hold flop)
	$(call reset_tree_case,reset_tree_host_bad,$(RESET_TREE_HOST_CASE),reset u_staging1.host_reset_n,the shared host reset flop)

.PHONY: reset-tree-check-selftest

# Metal spacing at short edges, over the whole die of each level's final
# layout (scripts/spacing_check.drc). The flow's DRC deck, which sign-off
# runs on windows of the die, reports the minimum spacing of M1 to M3 and
# of M8 and M9 only between long edges; this check measures every gap.
# It reads the final layout of each of the four configurations: the two
# levels and their revisions with the change orders (the lane with change
# order A and the top with both). make signoff measures the revisions once
# their layouts are built.
SPACING_LEVELS ?= rxc_lane rxc_top rxc_lane_eco rxc_top_eco
SPACING_GDS_rxc_lane := $(BUILD)/rxc_lane/final.gds
SPACING_GDS_rxc_top := $(BUILD)/rxc_top/final.gds
SPACING_GDS_rxc_lane_eco = $(ECO_A)/eco.gds
SPACING_GDS_rxc_top_eco = $(ECO_TOP_OUT)/eco.gds
SPACING_OUT ?= $(CHECKS)/spacing
SPACING_THREADS ?= $(CHECKS_THREADS)
SPACING_CASES := $(CHECKS)/selftest/spacing

# $(call spacing_run,gds,folder,name): one layout; fails on a missing
# summary line or on any FAIL line
define spacing_run
mkdir -p $(2); rm -f $(2)/$(3).txt; \
timeout $(CHECKS_TIMEOUT) klayout -b -r scripts/spacing_check.drc -rd input=$(1) -rd summary=$(2)/$(3).txt \
  -rd report=$(2)/$(3).lyrdb -rd threads=$(SPACING_THREADS) > $(2)/$(3).log 2>&1; \
status=$$?; \
if ! grep -q '^spacing_check: ' $(2)/$(3).txt 2>/dev/null; then \
  echo "FAIL $(3): the check ended with status $$status before its summary, see $(2)/$(3).log"; false; \
else \
  sed 's/^/  /' $(2)/$(3).txt; ! grep -q '^FAIL ' $(2)/$(3).txt && [ $$status -eq 0 ]; \
fi
endef

spacing-check:
	@failed=0; \
	$(foreach level,$(SPACING_LEVELS),$(if $(SPACING_GDS_$(level)),,echo "spacing-check: no layout is known for $(level)"; exit 1; )) \
	for pair in $(foreach level,$(SPACING_LEVELS),$(level)=$(SPACING_GDS_$(level))); do \
	  level=$${pair%%=*}; gds=$${pair#*=}; \
	  start=$$(date +%s); \
	  echo "spacing-check: $$level, $$gds"; \
	  { $(call spacing_run,$$gds,$(SPACING_OUT),$$level); } || failed=1; \
	  echo "spacing-check: $$level done in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ $$failed -eq 0 ]
.PHONY: spacing-check

# the two levels alone, before their revisions are built (make signoff)
spacing-check-base:
	@$(MAKE) --no-print-directory spacing-check SPACING_LEVELS="rxc_lane rxc_top"
spacing-check-eco:
	@$(MAKE) --no-print-directory spacing-check SPACING_LEVELS="rxc_lane_eco rxc_top_eco"
.PHONY: spacing-check-base spacing-check-eco

# The bad layout must fail on every rule, the good one pass, a layout
# without M1 fail, and a missing layout fail.
spacing-check-selftest:
	@rm -rf $(SPACING_CASES); mkdir -p $(SPACING_CASES)
	@$(PYTHON_EXE) scripts/spacing_case.py $(SPACING_CASES)
	@if { $(call spacing_run,$(SPACING_CASES)/bad.gds,$(SPACING_CASES),bad); } > /dev/null; then \
	  echo "spacing-check-selftest: the bad layout passed"; exit 1; fi
	@for rule in M1.S.1 M2.S.1 M3.S.1 M8.S.1 M9.S.1; do \
	  grep -q "^FAIL $$rule: [1-9]" $(SPACING_CASES)/bad.txt \
	    || { echo "spacing-check-selftest: $$rule did not fail on the bad layout"; exit 1; }; \
	done
	@{ $(call spacing_run,$(SPACING_CASES)/good.gds,$(SPACING_CASES),good); } > /dev/null \
	  || { echo "spacing-check-selftest: the good layout failed, see $(SPACING_CASES)/good.txt"; exit 1; }
	@if { $(call spacing_run,$(SPACING_CASES)/bare.gds,$(SPACING_CASES),bare); } > /dev/null \
	  || ! grep -q '^FAIL M1.S.1: no shapes' $(SPACING_CASES)/bare.txt; then \
	  echo "spacing-check-selftest: a layout without M1 did not fail on M1"; exit 1; fi
	@if { $(call spacing_run,$(SPACING_CASES)/none.gds,$(SPACING_CASES),none); } > /dev/null; then \
	  echo "spacing-check-selftest: a missing layout passed"; exit 1; fi
	@echo "spacing-check-selftest: the bad layout fails on M1.S.1, M2.S.1, M3.S.1, M8.S.1 and M9.S.1, the good one passes, a layout without M1 and a missing layout fail"
.PHONY: spacing-check-selftest
