# Hand-off views of both levels for chip integration, from their final databases

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS := 1
HANDOFF_CORNERS := slow fast typical
HANDOFF_SCRIPTS := scripts/handoff_abstract.tcl scripts/handoff_netlist.tcl scripts/pin_order.tcl
HANDOFF_FLOW := flow/setup.tcl flow/parasitics.tcl flow/timing.tcl

# The final databases are named by absolute path, so that make takes them as
# they stand and never reruns the flow behind them. Every view depends on
# its level's final.odb, so a view older than the database is made again.
handoff_source = $(CURDIR)/$(BUILD)/$(1)

# A file that the final stage or the GDS rule wrote before the database it
# belongs to is stale, and gathering it stops the hand-off.
# $(call handoff_copy,source,database)
define handoff_copy
@if [ $(2) -nt $(1) ]; then \
  echo "handoff: $(1) is older than $(2), so it is stale and the level's final stage must run again"; exit 1; fi
@mkdir -p $(@D)
@cp $(1) $@.part
@mv $@.part $@
endef

# One openroad session from its own copy of the scripts, as the flow runs
# its stages.
# $(call handoff_session,level,session,script,corner,environment)
define handoff_session
@echo "$(1): hand-off $(2)"
@mkdir -p $(HANDOFF_WORK)/$(1)/logs $(@D)
@scripts=$(HANDOFF_WORK)/$(1)/scripts/$(2); rm -rf $$scripts; mkdir -p $$scripts; \
  cp flow/*.tcl $(HANDOFF_SCRIPTS) $$scripts/; \
  DESIGN=$(1) OUT_DIR=$(HANDOFF_WORK)/$(1) KIT_DIR=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$$scripts \
  THREADS=$(HANDOFF_THREADS) SDC_FILE=$($(1)_SDC) CORNERS=$(4) $($(1)_ENV) $(5) \
  openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit $$scripts/$(3) \
  > $(HANDOFF_WORK)/$(1)/logs/$(2).log 2>&1 \
  && grep -q '^\(Hand-off\|pin_order\): ' $(HANDOFF_WORK)/$(1)/logs/$(2).log \
  || { grep -E 'ERROR|Error' $(HANDOFF_WORK)/$(1)/logs/$(2).log | head -20; \
    echo "handoff: $(1) $(2) failed, see $(HANDOFF_WORK)/$(1)/logs/$(2).log"; exit 1; }
endef

# Timing model of a level at one corner, in a session with that corner
# alone. The LEF is written in the slow corner's session, as the lane's
# abstract rule does.
# $(call handoff_liberty,design,build folder,corner,block Liberty)
define handoff_liberty
$(HANDOFF)/$(1)/$(1)_$(3).lib $(if $(filter slow,$(3)),$(HANDOFF)/$(1)/$(1).lef) &: $(2)/final.odb $(2)/final.spef \
    $($(1)_SDC) $(HANDOFF_FLOW) scripts/handoff_abstract.tcl $(KIT)/kit.done $(filter %_$(3).lib,$(4))
	$$(call handoff_session,$(1),abstract_$(3),handoff_abstract.tcl,$(3),$$($(1)_handoff_$(3)_env))
	@mv $(HANDOFF)/$(1)/$(1)_$(3).lib.part $(HANDOFF)/$(1)/$(1)_$(3).lib
	$(if $(filter slow,$(3)),@mv $(HANDOFF)/$(1)/$(1).lef.part $(HANDOFF)/$(1)/$(1).lef)

$(1)_handoff_$(3)_env := HANDOFF_DB=$(2)/final.odb HANDOFF_SPEF=$(2)/final.spef BLOCK_LEFS= \
  $(if $(4),BLOCK_LIBS_$(handoff_tag_$(3))=$(filter %_$(3).lib,$(4))) HANDOFF_LIB=$(HANDOFF)/$(1)/$(1)_$(3).lib.part \
  $(if $(filter slow,$(3)),HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef.part)
endef

handoff_tag_slow := SS
handoff_tag_fast := FF
handoff_tag_typical := TT

# Views of one level: $(1) design, $(2) its build folder, $(3) the Liberty
# of the blocks it holds, by corner tag
define handoff_rules

$(HANDOFF)/$(1)/$(1).gds: $(2)/final.gds $(2)/final.odb
	$$(call handoff_copy,$(2)/final.gds,$(2)/final.odb)

$(HANDOFF)/$(1)/$(1).spef: $(2)/final.spef $(2)/final.odb
	$$(call handoff_copy,$(2)/final.spef,$(2)/final.odb)

$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/final.odb scripts/handoff_netlist.tcl
	$$(call handoff_session,$(1),netlist,handoff_netlist.tcl,slow,HANDOFF_DB=$(2)/final.odb HANDOFF_NETLIST=$$@.part)
	@mv $$@.part $$@

$(HANDOFF)/$(1)/$(1).pins.txt: $(2)/final.odb scripts/pin_order.tcl
	$$(call handoff_session,$(1),pin_order,pin_order.tcl,slow,PIN_ORDER_DB=$(2)/final.odb PIN_ORDER_FILE=$$@)
	@grep '^pin_order: ' $(HANDOFF_WORK)/$(1)/logs/pin_order.log

$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call handoff_liberty,$(1),$(2),$(corner),$(3))))

$(1)_HANDOFF_VIEWS := $(foreach suffix,.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v .spef .func.sdc .shift.sdc .pins.txt,\
  $(HANDOFF)/$(1)/$(1)$(suffix))

# checksums of the views and of the database they came from
$(HANDOFF)/$(1)/manifest.txt: $$($(1)_HANDOFF_VIEWS)
	@cd $(HANDOFF)/$(1) && sha256sum $$(notdir $$^) > manifest.txt.part
	@sha256sum $(2)/final.odb | sed 's/^/# from /' >> $$@.part
	@mv $$@.part $$@
	@echo "$(1): hand-off views in $(HANDOFF)/$(1)"

endef

HANDOFF_LANE_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF)/rxc_lane/rxc_lane_%.lib)

$(eval $(call handoff_rules,rxc_lane,$(call handoff_source,rxc_lane),))
$(eval $(call handoff_rules,rxc_top,$(call handoff_source,rxc_top),$(HANDOFF_LANE_LIBS)))

handoff: $(HANDOFF)/rxc_lane/manifest.txt $(HANDOFF)/rxc_top/manifest.txt

# The pin order script must refuse a pin off every edge or on a corner, and
# a design without signal pins, and must pass the good case.
PIN_ORDER_CASE := tests/cases/pin_order_bad

pin-order-selftest:
	@rm -rf $(HANDOFF_WORK)/selftest/pin_order
	@mkdir -p $(HANDOFF_WORK)/selftest/pin_order
	@set -e; \
	run() { \
	  PIN_ORDER_DB=$(PIN_ORDER_CASE)/$$1.def PIN_ORDER_FILE=$(HANDOFF_WORK)/selftest/pin_order/$$1.pins.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -threads 1 -no_init -no_splash -exit scripts/pin_order.tcl > $(HANDOFF_WORK)/selftest/pin_order/$$1.log 2>&1; \
	}; \
	run good || { echo "pin-order-selftest: the good case failed"; exit 1; }; \
	[ $$(wc -l < $(HANDOFF_WORK)/selftest/pin_order/good.pins.txt) -eq 5 ] \
	  || { echo "pin-order-selftest: the good case did not list its 4 pins"; exit 1; }; \
	while IFS='|' read -r name message; do \
	  if run $$name; then echo "pin-order-selftest: the $$name case passed"; exit 1; fi; \
	  grep -qF "$$message" $(HANDOFF_WORK)/selftest/pin_order/$$name.log \
	    || { echo "pin-order-selftest: the $$name case did not print: $$message"; exit 1; }; \
	  [ ! -e $(HANDOFF_WORK)/selftest/pin_order/$$name.pins.txt ] \
	    || { echo "pin-order-selftest: the $$name case left a pin order file"; exit 1; }; \
	  echo "pin-order-selftest: the $$name case fails: $$message"; \
	done < $(PIN_ORDER_CASE)/expected

.PHONY: handoff pin-order-selftest

# Change order A keeps 60 ps of setup slack on the release stall term and
# the column-update enable. The report is written by the script itself, so
# that a FAIL keeps it.
ECO_A_REPORT := $(HANDOFF)/rxc_lane/eco_a_provision.txt
ECO_A_CASE := tests/cases/eco_a_provision_bad

# $(call eco_a_session,database,parasitics,constraints,report,log)
define eco_a_session
DESIGN=rxc_lane OUT_DIR=$(HANDOFF_WORK)/rxc_lane KIT_DIR=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
  THREADS=$(HANDOFF_THREADS) SDC_FILE=$(3) CORNERS=slow $(rxc_lane_ENV) ECO_DB=$(1) ECO_SPEF=$(2) ECO_REPORT=$(4) \
  openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/eco_a_provision.tcl > $(5) 2>&1
endef

eco-a-provision: $(KIT)/kit.done
	@mkdir -p $(HANDOFF_WORK)/rxc_lane/logs $(HANDOFF)/rxc_lane
	@rm -f $(ECO_A_REPORT)
	@$(call eco_a_session,$(call handoff_source,rxc_lane)/final.odb,$(call handoff_source,rxc_lane)/final.spef,$(rxc_lane_SDC),$(ECO_A_REPORT),$(HANDOFF_WORK)/rxc_lane/logs/eco_a_provision.log); \
	status=$$?; \
	grep -E '^(ECO-A-ERROR|FLOW-ERROR|column_update_enable|release_stall|eco_a_provision)' $(HANDOFF_WORK)/rxc_lane/logs/eco_a_provision.log; \
	grep -q '^eco_a_provision: ' $(HANDOFF_WORK)/rxc_lane/logs/eco_a_provision.log \
	  || { echo "eco-a-provision: no verdict, see $(HANDOFF_WORK)/rxc_lane/logs/eco_a_provision.log"; exit 1; }; \
	exit $$status

# A lane without the assembler must stop the script before any verdict.
eco-a-provision-selftest: $(KIT)/kit.done
	@rm -rf $(HANDOFF_WORK)/selftest/eco_a
	@mkdir -p $(HANDOFF_WORK)/selftest/eco_a
	@if $(call eco_a_session,$(ECO_A_CASE)/lane.def,$(ECO_A_CASE)/lane.spef,$(ECO_A_CASE)/func.sdc,$(HANDOFF_WORK)/selftest/eco_a/report.txt,$(HANDOFF_WORK)/selftest/eco_a/run.log); then \
	  echo "eco-a-provision-selftest: the bad case passed"; exit 1; fi
	@grep -qxF "$$(cat $(ECO_A_CASE)/expected)" $(HANDOFF_WORK)/selftest/eco_a/run.log \
	  || { echo "eco-a-provision-selftest: the bad case did not print: $$(cat $(ECO_A_CASE)/expected)"; exit 1; }
	@[ ! -e $(HANDOFF_WORK)/selftest/eco_a/report.txt ] \
	  || { echo "eco-a-provision-selftest: the bad case left a report"; exit 1; }
	@echo "eco-a-provision-selftest: the bad case fails: $$(cat $(ECO_A_CASE)/expected)"

.PHONY: eco-a-provision eco-a-provision-selftest

# README picture of the routed top: lanes with their register files, the
# staging macros, the bands' cells and the top's M6 and M7 wires
README_IMAGE ?= $(TOP)/readme.png
README_IMAGE_WIDTH := 1600

$(README_IMAGE): $(call handoff_source,rxc_top)/final.def $(call handoff_source,rxc_lane)/final.def \
    $(call handoff_source,rxc_top)/final.odb $(call handoff_source,rxc_lane)/final.odb \
    flow/readme_image.py $(HANDOFF)/rxc_lane/rxc_lane.lef
	@for level in rxc_top rxc_lane; do \
	  if [ $(CURDIR)/$(BUILD)/$$level/final.odb -nt $(CURDIR)/$(BUILD)/$$level/final.def ]; then \
	    echo "readme image: the DEF of $$level is older than its database, so it is stale"; exit 1; fi; \
	done
	@echo "rxc_top: README picture"
	@mkdir -p $(@D) $(HANDOFF_WORK)/rxc_top/logs
	@$(PYTHON_EXE) flow/readme_image.py $(call handoff_source,rxc_top)/final.def $(call handoff_source,rxc_lane)/final.def \
	  $(@D)/readme.part.png $(README_IMAGE_WIDTH) $(IMAGE_LEFS) $(HANDOFF)/rxc_lane/rxc_lane.lef \
	  > $(HANDOFF_WORK)/rxc_top/logs/readme_image.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/rxc_top/logs/readme_image.log; exit 1; }
	@mv $(@D)/readme.part.png $@
	@tail -2 $(HANDOFF_WORK)/rxc_top/logs/readme_image.log

top-readme-image: $(README_IMAGE)

.PHONY: top-readme-image

# A GDS older than its database must stop the gathering. The stale pair is
# made with touch in a build folder of its own.
handoff-stale-selftest:
	@rm -rf $(HANDOFF_WORK)/selftest/stale
	@mkdir -p $(HANDOFF_WORK)/selftest/stale/rxc_lane
	@touch -d '2000-01-01' $(HANDOFF_WORK)/selftest/stale/rxc_lane/final.gds
	@touch $(HANDOFF_WORK)/selftest/stale/rxc_lane/final.odb
	@if $(MAKE) --no-print-directory BUILD=$(HANDOFF_WORK)/selftest/stale \
	  $(HANDOFF_WORK)/selftest/stale/handoff/rxc_lane/rxc_lane.gds > $(HANDOFF_WORK)/selftest/stale/run.log 2>&1; then \
	  echo "handoff-stale-selftest: a stale GDS was gathered"; exit 1; fi
	@grep -q 'so it is stale' $(HANDOFF_WORK)/selftest/stale/run.log \
	  || { echo "handoff-stale-selftest: the stale GDS failed for another reason, see $(HANDOFF_WORK)/selftest/stale/run.log"; exit 1; }
	@echo "handoff-stale-selftest: a GDS older than its database stops the hand-off"

handoff-selftest: pin-order-selftest eco-a-provision-selftest handoff-stale-selftest

.PHONY: handoff-stale-selftest handoff-selftest
