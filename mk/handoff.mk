# Hand-off views of both levels for chip integration, from their final databases

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS := 1
HANDOFF_CORNERS := slow fast typical
HANDOFF_SCRIPTS := scripts/handoff_abstract.tcl scripts/handoff_netlist.tcl scripts/pin_order.tcl
HANDOFF_FLOW := flow/setup.tcl flow/parasitics.tcl flow/timing.tcl

# The final databases are named by absolute path, so that make takes them as
# they stand and never reruns the flow behind them. Every view depends on a
# content stamp of its level's final files, so a view is made again when
# their content changes, not their dates.
handoff_source = $(CURDIR)/$(BUILD)/$(1)

# A file that is not the one the final stage or the GDS rule wrote with the
# rest is stale, and gathering it stops the hand-off: final.sha256 lists the
# final stage's files and final.gds.sha256 the DEF that the GDS came from.
# $(call handoff_stamp,view name,build folder)
define handoff_stamp
$(HANDOFF_WORK)/$(1)/source.hash: FORCE
	@mkdir -p $$(@D)
	@cd $(2) 2>/dev/null && [ -f final.sha256 ] && sha256sum --quiet --strict -c final.sha256 > /dev/null 2>&1 \
	  || { echo "handoff: the files of $(2) do not match their final.sha256, so they are stale and the level's final stage must run again"; exit 1; }
	@cd $(2) && [ -f final.gds.sha256 ] && sha256sum --quiet --strict -c final.gds.sha256 > /dev/null 2>&1 \
	  || { echo "handoff: $(2)/final.gds was not streamed from the final.def beside it, so it is stale and the level's GDS must be made again"; exit 1; }
	@$$(STAMP) $$@ '' $(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.spef $(2)/final.gds
endef

# $(call handoff_copy,source)
define handoff_copy
@mkdir -p $(@D)
@cp $(1) $@.part
@mv $@.part $@
endef

# One openroad session from its own copy of the scripts, as the flow runs
# its stages.
# $(call handoff_session,level,session,script,corner,environment,view name)
define handoff_session
@echo "$(or $(6),$(1)): hand-off $(2)"
@mkdir -p $(HANDOFF_WORK)/$(or $(6),$(1))/logs $(@D)
@scripts=$(HANDOFF_WORK)/$(or $(6),$(1))/scripts/$(2); rm -rf $$scripts; mkdir -p $$scripts; \
  cp flow/*.tcl $(HANDOFF_SCRIPTS) $$scripts/; \
  DESIGN=$(1) OUT_DIR=$(HANDOFF_WORK)/$(or $(6),$(1)) KIT_DIR=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$$scripts \
  THREADS=$(HANDOFF_THREADS) SDC_FILE=$($(1)_SDC) CORNERS=$(4) $($(1)_ENV) $(5) \
  openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit $$scripts/$(3) \
  > $(HANDOFF_WORK)/$(or $(6),$(1))/logs/$(2).log 2>&1 \
  && grep -q '^\(Hand-off\|pin_order\): ' $(HANDOFF_WORK)/$(or $(6),$(1))/logs/$(2).log \
  || { grep -E 'ERROR|Error' $(HANDOFF_WORK)/$(or $(6),$(1))/logs/$(2).log | head -20; \
    echo "handoff: $(or $(6),$(1)) $(2) failed, see $(HANDOFF_WORK)/$(or $(6),$(1))/logs/$(2).log"; exit 1; }
endef

# Timing model of a level at one corner, in a session with that corner
# alone. The LEF is written in the slow corner's session, as the lane's
# abstract rule does.
# $(call handoff_liberty,design,build folder,corner,block Liberty,view name)
define handoff_liberty
$(HANDOFF)/$(5)/$(1)_$(3).lib $(if $(filter slow,$(3)),$(HANDOFF)/$(5)/$(1).lef) &: $(HANDOFF_WORK)/$(5)/source.hash \
    $($(1)_SDC) $(HANDOFF_FLOW) scripts/handoff_abstract.tcl $(KIT)/kit.done $(filter %_$(3).lib,$(4))
	$$(call handoff_session,$(1),abstract_$(3),handoff_abstract.tcl,$(3),$$($(5)_handoff_$(3)_env),$(5))
	@mv $(HANDOFF)/$(5)/$(1)_$(3).lib.part $(HANDOFF)/$(5)/$(1)_$(3).lib
	$(if $(filter slow,$(3)),@mv $(HANDOFF)/$(5)/$(1).lef.part $(HANDOFF)/$(5)/$(1).lef)

$(5)_handoff_$(3)_env := HANDOFF_DB=$(2)/final.odb HANDOFF_SPEF=$(2)/final.spef BLOCK_LEFS= \
  $(if $(4),BLOCK_LIBS_$(handoff_tag_$(3))=$(filter %_$(3).lib,$(4))) HANDOFF_LIB=$(HANDOFF)/$(5)/$(1)_$(3).lib.part \
  $(if $(filter slow,$(3)),HANDOFF_LEF=$(HANDOFF)/$(5)/$(1).lef.part)
endef

handoff_tag_slow := SS
handoff_tag_fast := FF
handoff_tag_typical := TT

# Views of one level: $(1) design, $(2) its build folder, $(3) the Liberty
# of the blocks it holds, by corner tag, $(4) the revision's view name
# (the design's name for the base revision)
define handoff_rules

$(call handoff_stamp,$(4),$(2))

$(HANDOFF)/$(4)/$(1).gds: $(HANDOFF_WORK)/$(4)/source.hash
	$$(call handoff_copy,$(2)/final.gds)

$(HANDOFF)/$(4)/$(1).spef: $(HANDOFF_WORK)/$(4)/source.hash
	$$(call handoff_copy,$(2)/final.spef)

$(HANDOFF)/$(4)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF)/$(4)/$(1).v: $(HANDOFF_WORK)/$(4)/source.hash scripts/handoff_netlist.tcl
	$$(call handoff_session,$(1),netlist,handoff_netlist.tcl,slow,HANDOFF_DB=$(2)/final.odb HANDOFF_NETLIST=$$@.part,$(4))
	@mv $$@.part $$@

$(HANDOFF)/$(4)/$(1).pins.txt: $(HANDOFF_WORK)/$(4)/source.hash scripts/pin_order.tcl
	$$(call handoff_session,$(1),pin_order,pin_order.tcl,slow,PIN_ORDER_DB=$(2)/final.odb PIN_ORDER_FILE=$$@,$(4))
	@grep '^pin_order: ' $(HANDOFF_WORK)/$(4)/logs/pin_order.log

$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call handoff_liberty,$(1),$(2),$(corner),$(3),$(4))))

$(4)_HANDOFF_VIEWS := $(foreach suffix,.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v .spef .func.sdc .shift.sdc .pins.txt,\
  $(HANDOFF)/$(4)/$(1)$(suffix))

# checksums of the views and of the database they came from
$(HANDOFF)/$(4)/manifest.txt: $$($(4)_HANDOFF_VIEWS)
	@cd $(HANDOFF)/$(4) && sha256sum $$(notdir $$^) > manifest.txt.part
	@sha256sum $(2)/final.odb | sed 's/^/# from /' >> $$@.part
	@mv $$@.part $$@
	@echo "$(4): hand-off views in $(HANDOFF)/$(4)"

endef

HANDOFF_LANE_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF)/rxc_lane/rxc_lane_%.lib)

$(eval $(call handoff_rules,rxc_lane,$(call handoff_source,rxc_lane),,rxc_lane))
$(eval $(call handoff_rules,rxc_top,$(call handoff_source,rxc_top),$(HANDOFF_LANE_LIBS),rxc_top))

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

$(README_IMAGE): $(HANDOFF_WORK)/rxc_top/source.hash $(HANDOFF_WORK)/rxc_lane/source.hash \
    flow/readme_image.py $(HANDOFF)/rxc_lane/rxc_lane.lef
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

# A GDS streamed from another DEF than the one beside it must stop the
# gathering, and so must a final file that its final.sha256 does not match.
# Each case is a build folder of its own with stand-in files; the good case
# must pass the check.
STALE_SELFTEST := $(HANDOFF_WORK)/selftest/stale
handoff-stale-selftest:
	@rm -rf $(STALE_SELFTEST)
	@set -e; \
	make_case() { \
	  dir=$(STALE_SELFTEST)/$$1/rxc_lane; mkdir -p $$dir; \
	  for file in odb def v spef; do echo "$$1 $$file" > $$dir/final.$$file; done; \
	  echo "$$1 gds" > $$dir/final.gds; \
	  (cd $$dir && sha256sum final.def final.gds > final.gds.sha256 && sha256sum final.odb final.def final.v final.spef > final.sha256); \
	}; \
	run() { \
	  $(MAKE) --no-print-directory BUILD=$(STALE_SELFTEST)/$$1 HANDOFF_WORK=$(STALE_SELFTEST)/$$1/work \
	    $(STALE_SELFTEST)/$$1/work/rxc_lane/source.hash > $(STALE_SELFTEST)/$$1.log 2>&1; \
	}; \
	make_case good; \
	run good || { echo "handoff-stale-selftest: the good case failed, see $(STALE_SELFTEST)/good.log"; exit 1; }; \
	make_case other_def; \
	echo "a later def" > $(STALE_SELFTEST)/other_def/rxc_lane/final.def; \
	(cd $(STALE_SELFTEST)/other_def/rxc_lane && sha256sum final.odb final.def final.v final.spef > final.sha256); \
	make_case changed_spef; \
	echo "another spef" > $(STALE_SELFTEST)/changed_spef/rxc_lane/final.spef; \
	for name in other_def changed_spef; do \
	  if run $$name; then echo "handoff-stale-selftest: the $$name case was gathered"; exit 1; fi; \
	  grep -Eq 'so (it is|they are) stale' $(STALE_SELFTEST)/$$name.log \
	    || { echo "handoff-stale-selftest: the $$name case failed for another reason, see $(STALE_SELFTEST)/$$name.log"; exit 1; }; \
	  echo "handoff-stale-selftest: the $$name case fails: $$(grep -o 'handoff: .*' $(STALE_SELFTEST)/$$name.log | head -1)"; \
	done

handoff-selftest: pin-order-selftest eco-a-provision-selftest handoff-stale-selftest

.PHONY: handoff-stale-selftest handoff-selftest
