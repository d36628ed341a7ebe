# Change order A on the lane: the patched tree, its bench runs and the ECO layout

ECO_A := $(BUILD)/eco_a
ECO_A_TREE := $(ECO_A)/tree
ECO_A_PATCH := eco/change_a.patch
ECO_A_BAD_CASE := tests/cases/eco_a_base_floor.patch
ECO_A_SOURCES := $(sort $(wildcard rtl/*.sv)) tb/rxc_ref_pkg.sv tb/rxc_top_tb.sv $(wildcard tb/cells/*.sv) $(wildcard tb/macros/*.sv) designs/rxc_lane.json
ECO_A_VERILATOR := verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module rxc_top_tb

# The patch must apply without fuzz or a rejected hunk. Offsets are taken,
# because other changes to the bench move its lines.
$(ECO_A_TREE)/applied: $(ECO_A_SOURCES) $(ECO_A_PATCH)
	@rm -rf $(ECO_A_TREE)
	@mkdir -p $(ECO_A_TREE)
	@cp -r rtl tb designs $(ECO_A_TREE)/
	@patch -d $(ECO_A_TREE) -p1 -F 0 --no-backup-if-mismatch < $(ECO_A_PATCH) > $(ECO_A)/patch.log 2>&1 \
	  || { cat $(ECO_A)/patch.log; echo "eco-a: $(ECO_A_PATCH) does not apply cleanly"; rm -rf $(ECO_A_TREE); exit 1; }
	@if find $(ECO_A_TREE) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "eco-a: $(ECO_A_PATCH) left rejects"; exit 1; fi
	@echo "eco-a: $(ECO_A_PATCH) applied to $(ECO_A_TREE)"
	@touch $@

# Sign-off reads the patched tree through a design description of its own.
$(ECO_A)/rxc_lane.json: $(ECO_A_TREE)/applied
	@$(PYTHON_EXE) -c 'import json, sys; \
	  tree = sys.argv[2]; design = json.load(open(sys.argv[1])); \
	  moved = lambda files: [tree + "/" + f if f.startswith(("rtl/", "tb/")) else f for f in files]; \
	  design["files"] = moved(design["files"]); design["bench"]["files"] = moved(design["bench"]["files"]); \
	  design["bench"]["plusargs"].append("+test=stall"); \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' designs/rxc_lane.json $(ECO_A_TREE) $@

# $(call eco_a_bench,folder,rtl folder,tb folder): build the top's bench
define eco_a_bench
@mkdir -p $(1)
@echo "eco-a: building $(1)"
@$(ECO_A_VERILATOR) -Mdir $(1)/obj $(2)/rxc_pkg.sv $$(ls $(2)/*.sv | grep -v '/rxc_pkg.sv$$') \
  $(wildcard tb/cells/*.sv) $(wildcard tb/macros/*.sv) $(3)/rxc_ref_pkg.sv $(3)/rxc_top_tb.sv \
  > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(ECO_A)/sim_base/obj/Vrxc_top_tb: $(ECO_A_SOURCES)
	$(call eco_a_bench,$(ECO_A)/sim_base,rtl,tb)

$(ECO_A)/sim_eco/obj/Vrxc_top_tb: $(ECO_A_TREE)/applied
	$(call eco_a_bench,$(ECO_A)/sim_eco,$(ECO_A_TREE)/rtl,$(ECO_A_TREE)/tb)

# The bad case puts the base rule back into the patched model, so the
# changed RTL must fail against it.
$(ECO_A)/sim_bad/obj/Vrxc_top_tb: $(ECO_A_TREE)/applied $(ECO_A_BAD_CASE)
	@rm -rf $(ECO_A)/bad_tb
	@mkdir -p $(ECO_A)/bad_tb
	@cp $(ECO_A_TREE)/tb/rxc_ref_pkg.sv $(ECO_A_TREE)/tb/rxc_top_tb.sv $(ECO_A)/bad_tb/
	@patch -d $(ECO_A)/bad_tb -p2 -F 0 --no-backup-if-mismatch < $(ECO_A_BAD_CASE) > /dev/null \
	  || { echo "eco-a: $(ECO_A_BAD_CASE) does not apply"; exit 1; }
	$(call eco_a_bench,$(ECO_A)/sim_bad,$(ECO_A_TREE)/rtl,$(ECO_A)/bad_tb)

# $(call eco_a_run,folder,name,expected verdict,between,short): one stall run,
# judged on its verdict and on both figures
define eco_a_run
$(1)/obj/Vrxc_top_tb +test=stall +period_ns=0.943 > $(1)/stall.log 2>&1; \
if grep -v '^- ' $(1)/stall.log | tail -n 1 | grep -q '^BENCH PASS$$' \
    && ! grep -q 'BENCH FAIL\|^ERROR\|%Error' $(1)/stall.log; then verdict=PASS; else verdict=FAIL; fi; \
between=$$(awk '$$1 == "FIGURE" && $$2 == "stall_between_released" {print $$3}' $(1)/stall.log); \
short=$$(awk '$$1 == "FIGURE" && $$2 == "stall_short_released" {print $$3}' $(1)/stall.log); \
if [ "$$verdict" = "$(3)" ] && { [ "$(3)" = FAIL ] || { [ "$$between" = "$(4)" ] && [ "$$short" = "$(5)" ]; }; }; \
then outcome=expected; else outcome=UNEXPECTED; failed=$$((failed + 1)); fi; \
printf 'eco-a: %-30s %s, released between %s, short %s (%s)\n' "$(2)" $$verdict "$${between:--}" "$${short:--}" $$outcome; \
grep '^stall \|^ERROR' $(1)/stall.log | head -n 4 | sed 's/^/  /'
endef

eco-a-tree: $(ECO_A_TREE)/applied $(ECO_A)/rxc_lane.json

eco-a-sim: $(ECO_A)/sim_base/obj/Vrxc_top_tb $(ECO_A)/sim_eco/obj/Vrxc_top_tb $(ECO_A)/sim_bad/obj/Vrxc_top_tb
	@failed=0; \
	$(call eco_a_run,$(ECO_A)/sim_base,base RTL and model,PASS,0,0); \
	$(call eco_a_run,$(ECO_A)/sim_eco,changed RTL and model,PASS,1,0); \
	$(call eco_a_run,$(ECO_A)/sim_bad,changed RTL with the base model,FAIL); \
	[ $$failed -eq 0 ]

# Synthesis of the patched tree with the flow's own script, run from inside
# the tree because the script finds the RTL under rtl/.
# The start database, its parasitics and the kit copies are only read, so
# they are checked here instead of being prerequisites that make would build.
ECO_A_KIT := $(BUILD)/kit
eco_a_needs = @for file in $(1); do test -f $$file || { echo "eco-a: no $$file"; exit 1; }; done

$(ECO_A)/1_synth.v: $(ECO_A_TREE)/applied flow/synth.tcl flow/abc_speed.script
	$(call eco_a_needs,$(ECO_A_KIT)/kit.done)
	@echo "eco-a: synthesis of the patched lane"
	@mkdir -p $(ECO_A)/logs
	@root=$$(pwd); cd $(ECO_A_TREE) && DESIGN=rxc_lane OUT_DIR=$(abspath $(ECO_A)) KIT_DIR=$$root/$(ECO_A_KIT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$$root/flow CLOCK_PERIOD_PS=$(rxc_lane_PERIOD_PS) BLOCKS= $(rxc_lane_SYNTH_ENV) \
	  yosys -q -l $(abspath $(ECO_A))/logs/1_synth.log -c $$root/flow/synth.tcl > /dev/null \
	  || { tail -20 $(abspath $(ECO_A))/logs/1_synth.log; exit 1; }
	@cat $(ECO_A)/reports/synth_stat.txt

# The ECO starts from the lane's routed database and its parasitics.
ECO_A_START ?= $(BUILD)/rxc_lane/final.odb
ECO_A_SPEF ?= $(BUILD)/rxc_lane/final.spef
# The violation report of the route that made the start database (the
# repair stage's, which is the level's own where the repair changed nothing).
ECO_A_VIOLATIONS ?= $(BUILD)/rxc_lane/reports/route_repair_drc.rpt
$(BUILD)/rxc_lane/reports/route_repair_drc.rpt: $(BUILD)/rxc_lane/8_repair.odb
	@test -f $@ || { echo "eco-a: the repair stage left no $@"; exit 1; }
# Empty: the ECO's detailed route runs until it leaves no violation. A
# number bounds its passes (flow/eco_rxc_lane.tcl).
ECO_A_ROUTE_ITERATIONS ?=
ECO_A_DETAILED_ROUTE ?= 1
# ECO_A_LATE_ENABLE=1 joins the release-stall term to the count_released
# increment at the carry chain's exits (flow/eco_rxc_lane.tcl). It is off
# until a routed run of it is signed off: the recorded change order A is
# the run without it (runs/eleventh_pass.rst).
ECO_A_LATE_ENABLE ?= 0
# The first try at one thread took 1 h 10 min to stop in its detailed route.
ECO_A_THREADS ?= 4

# The ECO layout is made again when the content of its inputs changes: the
# scripts, the start database and its parasitics, the constraints and the
# settings (a content stamp, as for the flow's stages).
$(ECO_A)/stamps/eco.hash: $(ECO_A_KIT)/kit.done $(ECO_A_START) $(ECO_A_SPEF) $(ECO_A_VIOLATIONS) FORCE
	@$(STAMP) $@ '$(TOOLS) $(ECO_A_ROUTE_ITERATIONS) $(ECO_A_DETAILED_ROUTE) $(ECO_A_LATE_ENABLE) $(ECO_A_THREADS) $(rxc_lane_PERIOD_PS)' \
	  flow/setup.tcl flow/parasitics.tcl flow/timing.tcl flow/eco_rxc_lane.tcl flow/eco_route.tcl \
	  $(ECO_A_START) $(ECO_A_SPEF) $(ECO_A_VIOLATIONS) $(rxc_lane_SDC)

$(ECO_A)/eco.v: $(ECO_A)/stamps/eco.hash
	$(call eco_a_needs,$(ECO_A_START) $(ECO_A_SPEF) $(ECO_A_VIOLATIONS) $(ECO_A_KIT)/kit.done)
	@echo "eco-a: ECO on $(ECO_A_START)"
	@mkdir -p $(ECO_A)/logs
	@start=$$(date +%s); scripts=$(ECO_A)/scripts; rm -rf $$scripts; mkdir -p $$scripts; cp flow/*.tcl $$scripts/; \
	  DESIGN=rxc_lane OUT_DIR=$(ECO_A) KIT_DIR=$(ECO_A_KIT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$$scripts THREADS=$(ECO_A_THREADS) \
	  SDC_FILE=$(rxc_lane_SDC) CORNERS="slow fast" CLOCK_PERIOD_PS=$(rxc_lane_PERIOD_PS) SIGNAL_LAYERS="M2 M3 M4 M5" \
	  ECO_START=$(ECO_A_START) ECO_SPEF=$(ECO_A_SPEF) ECO_VIOLATIONS=$(ECO_A_VIOLATIONS) ECO_ROUTE_ITERATIONS=$(ECO_A_ROUTE_ITERATIONS) ECO_DETAILED_ROUTE=$(ECO_A_DETAILED_ROUTE) ECO_A_LATE_ENABLE=$(ECO_A_LATE_ENABLE) \
	  openroad -threads $(ECO_A_THREADS) -no_init -no_splash -exit $$scripts/eco_rxc_lane.tcl > $(ECO_A)/logs/eco.log 2>&1 \
	  || { grep -E "FLOW-ERROR|ERROR|Error" $(ECO_A)/logs/eco.log | head -20; tail -5 $(ECO_A)/logs/eco.log; exit 1; }; \
	  echo "eco $$(( $$(date +%s) - start )) s" >> $(ECO_A)/logs/times.txt
	@grep -E "^(Timing|ECO|Placement|Scan)" $(ECO_A)/logs/eco.log

# The stall run on the ECO netlist: the patched top's RTL around four copies
# of the routed lane, with cell models from the kit's Liberty. Its C++ build
# takes about 20 minutes at one thread (ECO_A_GATE_THREADS).
ECO_A_GATES := $(ECO_A)/sim_gates
ECO_A_GATE_THREADS ?= 1
$(ECO_A)/cells.v: tb/scan/cell_models.tcl
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) MODELS=$@ yosys -q -c tb/scan/cell_models.tcl

$(ECO_A_GATES)/obj/Vrxc_top_tb: $(ECO_A)/eco.v $(ECO_A)/cells.v $(ECO_A_TREE)/applied
	@mkdir -p $(ECO_A_GATES)
	@$(PYTHON_EXE) tb/scan/prepare_netlist.py $(ECO_A)/eco.v $(ECO_A_GATES)/rxc_lane.v > /dev/null
	@echo "eco-a: building $(ECO_A_GATES)"
	@$(ECO_A_VERILATOR) -j $(ECO_A_GATE_THREADS) -Mdir $(ECO_A_GATES)/obj $(ECO_A_TREE)/rtl/rxc_pkg.sv \
	  $$(ls $(ECO_A_TREE)/rtl/*.sv | grep -v '/rxc_pkg.sv$$\|/rxc_lane.sv$$') $(ECO_A_GATES)/rxc_lane.v $(ECO_A)/cells.v \
	  $(wildcard tb/cells/*.sv) $(wildcard tb/macros/*.sv) tb/scan/physical_cells.sv \
	  $(ECO_A_TREE)/tb/rxc_ref_pkg.sv $(ECO_A_TREE)/tb/rxc_top_tb.sv \
	  > $(ECO_A_GATES)/build.log 2>&1 || { tail -n 30 $(ECO_A_GATES)/build.log; exit 1; }

eco-a-synth: $(ECO_A)/1_synth.v
eco-a-layout: $(ECO_A)/eco.v

eco-a-gates: $(ECO_A_GATES)/obj/Vrxc_top_tb
	@failed=0; \
	$(call eco_a_run,$(ECO_A_GATES),ECO netlist and changed model,PASS,1,0); \
	[ $$failed -eq 0 ]

.PHONY: eco-a-tree eco-a-sim eco-a-synth eco-a-layout eco-a-gates
