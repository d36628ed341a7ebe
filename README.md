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

The placed lane at 244 x 122 um (run record `runs/lane_place.rst`): the eight
reorder macros in the south-west, the window and descriptor macros at the
north edge.

**The design is not signed off.** The flow reaches placement at both levels;
clock trees, routing, GDS and the whole sign-off run are the next pass. Every
check that cannot pass yet is listed with its reason in `signoff/pending`.

## Targets and results

| target | requirement | measured | run |
| --- | --- | --- | --- |
| `core_clk` | 943 ps | placed lane WNS -78 ps before the fix in fd1e15d (ideal clocks, SS) | `runs/lane_place.rst` |
| `host_clk` | 1000 ps | not timed yet at the top | |
| lane throughput | 1000 single-beat fragments per 1000 cycles | 1000 | bench `test=workload` on fd1e15d |
| credit return | at most 8 cycles | 8 | bench `test=workload` on fd1e15d |
| lane size | about 21,000 cells | 59,731 cells at synthesis, `COLUMNS` = 2 | `runs/columns_trial.rst` |
| top size | about 18,000 cells | 28,338 cells at synthesis | top trial synthesis on 3090bbd |
| lane utilization | 46% at 2:1 | 46% at 244 x 122 um | `runs/lane_place.rst` |
| SLVT share | at most 28% per level | lane 12.6% at synthesis | `runs/columns_trial.rst` |
| IR drop | 3% (0.5% lane, 2.5% top) | not run yet | |

Every timing figure before routing uses the placement parasitics estimate and
ideal clocks, and every path through a register file rests on its
typical-only timing view, so these figures are estimates.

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
