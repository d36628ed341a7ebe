# Views of the revision with both change orders, as chip integration reads
# them: the ECO lane (change order A, build/eco_a) and the ECO top (change
# order B on the top, build/eco_b), each gathered into a folder of final.*
# files with checksums, so that the hand-off rules of the base revision serve
# both revisions (mk/handoff.mk, view names rxc_lane_eco and rxc_top_eco).
#
# The top of the ECO revision reads the ECO lane's views: its ECO stage
# (make eco-top) times against them, its GDS takes the ECO lane's cells, and
# its sign-off configuration names them.

ECO_A_FINAL := $(ECO_A)/final
ECO_B_FINAL := $(ECO_TOP_OUT)/final
HANDOFF_ECO_LANE := $(HANDOFF)/rxc_lane_eco
HANDOFF_ECO_LANE_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_ECO_LANE)/rxc_lane_%.lib)

# $(call eco_final,ECO folder,final folder,design): the routed ECO
# database's files as final.*, with their checksum list. An ECO that stopped
# at global routing has no eco.odb, and then there is nothing to gather.
define eco_final
@test -f $(1)/eco.odb || { echo "$(3): $(1)/eco.odb is missing, the ECO was not routed in detail"; exit 1; }
@mkdir -p $(2)
@for suffix in odb def v spef; do \
  test -f $(1)/eco.$$suffix || { echo "$(3): $(1)/eco.$$suffix is missing"; exit 1; }; \
  cp $(1)/eco.$$suffix $(2)/final.$$suffix.part && mv $(2)/final.$$suffix.part $(2)/final.$$suffix; done
@cd $(2) && sha256sum final.odb final.def final.v final.spef > final.sha256.part && mv final.sha256.part final.sha256
@echo "$(3): ECO layout gathered in $(2)"
endef

# $(call eco_gds,final folder,design,LEFs,cell GDS): stream the gathered DEF
define eco_gds
@echo "$(2): GDS of the ECO revision"
@$(PYTHON_EXE) flow/gds.py $(2) $(1)/final.def $(1)/final.part.gds $(PLATFORM_DIR)/KLayout/asap7.lyt \
  "$(3)" "$(4)" 'fakeregfile_.*' > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; rm -f $(1)/final.part.gds; exit 1; }
@mv $(1)/final.part.gds $(1)/final.gds
@cd $(1) && sha256sum final.def final.gds > final.gds.sha256.part && mv final.gds.sha256.part final.gds.sha256
@cp $(1)/final.gds $(1)/../eco.gds
endef

$(ECO_A_FINAL)/final.sha256: $(ECO_A)/eco.v
	$(call eco_final,$(ECO_A),$(ECO_A_FINAL),rxc_lane-eco_a)

$(ECO_A_FINAL)/final.gds: $(ECO_A_FINAL)/final.sha256 flow/gds.py
	$(call eco_gds,$(ECO_A_FINAL),rxc_lane,$(GDS_LEFS),$(GDS_CELLS))

eco-a-final: $(ECO_A_FINAL)/final.gds
eco-a-views: eco-a-final
	@$(MAKE) --no-print-directory $(HANDOFF_ECO_LANE)/manifest.txt

# make eco-top is always run by hand or by make signoff, so the gathering
# takes whatever it left in its folder, checked by the checksums.
eco-b-final:
	$(call eco_final,$(ECO_TOP_OUT),$(ECO_B_FINAL),rxc_top-eco_b)
	$(call eco_gds,$(ECO_B_FINAL),rxc_top,$(GDS_LEFS) $(HANDOFF_ECO_LANE)/rxc_lane.lef,$(GDS_CELLS) $(ECO_A_FINAL)/final.gds)

eco-b-views: eco-b-final
	@$(MAKE) --no-print-directory $(HANDOFF)/rxc_top_eco/manifest.txt

$(eval $(call handoff_rules,rxc_lane,$(CURDIR)/$(ECO_A_FINAL),,rxc_lane_eco))
$(eval $(call handoff_rules,rxc_top,$(CURDIR)/$(ECO_B_FINAL),$(HANDOFF_ECO_LANE_LIBS),rxc_top_eco))

.PHONY: eco-a-final eco-a-views eco-b-final eco-b-views
