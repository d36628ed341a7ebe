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

**The design is not signed off.** Both levels have a final database, GDS,
netlist and parasitics: the lane's from the first pass, of one detailed pass
(`runs/second_pass.rst`), and the top's from the fourth pass, of three
(`runs/fourth_pass.rst`). A whole `signoff run` judged the lane in both
modes: 19 checks pass, among them the bench, coverage, mutants, gate-level
simulation, equivalence, crossings and power, while slack, clocks, routing,
DRC, LVS, drop and the register proof against the RTL fail. The top's checks
ran on its fourth-pass layout as four `--only` runs and then as a whole run
with `--record` (`runs/fifth_pass.rst`): all but slack, clocks, electrical,
drop, levels, routing, DRC and LVS pass, and setup misses by 2,741.4 ps through trunk
nets that the global router moved onto M2 and M3. Every miss is listed with
its figure in `signoff/pending`.

The third pass (`runs/third_pass.rst`) changed the top's RTL for finding L1
of the design review, so that each holding buffer can stand above its lane
without a cycle more on the credit loop, and took the top again through
placement, clock tree and global routing: -289.9 ps after the tree (the set-out
of the second pass had -724.9 ps), but a global route that overflows by
353,695 under the north band. It has no detailed route, final or sign-off
run yet.

The fourth pass (`runs/fourth_pass.rst`) runs the rotated word in trunks
over the lanes and registers the rotation amount: global routing overflow
12,854, a detailed route of three passes with 10,436 router violations, a
final database and GDS of the top, with -2,741.4 ps setup in the final
stage's report. The fifth pass (`runs/fifth_pass.rst`) ran the sign-off
checks on that layout, found that twenty congestion iterations had moved the
trunks off their heights, and now keeps them at heights clear of the supply
stacks, with the whole of M6 and M7 for routing: two iterations overflow by
9,557 (33,180 before). Its tree and global route are not yet routed in
detail.

## RTL freeze

The RTL is frozen at commit `e378ebc`. From here an RTL change needs a reason
from a report, a review or a failing test, named in its run record. Changes
since the freeze, each with its reason in `runs/third_pass.rst`: the
dispatcher, holding buffers and configuration decoder of the top (finding
L1, `runs/top_setout.rst`), and the slot assertions of `rxc_slots`, which
now wait for the reset (the top's failing gate-level bench,
`runs/second_pass.rst`); and, with its reason in `runs/fourth_pass.rst`,
the dispatcher's rotation amount, registered a cycle ahead (the placement
report of the top with trunks: -308.5 ps, the rotation's select 625 ps into
the cycle). The
areas below were measured on the placed databases of `runs/first_pass.rst`
(standard cells after placement repair, taps aside; macros from their LEF).

| level | cells | cell area | macro area | outline |
| --- | --- | --- | --- | --- |
| `rxc_lane` | 59,237 | 10,186.5 um2 | 2,715.3 um2 (10 register files) | 244 x 122 um |
| `rxc_top` | 32,555 | 5,772.6 um2 | 2,247.2 um2 (8 register files) and 4 lanes | 1,044 x 174 um |

At 46% utilization the lane's 12,982 um2 (taps included) needs a core of
28,220 um2, which at 2:1 is 237.6 x 118.8 um. With the 2.16 um core margin
and the placement grid that gives 244 x 122 um (46.0%). The strip follows
from it: four lanes at a pitch of 256 um with the 16 um west margin give
1,044 um, and the lane's 122 um with 38 um of band to the south and 14 um to
the north gives 174 um, which is 6:1.

## Targets and results

| target | requirement | measured | run |
| --- | --- | --- | --- |
| `core_clk`, lane | 943 ps | -78.3 ps at SS, sign-off on the layout of one detailed pass; -70.1 ps after global routing; not met | `runs/second_pass.rst` |
| `core_clk`, top | 943 ps | fourth pass: -2,741.4 ps at SS at sign-off on a route of three passes with 10,373 rule violations; fifth pass: -257.2 ps after the tree, not routed; not met | `runs/fifth_pass.rst` |
| `host_clk`, top | 1000 ps | port registers' skew 87.5 ps at SS against 50 ps at sign-off (fourth pass); this clock's setup was not read out on its own; not met | `runs/fifth_pass.rst` |
| hold | 0 ps | lane -11.1 ps (FF, second pass); top -204.9 ps (FF, fourth pass), both at sign-off | `runs/second_pass.rst`, `runs/fifth_pass.rst` |
| flat timing | met in both modes | fourth pass: func setup -2,746.4 ps (SS), hold -121.2 ps and -204.9 ps (SS, FF); shift hold -204.9 ps; 913 of 2,246 port registers more than 30 ps from the mean | `runs/fifth_pass.rst` |
| crossings | bounded to 0.9 ns | both levels pass at sign-off | `runs/second_pass.rst`, `runs/fifth_pass.rst` |
| lane throughput | 1000 single-beat fragments per 1000 cycles | 1000 | sign-off `bench` on e378ebc and on ffa48bf |
| credit return | at most 8 cycles | 8 | sign-off `bench` on e378ebc and on ffa48bf |
| coverage | 90% of lines and branches | top 99.6% and 99.3%, lane 99.7% and 99.3% | `signoff run --only coverage` on ffa48bf (`runs/third_pass.rst`) |
| mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20; lane 28 of 30 and 20 of 20 | `signoff run --only mutants` on ffa48bf (`runs/third_pass.rst`) |
| lane size | about 21,000 cells | 59,704 cells at synthesis with `COLUMNS` = 2 (bound 63,000) | `runs/lane_grt.txt` |
| top size | about 18,000 cells | 32,147 cells at synthesis on the RTL of the third pass, 28,419 before it (bound 54,000) | `runs/third_pass.rst` |
| lane outline | 2:1 at 46% | 244 x 122 um at 46% placed; 49.8% in the final database (check-levels fails at 46 +/- 2) | `runs/lane_grt.txt`, `runs/second_pass.rst` |
| top outline | 6:1, no pins on the short edges | 1,044 x 174 um, pins on the long edges | `runs/top_grt.txt` |
| SLVT share | at most 28% per level | lane 7.7%, top 2.6% in the final databases | `runs/fifth_pass.rst` |
| scan | every chain shifts | 8 lane chains and 36 top chains pass on the final netlists (the lane's with the first pass's chain listing) | `runs/fifth_pass.rst` |
| IR drop | 3% (0.5% lane, 2.5% top) | lane 1.08% (VDD), top 3.99% (VDD), 5.07% together; not met | `runs/second_pass.rst`, `runs/fifth_pass.rst` |

