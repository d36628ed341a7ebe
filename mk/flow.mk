# Implementation flow of rxc_lane and rxc_top, one openroad or yosys run a stage

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS := 8
export TMPDIR := /tmp

KIT := $(BUILD)/kit
RTL := $(sort $(wildcard rtl/*.sv))
STAMP := flow/stamp.sh

FORCE:

# Tool versions join every stamp, so a new tool reruns the flow.
TOOLS := $(shell yosys -V 2>/dev/null | head -1) $(shell openroad -version 2>/dev/null | head -1)

# kit copies: gunzipped Liberty at all three corners
KIT_GZ := $(foreach vt,L R SL,$(foreach corner,SS TT FF,$(foreach group,AO OA SIMPLE,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(corner)_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(corner)_nldm_220122.lib.gz))

$(KIT)/stamp.hash: FORCE
	@$(STAMP) $@ "$(TOOLS)" $(KIT_GZ)

$(KIT)/kit.done: $(KIT)/stamp.hash
	@echo "kit: gunzip $(words $(KIT_GZ)) Liberty files"
	@mkdir -p $(KIT)/lib
	@for file in $(KIT_GZ); do gunzip -c $$file > $(KIT)/lib/$$(basename $$file .gz); done
	@touch $@

PYTHON_EXE ?= python3
IMAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

GDS_LEFS := $(IMAGE_LEFS)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Settings of each level, by stage

rxc_lane_PERIOD_PS := 943
# The lane's register proof against the RTL failed on synthesis's recoding of
# the output queue's state machine (runs/second_pass.rst), so the lane keeps
# the RTL encoding (SYNTH_FSM=0). It also keeps flops that only ever load a
# constant bit, which opt_dff otherwise removes (SYNTH_KEEPDC=1). With both,
# every register of the lane is proved (runs/lane_proof.rst).
rxc_lane_SYNTH_ENV := SYNTH_FSM=0 SYNTH_KEEPDC=1
rxc_lane_SDC ?= constraints/rxc_lane.func.sdc
rxc_lane_DIE := 244 122
rxc_lane_IMAGE := 900 M4,M5
rxc_lane_ENV := CORE_MARGIN=2.16 CHANNEL_WIDTH=10 NORTH_MACRO_X=60 MACRO_HALO=1.08 TAP_DISTANCE=25 \
  STRAP_WIDTH=0.12 STRAP_SPACING=0.072 STRAP_PITCH=5.4 STRAP_OFFSET=1.2 NORTH_STRAP_PITCH=1.8 \
  POCKET_WIDTH=12 PIN_LAYERS_H=M4 PIN_LAYERS_V=M5 SIGNAL_LAYERS="M2 M3 M4 M5" PLACE_DENSITY=0.55 \
  SCAN_CHAINS="core_clk 0 8"
# Each register file's clock pins get a buffer of their own, fed from the net
# above the leaf of the nearest flop, so that their load does not slow that
# leaf, and the input ports' capture flops that run late are clocked two
# levels higher (runs/sixth_pass_lane.rst). A flop more than 30 um from its
# leaf buffer moves to a leaf of its tree at most half as far: the lane's one
# clock slew miss, rel_data[83], hung on a leaf whose buffer stood 31 um away
# with another leaf's 6 um off; a tree-stage trial moved that flop alone
# (runs/thirteenth_pass.rst).
rxc_lane_CTS_ENV := CTS_OPTIONS="" MACRO_CLOCK_BUFFERS=parent PORT_CLOCK_LIFT=5 CLOCK_FAR_SINK=30
# More of M2 and M3 is held back and less of M5, and every net is routed
# again after the repair on the routes (runs/sixth_pass_lane.rst).
rxc_lane_ROUTE_ENV := ROUTE_ADJUSTMENT=0.2 ROUTE_LAYER_ADJUSTMENTS="M2 0.45 M3 0.3 M5 0.1" \
  ROUTE_CONGESTION_ITERATIONS=100 ROUTE_REROUTE=full
# The lane's detailed route runs until it leaves no violation, or for the
# router's 64 passes. Bounded to four passes, it left hundreds of
# violations in the final layout, which had M1 to M3 gaps under 18 nm that
# the flow's DRC deck does not report; the route run to no violation has
# none (make spacing-check, runs/twentieth_pass.rst).
rxc_lane_DRT_ENV :=
# The repair stage routes the whole level again from the guides, as the top
# does (REPAIR_ROUTE_TRIES=0). A route of the changed nets among the
# standing wires, with the nets of the cells beside the changed ones
# destroyed as well (REPAIR_ROUTE_TRIES=2), stopped on scan input pins of
# untouched flops without access (DRT-1231) in the third pass of each of
# its two tries, about 1 h 10 min into each; the twentieth pass's first
# try stopped so in its first pass (runs/twenty_first_pass.rst).
# The lane takes no repair round on the stage's global route: on the
# sixteenth pass's route the nets that the repair changed read -10.0 ps on
# their placement estimate and -26.2 ps on that global route, and one round
# there (124 cells) left -30.4 ps (runs/sixteenth_pass.rst).
rxc_lane_REPAIR_ENV := REPAIR_ROUTE_TRIES=0

rxc_top_PERIOD_PS := 943
rxc_top_SDC ?= constraints/rxc_top.func.sdc
rxc_top_BLOCKS := rxc_lane
rxc_top_IMAGE := 1400 M4
rxc_top_DIE := 1044 174
rxc_top_ENV := CORE_MARGIN=2.16 CHANNEL_WIDTH=10 MACRO_HALO=1.08 TAP_DISTANCE=25 \
  LANE_X=16 LANE_PITCH=256 LANE_Y=38 STAGING_X=118 \
  STRAP_WIDTH=0.12 STRAP_SPACING=0.072 STRAP_PITCH=5.4 STRAP_OFFSET=1.2 \
  MESH_WIDTH=1.6 MESH_PITCH=5.4 VIA_ROWS=4 BUMP_PITCH=43.2 BUMP_ROW_PITCH=36 BUMP_PAD=16 \
  TRUNK_MARGIN=2 TRUNK_GCELL=0.57 \
  SCAN_CHAINS="core_clk 32 2 host_clk 34 2" \
  PIN_LAYERS_H=M4 PIN_LAYERS_V="M5 M7" SIGNAL_LAYERS="M2 M3 M4 M5 M6 M7" PLACE_DENSITY=0.55 \
  BLOCK_LEFS=$(LANE)/abstract/rxc_lane.lef \
  BLOCK_LIBS_SS=$(LANE)/abstract/rxc_lane_slow.lib \
  BLOCK_LIBS_FF=$(LANE)/abstract/rxc_lane_fast.lib \
  BLOCK_LIBS_TT=$(LANE)/abstract/rxc_lane_typical.lib
# The tree keeps no non-default rules, which global routing otherwise drops
# net by net, beginning its iterations again each time (runs/fourth_pass.rst).
# The lanes' clock pins hang on a repeated tree of their own from the port,
# and the bands' registers on 16 taps a band at the ends of a binary tree of
# repeaters, each tap and gate then delayed to the latest tap's arrival
# (flow/cts.tcl, runs/sixth_pass.rst). The staging macros hang on the leaf
# whose buffer stands nearest, among those of the flops within 150 um, and a
# flop more than 60 um from its leaf buffer moves to a nearer leaf of its
# tree (runs/twelfth_pass.rst).
rxc_top_CTS_ENV := CTS_OPTIONS="-apply_ndr none" MACRO_CLOCK_BUFFERS=1 \
  LANE_CLOCK_TREE=1 LANE_CLOCK_SPACING=130 LANE_CLOCK_BUFFER=BUFx24_ASAP7_75t_L \
  CLOCK_TAPS="16 166 20" CLOCK_TAP_SPACING=80 CLOCK_DELAY_STEP=25 \
  MACRO_CLOCK_LEAF=nearest MACRO_LEAF_RADIUS=150 CLOCK_FAR_SINK=60 \
  HOLD_CELLS="HB1xp67 HB2xp67 HB3xp67 HB4xp67"
# The holding buffers stand above their lanes and the rotated word runs in
# trunks over them, at heights clear of the supply stacks' M6 pads
# (flow/gpl_rxc_top.tcl; TRUNK_MARGIN, TRUNK_GCELL above). Nothing is held
# back on M6 and M7, which carry the trunks (ROUTE_ADJUSTMENT_UPPER). Six
# congestion iterations: twenty took the overflow lower but moved the trunks
# into the north band on M2 and M3 (runs/fourth_pass.rst,
# runs/fifth_pass.rst). Overflow stays allowed, with no repair on the routes'
# estimates. The detailed route is bounded to three passes (DRT_ENV, read by
# the detailed route alone). The center trunks' guides are drawn along their
# own rows after the global route (TRUNK_GUIDES, flow/trunk_guides.tcl),
# since the global route sent the lower ones along the lanes' lower edge
# (runs/twelfth_pass.rst).
rxc_top_ROUTE_ENV := ROUTE_ADJUSTMENT=0.2 ROUTE_ADJUSTMENT_UPPER=0.0 ROUTE_CONGESTION_ITERATIONS=6 ROUTE_ALLOW_CONGESTION=1 ROUTE_REPAIR=0 \
  TRUNK_GUIDES=1
rxc_top_DRT_ENV := ROUTE_END_ITERATION=3
# The tenth pass's repair left hold at -1.3 ps on its estimate where
# sign-off read -29.4 ps. A margin of 25 ps put 11,400 endpoints in repair,
# which ran out of hold buffers at 2% (RSZ-0060) after 90 minutes, so the
# top keeps the lane's 10 ps (runs/twelfth_pass.rst). The route of the
# changed nets stopped twice at pins without access (DRT-1231), each stop
# leaving its partial wires behind, and the third start diverged, so the
# top's repair routes in full from the guides at once (REPAIR_ROUTE_TRIES,
# runs/thirteenth_pass.rst). With slew and load repaired first, the hold
# repair needed 1,268 buffers, over the default 2% of the instances, where
# it had needed 58 without; the top allows 5% (REPAIR_HOLD_BUFFERS).
# The first repair round times the nets it changes on their placement
# estimate: -56.0 ps on the thirteenth pass's top, where the same nets read
# -496.8 ps on the stage's own global route and -314.4 ps routed. One more
# round timed on the global route took that to -273.0 ps (TNS -113.8 to
# -97.0 ns); a second round read -333.7 ps, since each round's own changes
# are again estimated from their placement (runs/fourteenth_pass.rst).
rxc_top_REPAIR_ENV := REPAIR_HOLD_MARGIN=10 REPAIR_ROUTE_TRIES=0 REPAIR_HOLD_BUFFERS=5 REPAIR_GLOBAL_ROUNDS=1
rxc_top_REPAIR_FILES := flow/repair_rounds.tcl flow/repair_estimate.tcl flow/merge_spef.py
rxc_top_BLOCK_GDS := $(LANE)/final.gds
rxc_top_BLOCK_VIEWS := $(LANE)/abstract/rxc_lane.lef $(LANE)/abstract/rxc_lane_slow.lib \
  $(LANE)/abstract/rxc_lane_fast.lib $(LANE)/abstract/rxc_lane_typical.lib

# Stage rules of one level: $(1) design, $(2) build folder, $(3) make prefix
define level_rules

$(2)/stamps/synth.hash: $(KIT)/kit.done FORCE
	@$$(STAMP) $$@ '$$(TOOLS) $$($(1)_PERIOD_PS) $$($(1)_BLOCKS) $$($(1)_SYNTH_ENV)' flow/synth.tcl flow/abc_speed.script $$(RTL)

$(2)/1_synth.v: $(2)/stamps/synth.hash
	@echo "$(1): synthesis"
	@mkdir -p $(2)/logs
	@start=$$$$(date +%s); \
	  DESIGN=$(1) OUT_DIR=$(2) KIT_DIR=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
	  CLOCK_PERIOD_PS=$$($(1)_PERIOD_PS) BLOCKS="$$($(1)_BLOCKS)" $$($(1)_SYNTH_ENV) \
	  yosys -q -l $(2)/logs/1_synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -20 $(2)/logs/1_synth.log; exit 1; }; \
	  echo "1_synth $$$$(( $$$$(date +%s) - start )) s" >> $(2)/logs/times.txt
	@cat $(2)/reports/synth_stat.txt

$(2)/stamps/floorplan.hash: $(2)/1_synth.v $$($(1)_BLOCK_VIEWS) FORCE
	@$$(STAMP) $$@ '$$(TOOLS) $$($(1)_DIE) $$($(1)_ENV)' flow/setup.tcl flow/floorplan.tcl \
	  flow/floorplan_$(1).tcl flow/scan_swap.tcl $(2)/1_synth.v $$(filter %.lef,$$($(1)_BLOCK_VIEWS))

$(2)/2_floorplan.odb: $(2)/stamps/floorplan.hash
	$$(call openroad,$(1),$(2),floorplan,2_floorplan)

$(2)/stamps/pdn.hash: $(2)/2_floorplan.odb FORCE
	@$$(STAMP) $$@ '$$(TOOLS) $$($(1)_ENV)' flow/setup.tcl flow/pdn.tcl flow/pdn_$(1).tcl $(2)/2_floorplan.odb

$(2)/3_pdn.odb: $(2)/stamps/pdn.hash
	$$(call openroad,$(1),$(2),pdn,3_pdn)

$(2)/stamps/gpl.hash: $(2)/3_pdn.odb $$($(1)_BLOCK_VIEWS) FORCE
	@$$(STAMP) $$@ '$$(TOOLS) $$($(1)_ENV)' flow/setup.tcl flow/parasitics.tcl flow/timing.tcl \
	  flow/gpl.tcl $$(wildcard flow/gpl_$(1).tcl) flow/scan_stitch.tcl $(2)/3_pdn.odb $$($(1)_SDC) $$(filter %slow.lib,$$($(1)_BLOCK_VIEWS))

$(2)/4_gpl.odb: $(2)/stamps/gpl.hash
	$$(call openroad,$(1),$(2),gpl,4_gpl,slow)

$(2)/stamps/place.hash: $(2)/4_gpl.odb $$($(1)_BLOCK_VIEWS) FORCE
	@$$(STAMP) $$@ '$$(TOOLS) $$($(1)_ENV)' flow/setup.tcl flow/parasitics.tcl flow/timing.tcl \
	  flow/dpl.tcl $(2)/4_gpl.odb $$($(1)_SDC) $$(filter %.lib,$$($(1)_BLOCK_VIEWS))

$(2)/5_place.odb: $(2)/stamps/place.hash
	$$(call openroad,$(1),$(2),dpl,5_place,slow fast)

$(2)/stamps/cts.hash: $(2)/5_place.odb $$($(1)_BLOCK_VIEWS) FORCE
	@$$(STAMP) $$@ '$$(TOOLS) $$($(1)_ENV) $$($(1)_CTS_ENV)' flow/setup.tcl flow/parasitics.tcl flow/timing.tcl \
	  flow/cts.tcl $(2)/5_place.odb $$($(1)_SDC) $$(filter %.lib,$$($(1)_BLOCK_VIEWS))

$(2)/6_cts.odb: $(2)/stamps/cts.hash
	$$(call openroad,$(1),$(2),cts,6_cts,slow fast)

$(2)/stamps/grt.hash: $(2)/6_cts.odb $$($(1)_BLOCK_VIEWS) FORCE
	@$$(STAMP) $$@ '$$(TOOLS) $$($(1)_ENV) $$($(1)_ROUTE_ENV)' flow/setup.tcl flow/parasitics.tcl flow/timing.tcl \
	  flow/grt.tcl flow/trunk_guides.tcl $(2)/6_cts.odb $$($(1)_SDC) $$(filter %.lib,$$($(1)_BLOCK_VIEWS))

$(2)/7_grt.odb: $(2)/stamps/grt.hash
	$$(call openroad,$(1),$(2),grt,7_grt,slow fast)

$(2)/stamps/route.hash: $(2)/7_grt.odb FORCE
	@$$(STAMP) $$@ '$$(TOOLS) $$($(1)_ENV) $$($(1)_ROUTE_ENV) $$($(1)_DRT_ENV)' flow/setup.tcl flow/drt.tcl $(2)/7_grt.odb

$(2)/8_route.odb: $(2)/stamps/route.hash
	$$(call openroad,$(1),$(2),drt,8_route)

# The last setup and hold misses are repaired on the extracted route, and
# the changed nets routed again (flow/route_repair.tcl).
$(2)/stamps/repair.hash: $(2)/8_route.odb $$($(1)_BLOCK_VIEWS) FORCE
	@$$(STAMP) $$@ '$$(TOOLS) $$($(1)_ENV) $$($(1)_ROUTE_ENV) $$($(1)_DRT_ENV) $$($(1)_REPAIR_ENV)' flow/setup.tcl flow/parasitics.tcl flow/timing.tcl \
	  flow/route_extract.tcl flow/route_repair.tcl flow/eco_route.tcl flow/trunk_guides.tcl $$($(1)_REPAIR_FILES) \
	  $(2)/8_route.odb $$($(1)_SDC) $$(filter %.lib,$$($(1)_BLOCK_VIEWS))

$(2)/8_repair.odb: $(2)/stamps/repair.hash
	$$(call openroad,$(1),$(2),route_extract,8_route_extract)
	$$(call openroad,$(1),$(2),route_repair,8_repair,slow fast,$$($(1)_REPAIR_ENV))

$(2)/stamps/final.hash: $(2)/8_repair.odb $$($(1)_BLOCK_VIEWS) FORCE
	@$$(STAMP) $$@ '$$(TOOLS) $$($(1)_ENV)' flow/setup.tcl flow/parasitics.tcl flow/timing.tcl \
	  flow/final.tcl $(2)/8_repair.odb $$($(1)_SDC) $$(filter %.lib,$$($(1)_BLOCK_VIEWS))

# The final stage's files get a checksum list of their own, so that a file
# left from another run can be told by its content (the hand-off checks it).
$(2)/final.odb: $(2)/stamps/final.hash
	$$(call openroad,$(1),$(2),final,9_final,slow fast)
	@cd $(2) && sha256sum final.odb final.def final.v final.spef > final.sha256.part && mv final.sha256.part final.sha256

# The GDS and the picture are redone when the content of the DEF, the
# scripts or the layouts they read changes. KLayout takes the format from
# the file name, so the partial file ends in .gds. final.gds.sha256 names
# the DEF that the GDS was streamed from.
$(2)/stamps/gds.hash: $(2)/final.odb $$($(1)_BLOCK_GDS) FORCE
	@$$(STAMP) $$@ '$$(TOOLS)' flow/gds.py $(2)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(GDS_LEFS) $$(filter %.lef,$$($(1)_BLOCK_VIEWS)) $$(GDS_CELLS) $$($(1)_BLOCK_GDS)

$(2)/final.gds: $(2)/stamps/gds.hash
	@echo "$(1): GDS"
	@$$(PYTHON_EXE) flow/gds.py $(1) $(2)/final.def $(2)/final.part.gds $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  "$$(GDS_LEFS) $$(filter %.lef,$$($(1)_BLOCK_VIEWS))" "$$(GDS_CELLS) $$($(1)_BLOCK_GDS)" 'fakeregfile_.*' \
	  > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; rm -f $(2)/final.part.gds; exit 1; }
	@mv $(2)/final.part.gds $$@
	@cd $(2) && sha256sum final.def final.gds > final.gds.sha256.part && mv final.gds.sha256.part final.gds.sha256

$(2)/stamps/png.hash: $(2)/final.odb FORCE
	@$$(STAMP) $$@ '$$($(1)_IMAGE)' flow/image.py $(2)/final.def $$(IMAGE_LEFS) $$(filter %.lef,$$($(1)_BLOCK_VIEWS))

$(2)/final.png: $(2)/stamps/png.hash
	@echo "$(1): picture"
	@$$(PYTHON_EXE) flow/image.py $(2)/final.def $$@ $$($(1)_IMAGE) $$(IMAGE_LEFS) $$(filter %.lef,$$($(1)_BLOCK_VIEWS))

$(2)/stamps/place_png.hash: $(2)/5_place.odb FORCE
	@$$(STAMP) $$@ '$$($(1)_IMAGE)' flow/write_def.tcl flow/image.py $(2)/5_place.odb $$(IMAGE_LEFS) $$(filter %.lef,$$($(1)_BLOCK_VIEWS))

$(2)/5_place.png: $(2)/stamps/place_png.hash
	@echo "$(1): picture"
	@ODB_FILE=$(2)/5_place.odb DEF_FILE=$(2)/5_place.def openroad -no_init -no_splash -exit flow/write_def.tcl > $(2)/logs/write_def.log 2>&1
	@$$(PYTHON_EXE) flow/image.py $(2)/5_place.def $$@ $$($(1)_IMAGE) $$(IMAGE_LEFS) $$(filter %.lef,$$($(1)_BLOCK_VIEWS))

$(3)-synth: $(2)/1_synth.v
$(3)-floorplan: $(2)/2_floorplan.odb
$(3)-pdn: $(2)/3_pdn.odb
$(3)-gpl: $(2)/4_gpl.odb
$(3)-place: $(2)/5_place.odb
$(3)-cts: $(2)/6_cts.odb
$(3)-grt: $(2)/7_grt.odb
$(3)-route: $(2)/8_route.odb
$(3)-repair: $(2)/8_repair.odb
$(3)-final: $(2)/final.odb $(2)/final.gds $(2)/final.png
$(3)-image: $(2)/5_place.png
.PHONY: $(3)-synth $(3)-floorplan $(3)-pdn $(3)-gpl $(3)-place $(3)-cts $(3)-grt $(3)-route $(3)-repair $(3)-final $(3)-image

endef

# $(call openroad,design,folder,script,log,corners)
# Each stage runs from its own copy of the scripts, because openroad reads
# its script as it goes: an edit during a stage is executed by that stage.
define openroad
@echo "$(1): $(4)"
@mkdir -p $(2)/logs
@start=$$(date +%s); scripts=$(2)/scripts/$(4); rm -rf $$scripts; mkdir -p $$scripts; cp flow/*.tcl flow/*.py $$scripts/; \
  DESIGN=$(1) OUT_DIR=$(2) KIT_DIR=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$$scripts THREADS=$(THREADS) \
  DIE_WIDTH=$(word 1,$($(1)_DIE)) DIE_HEIGHT=$(word 2,$($(1)_DIE)) SDC_FILE=$($(1)_SDC) \
  CORNERS="$(if $(5),$(5),slow)" $($(1)_ENV) $($(1)_CTS_ENV) $($(1)_ROUTE_ENV) $($(1)_DRT_ENV) $(6) \
  openroad -no_init -no_splash -exit $$scripts/$(3).tcl > $(2)/logs/$(4).log 2>&1 \
  || { grep -E "FLOW-ERROR|ERROR|Error" $(2)/logs/$(4).log | head -20; tail -5 $(2)/logs/$(4).log; exit 1; }; \
  echo "$(4) $$(( $$(date +%s) - start )) s" >> $(2)/logs/times.txt
endef

$(eval $(call level_rules,rxc_lane,$(LANE),lane))
$(eval $(call level_rules,rxc_top,$(TOP),top))

# Lane abstract for the top: LEF and one Liberty a corner, each written in a
# session with only that corner loaded.
$(LANE)/stamps/abstract.hash: $(LANE)/final.odb FORCE
	@$(STAMP) $@ '$(TOOLS) $(rxc_lane_ENV)' flow/setup.tcl flow/parasitics.tcl flow/timing.tcl \
	  flow/abstract.tcl $(LANE)/final.odb $(LANE)/final.spef $(rxc_lane_SDC)

$(LANE)/abstract/rxc_lane.lef: $(LANE)/stamps/abstract.hash
	$(call openroad,rxc_lane,$(LANE),abstract,abstract_slow,slow)
	$(call openroad,rxc_lane,$(LANE),abstract,abstract_fast,fast)
	$(call openroad,rxc_lane,$(LANE),abstract,abstract_typical,typical)

$(filter %.lib,$(rxc_top_BLOCK_VIEWS)): $(LANE)/abstract/rxc_lane.lef

lane-abstract: $(LANE)/abstract/rxc_lane.lef
.PHONY: lane-abstract

flow: lane-final lane-abstract top-final
.PHONY: flow

# The top's feed points join its sign-off configuration as a generated file.
power-sources: $(TOP)/3_pdn.odb
	cp $(TOP)/reports/power_sources.toml signoff/rxc_top.power.toml
.PHONY: power-sources
