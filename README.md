# exeter-rxc

The receive coalescer of a query-offload SmartNIC, in the ASAP7 kit. It takes
fragments of query shuffle traffic from the receive pipeline of a 400 GbE port
on a 512-bit credit-based ingress, puts each sender's fragments back in
sequence order, and writes them to host memory as columnar batches (value
bytes, rebased 32-bit offsets and validity bitmaps) on a 512-bit credit-based
write stream. The top level `rxc_top` is a 6:1 strip that holds four copies of
the hardened lane partition `rxc_lane`, eight staging macros, the dispatcher,
the configuration decoder and the egress. `core_clk` runs at 1.06 GHz and
`host_clk` at 1.00 GHz.

![placed lane](runs/lane_place.png)

The placed lane at 244 x 122 um (run record `runs/both_levels.rst`): the eight
reorder macros in the south-west, the window and descriptor macros at the
north edge.

**The design is not signed off.** The flow reaches placement at both levels;
clock trees, routing, GDS and the whole sign-off run are the next pass. Every
check that cannot pass yet is listed with its reason in `signoff/pending`.

## Targets and results

| target | requirement | measured | run |
| --- | --- | --- | --- |
| `core_clk`, lane | 943 ps | placed WNS -21.8 ps, TNS -714 ps (SS, ideal clocks); within the 47 ps (5%) allowed before routing | `runs/both_levels.rst`, RTL e0fa84c |
| `core_clk`, top | 943 ps | placed WNS -13.6 ps, TNS -13.6 ps (SS, ideal clocks) | `runs/both_levels.rst`, RTL e0fa84c |
| `host_clk`, top | 1000 ps | placed, met | `runs/both_levels.rst` |
| hold at FF | 0 ps | lane -5.7 ps, top +8.4 ps with ideal clocks; hold repair comes with the clock tree | `runs/both_levels.rst` |
| crossings | bounded to 0.9 ns | every bound met at the placed top | `runs/both_levels.rst` |
| lane throughput | 1000 single-beat fragments per 1000 cycles | 1000 | bench `test=workload`, 5b6acd9 |
| credit return | at most 8 cycles | 8 | bench `test=workload`, 5b6acd9 |
| lane size | about 21,000 cells | 59,550 cells at synthesis with `COLUMNS` = 2 (bound 63,000) | `runs/synth_counts.txt` |
| top size | about 18,000 cells | 28,419 cells at synthesis (bound 54,000) | `runs/synth_counts.txt` |
| lane outline | 2:1 at 46% | 244 x 122 um at 46% | `runs/both_levels.rst` |
| top outline | 6:1, no pins on the short edges | 1,044 x 174 um, pins on the long edges | `runs/both_levels.rst` |
| SLVT share | at most 28% per level | lane 6.8%, top 5.2% placed | `runs/both_levels.rst` |
| mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20; lane 26 of 30 and 18 of 20 | `make ci` on 5b6acd9 |
| IR drop | 3% (0.5% lane, 2.5% top) | not run yet | |

Every timing figure before routing uses the placement parasitics estimate and
ideal clocks, and every path through a register file rests on its
typical-only timing view, so these figures are estimates.

## Open items

- The lane is about 2.8 times its estimate of 21,000 cells, mostly in flops
  (line buffers, the output queue's nine line slots and the 12-beat buffer in
  front of the column update); `COLUMNS` = 2 is the nearest the accepted range
  allows (`runs/columns_trial.rst`).
- The specification's planned sizes used by the size check (42,000 and 36,000
  cells) are twice the requirements' estimates; the row `limits_cells` in
  `signoff/pending` says so.
- Mutants that survive at either level, and one case of the batches run that
  was left out with its cause not found, are listed in `tb/README.rst`.
- The window tracker's Murphi model runs in 221 s of its 5-minute limit
  (`doc/model.rst`).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `rxc_pkg.sv` holds `COLUMNS` |
| `tb/` | the top-level testbench, its reference model, the four-state check and the register-file models |
| `model/` | Murphi models of the window and release protocol (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | the interface description, the plan, the design review, the flow and the constraints |
| `runs/` | run records, the table of runs and the layout pictures |
| `designs/` | the design descriptions that sign-off reads |

## Running

The landing checks are one command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design` and `bench` groups at both
levels, the flow of `rxc_lane` from synthesis through global placement, the
sign-off command's early checks of both levels' constraints, and the
floorplan and scan target check with its failing case. Other targets:

| target | what it does |
| --- | --- |
| `make sim` | every testbench run on Verilator |
| `make xcheck` | the four-state check of the control outputs on Icarus |
| `make model` | the Murphi models (needs the Debian package `rumur`; not run in CI) |
| `make lane-place`, `make top-place` | the flow of one level through detailed placement |

## Tools

The project needs the `signoff` command, which is the project's sign-off; only
its SIGNOFF PASS counts as signed off. It also needs Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 kit with
the OpenROAD flow's platform files, as installed on the build machine.