Every figure that involves a register file rests on its typical-only timing
view, so these figures are estimates. The top's figures come from a layout
that was routed with overflow.

## Open items

- Finding L1 (`doc/design_review.rst`): the buffers stand above their
  lanes and the rotated word runs in trunks over them. The fourth pass's
  detailed route ended with 10,373 rule violations and -2,741.4 ps of setup
  at sign-off, through trunks that twenty congestion iterations had moved
  onto M2 and M3 (`runs/fifth_pass.rst`). With the trunks at heights clear
  of the supply stacks and all of M6 and M7 for them, six iterations
  overflow by 1,233 (1,268 in the rerun without the obsolete tree option), but that run's tree put in 6,590 hold buffers and
  reads -257.2 ps, the entries clocked 175 ps ahead of the ingress. The tree,
  then a detailed route and sign-off of that layout, are next.
- The lane's layout comes from a detailed route of one pass (38,239 router
  violations). A converging route took 3 h 52 min on 8 threads in the first
  pass. The new synthesis was taken to global routing in the third pass:
  -36.4 ps after the tree, 50% utilization, and -320.5 ps after the
  incremental reroute that follows the repair on the global routes, not yet
  looked into (`runs/third_pass.rst`). The lane also needs a new grid
  (next item).
- The lane drops 1.08% on VDD against 0.5%, at its north-edge macros, and
  draws 101.5 mW, twice the plan's 50 mW; the top drops 3.99% against 2.5%.
  Both grids need more metal over the macros and lanes.
- The lane's register proof against the RTL leaves 2,938 registers
  unproved on its layout; synthesis recoded the output queue's
  `active_stream` state machine. The flow now synthesizes the lane without
  recoding, and a probe on a placed lane of that netlist left 4 registers
  differing, through 11 that synthesis merged (`runs/third_pass.rst`); the
  lane's layout has not been made again with it.
- Timing is not met at either level. The lane's worst paths run from the
  beat registers into the slot tracker's completion flags through 17
  levels and an unsized scan flop; the top's through the trunks of the
  rotated word into the holding buffers' entries.
- `make signoff` exists but has not run end to end from a clean checkout;
  its parts ran one by one (`runs/fifth_pass.rst`).
- The lane is about 2.8 times its estimate of 21,000 cells, mostly in flops
  (line buffers, the output queue's nine line slots and the 12-beat buffer in
  front of the column update); `COLUMNS` = 2 is the nearest the accepted range
  allows (`runs/columns_trial.rst`).
- The planned sizes are about 60,000 cells a lane and 32,000 for the top
  (`doc/plan.rst`, Planned sizes); the limits' `cells` entries (42,000 and
  36,000) are the size check's ceilings, which both levels meet.
- Mutants that survive at either level are listed in `tb/README.rst`.
- The window tracker's Murphi model runs in 221 s of its 5-minute limit
  (`doc/model.rst`).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `rxc_pkg.sv` holds `COLUMNS` |
| `tb/` | the top-level testbench, its reference model, the four-state checks, the scan benches and the register-file models |
| `model/` | Murphi models of the window and release protocol (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | our own checks: flat timing, level targets, floorplan and scan targets |
| `signoff/` | sign-off configurations, the specification's limits, the top's feed points and the open items |
| `doc/` | the interface description, the plan, the design review, the flow and the constraints |
| `runs/` | run records, the table of runs and the layout pictures |
| `designs/` | the design descriptions that sign-off reads |

## Running

The landing checks are one command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` groups at both levels, the flow of `rxc_lane` from synthesis
through global placement, the sign-off command's early checks of both
levels' constraints, and the floorplan and scan target check with its
failing case. Other targets:

| target | what it does |
| --- | --- |
| `make` | both levels to GDS, the lane first and its views from its routed layout |
| `make signoff` | `make`, then `signoff run` on the lane and the top, then our own checks; hours, outside CI |
| `make sim` | every testbench run on Verilator |
| `make xcheck`, `make lane-xcheck` | the four-state checks on Icarus, top RTL and lane netlist |
| `make scan-sim` | the scan shift simulation of both levels' netlists |
| `make flat-timing` | timing of the top with the lanes' netlists and parasitics, both modes and corners |
| `make check-levels` | SLVT share, the lane's utilization, the top's outline and pins, the drop of both levels |
| `make model` | the Murphi models (needs the Debian package `rumur`; not run in CI) |

## Tools

The project needs the `signoff` command, which is the project's sign-off; only
its SIGNOFF PASS counts as signed off. It also needs Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 kit with
the OpenROAD flow's platform files, as installed on the build machine.
