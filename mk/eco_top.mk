# Change order B on the top: the patched tree, its bench, the cells and the ECO layout

ECO_TOP := $(BUILD)/eco_top
ECO_TOP_TREE := $(ECO_TOP)/tree
ECO_TOP_PATCH := eco/change_b.patch
ECO_TOP_CONE := eco/change_b_cone.sv
ECO_TOP_CASES := $(sort $(wildcard tests/cases/eco_b_*.patch))
ECO_TOP_SOURCES := $(sort $(wildcard rtl/*.sv)) tb/rxc_ref_pkg.sv tb/rxc_top_tb.sv tb/README.rst designs/rxc_top.json
ECO_TOP_VERILATOR := verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module rxc_top_tb

# The patch must apply without fuzz or a rejected hunk. Offsets are taken,
# because other changes to the bench move its lines.
$(ECO_TOP_TREE)/applied: $(ECO_TOP_SOURCES) $(ECO_TOP_PATCH)
	@rm -rf $(ECO_TOP_TREE)
	@mkdir -p $(ECO_TOP_TREE)
	@cp -r rtl tb designs $(ECO_TOP_TREE)/
	@patch -d $(ECO_TOP_TREE) -p1 -F 0 --no-backup-if-mismatch < $(ECO_TOP_PATCH) > $(ECO_TOP)/patch.log 2>&1 \
	  || { cat $(ECO_TOP)/patch.log; echo "eco-top: $(ECO_TOP_PATCH) does not apply cleanly"; rm -rf $(ECO_TOP_TREE); exit 1; }
	@if find $(ECO_TOP_TREE) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "eco-top: $(ECO_TOP_PATCH) left rejects"; exit 1; fi
	@echo "eco-top: $(ECO_TOP_PATCH) applied to $(ECO_TOP_TREE)"
	@touch $@

# Sign-off reads the patched tree through a design description of its own.
$(ECO_TOP)/rxc_top.json: $(ECO_TOP_TREE)/applied
	@$(PYTHON_EXE) -c 'import json, sys; \
	  tree = sys.argv[2]; design = json.load(open(sys.argv[1])); \
	  moved = lambda files: [tree + "/" + f if f.startswith(("rtl/", "tb/rxc_")) else f for f in files]; \
	  design["files"] = moved(design["files"]); design["bench"]["files"] = moved(design["bench"]["files"]); \
	  design["model"] = tree + "/" + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_TOP_TREE)/designs/rxc_top.json $(ECO_TOP_TREE) $@

# Both change orders on one copy, A first, each without fuzz
eco-top-both: $(ECO_TOP_SOURCES) $(ECO_TOP_PATCH) eco/change_a.patch
	@rm -rf $(ECO_TOP)/both
	@mkdir -p $(ECO_TOP)/both
	@cp -r rtl tb designs $(ECO_TOP)/both/
	@for patch in eco/change_a.patch $(ECO_TOP_PATCH); do \
	  patch -d $(ECO_TOP)/both -p1 -F 0 --no-backup-if-mismatch < $$patch > $(ECO_TOP)/both.log 2>&1 \
	    || { cat $(ECO_TOP)/both.log; echo "eco-top: $$patch does not apply on top of the other change order"; exit 1; }; \
	done
	@echo "eco-top: both change orders apply to $(ECO_TOP)/both"

# bench of the patched tree, every run of its design description
$(ECO_TOP)/sim/obj/Vrxc_top_tb: $(ECO_TOP_TREE)/applied
	@mkdir -p $(ECO_TOP)/sim
	$(ECO_TOP_VERILATOR) -Mdir $(ECO_TOP)/sim/obj $(ECO_TOP_TREE)/rtl/rxc_pkg.sv \
	  $$(ls $(ECO_TOP_TREE)/rtl/*.sv | grep -v '/rxc_pkg.sv$$') $(wildcard tb/cells/*.sv) $(wildcard tb/macros/*.sv) \
	  $(ECO_TOP_TREE)/tb/rxc_ref_pkg.sv $(ECO_TOP_TREE)/tb/rxc_top_tb.sv > $(ECO_TOP)/sim/build.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/sim/build.log; exit 1; }

eco-top-sim: $(ECO_TOP)/sim/obj/Vrxc_top_tb
	@failed=0; \
	for run in $$(grep -o '+test=[a-z_]*' $(ECO_TOP_TREE)/designs/rxc_top.json | cut -d= -f2); do \
	  $< +test=$$run +period_ns=0.943 > $(ECO_TOP)/sim/$$run.log 2>&1; \
	  if grep -v '^- ' $(ECO_TOP)/sim/$$run.log | tail -n 1 | grep -q '^BENCH PASS$$' \
	      && ! grep -q 'BENCH FAIL\|^ERROR\|%Error' $(ECO_TOP)/sim/$$run.log; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'eco-top: %-12s %s\n' $$run $$verdict; \
	done; \
	[ $$failed -eq 0 ]

# Each bad case goes on top of the patched tree, and the priority run must
# fail on it. The base RTL with the patched bench must fail it too.
eco-top-cases: $(ECO_TOP_TREE)/applied $(ECO_TOP_CASES)
	@failed=0; \
	for case in base $(ECO_TOP_CASES); do \
	  name=$$(basename $$case .patch); folder=$(ECO_TOP)/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r $(ECO_TOP_TREE)/rtl $(ECO_TOP_TREE)/tb $$folder/; \
	  if [ $$case = base ]; then rm -rf $$folder/rtl; cp -r rtl $$folder/rtl; \
	  elif ! patch -d $$folder -p1 -F 0 --no-backup-if-mismatch < $$case > $$folder/patch.log 2>&1; then \
	    echo "eco-top: $$case does not apply"; failed=$$((failed + 1)); continue; fi; \
	  $(ECO_TOP_VERILATOR) -Mdir $$folder/obj $$folder/rtl/rxc_pkg.sv $$(ls $$folder/rtl/*.sv | grep -v '/rxc_pkg.sv$$') \
	    $(wildcard tb/cells/*.sv) $(wildcard tb/macros/*.sv) $$folder/tb/rxc_ref_pkg.sv $$folder/tb/rxc_top_tb.sv \
	    > $$folder/build.log 2>&1 || { echo "eco-top: $$name does not build"; failed=$$((failed + 1)); continue; }; \
	  $$folder/obj/Vrxc_top_tb +test=priority +period_ns=0.943 > $$folder/priority.log 2>&1; \
	  if grep -q '^BENCH FAIL' $$folder/priority.log; then outcome=caught; else outcome=MISSED; failed=$$((failed + 1)); fi; \
	  printf 'eco-top: %-28s %s\n' $$name $$outcome; \
	  grep '^ERROR' $$folder/priority.log | head -n 3 | cut -c1-150 | sed 's/^/  /'; \
	done; \
	[ $$failed -eq 0 ]

# The added cells, from the cone description, mapped like the frozen
# synthesis but for area
ECO_TOP_LIBS = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT)/lib/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
ECO_TOP_DONT_USE := $(foreach pattern,*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*,-dont_use $(pattern))

ECO_TOP_YOSYS = $(foreach lib,$(ECO_TOP_LIBS),read_liberty -lib $(lib);) \
  read_slang --top rxc_eco_b_cone $(ECO_TOP_CONE); synth -top rxc_eco_b_cone -flatten; rename -wire; \
  dfflibmap -liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ECO_TOP_DONT_USE); \
  abc $(foreach lib,$(ECO_TOP_LIBS),-liberty $(lib)) $(ECO_TOP_DONT_USE); splitnets -ports; opt_clean -purge; \
  tee -o $(ECO_TOP)/cone_stat.txt stat; write_verilog -noattr -noexpr -nohex -nodec $(ECO_TOP)/cone.v

$(ECO_TOP)/cone.v: $(ECO_TOP_CONE) $(BUILD)/kit/kit.done
	@mkdir -p $(ECO_TOP)
	@yosys -q -l $(ECO_TOP)/cone.log -p '$(ECO_TOP_YOSYS)' > /dev/null || { tail -n 20 $(ECO_TOP)/cone.log; exit 1; }
	@echo "eco-top: cone $$(awk '$$2 == "cells" {print $$1; exit}' $(ECO_TOP)/cone_stat.txt) cells"

# ECO on the routed top; ECO_TOP_OUT may point elsewhere for a trial
ECO_TOP_OUT ?= $(BUILD)/eco_b
ECO_TOP_START ?= $(TOP)/final.odb
ECO_TOP_SPEF ?= $(TOP)/final.spef

# The top of the ECO revision holds the ECO lane: its timing reads the ECO
# lane's views (make eco-a-views).
ECO_TOP_LANE_VIEWS = $(HANDOFF_ECO_LANE)/rxc_lane.lef $(HANDOFF_ECO_LANE)/rxc_lane_slow.lib $(HANDOFF_ECO_LANE)/rxc_lane_fast.lib

eco-top: $(ECO_TOP)/cone.v
	@for file in $(ECO_TOP_START) $(ECO_TOP_SPEF) $(ECO_TOP_LANE_VIEWS); do \
	  test -f $$file || { echo "eco-top: no $$file"; exit 1; }; done
	@mkdir -p $(ECO_TOP_OUT)/logs
	DESIGN=rxc_top OUT_DIR=$(ECO_TOP_OUT) KIT_DIR=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow THREADS=$(THREADS) \
	  CORNERS="slow fast" BLOCK_LEFS=$(HANDOFF_ECO_LANE)/rxc_lane.lef \
	  BLOCK_LIBS_SS=$(HANDOFF_ECO_LANE)/rxc_lane_slow.lib BLOCK_LIBS_FF=$(HANDOFF_ECO_LANE)/rxc_lane_fast.lib \
	  ECO_START=$(ECO_TOP_START) ECO_SPEF=$(ECO_TOP_SPEF) ECO_CONE=$(ECO_TOP)/cone.v \
	  SDC_FILE=$(rxc_top_SDC) SIGNAL_LAYERS="M2 M3 M4 M5 M6 M7" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco_rxc_top.tcl > $(ECO_TOP_OUT)/logs/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP_OUT)/logs/eco.log; exit 1; }
	@grep '^ECO' $(ECO_TOP_OUT)/logs/eco.log

eco-top-tree: $(ECO_TOP_TREE)/applied $(ECO_TOP)/rxc_top.json

.PHONY: eco-top-tree eco-top-both eco-top-sim eco-top-cases eco-top
