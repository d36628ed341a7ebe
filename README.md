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

**The design is not signed off.** Both levels reach global routing with
their clock trees. The lane also has a final database, GDS, netlist,
parasitics and views, from a detailed route of one pass, and sign-off ran on
it in groups: placement, macros, grid, antennas, corners and constraints
pass, while slack, clocks, routing, DRC and LVS fail on that single pass,
and the netlist checks fail because a tie cell shares its net's name. The
top's global route overflows, and it has no final database or GDS yet.
Every miss is listed with its figure in `signoff/pending`, and the pass is
recorded in `runs/first_pass.rst`.

## RTL freeze

The RTL is frozen at commit `e378ebc`. From here an RTL change needs a reason
from a report, a review or a failing test, named in its run record. The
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
| `core_clk`, lane | 943 ps | -70.1 ps (TNS -17,169 ps) after global routing; -78.3 ps extracted after one detailed pass (sign-off, SS); not met | `runs/first_pass.rst` |
| `core_clk`, top | 943 ps | -121.0 ps after the tree; -120.6 ps after a global route with overflow (placement estimate); not met | `runs/first_pass.rst` |
| `host_clk`, top | 1000 ps | -14.2 ps after global routing (placement estimate); not met | `runs/first_pass.rst` |
| hold at FF | 0 ps | lane -11.1 ps (sign-off, one detailed pass), top -13.0 ps after global routing | `runs/first_pass.rst` |
| flat timing | met in both modes | func -108.0 ps setup (SS), -150.3 ps hold (SS), -88.7 ps (FF); lanes' registers 99 to 171 ps ahead of the top's; on global-route stand-ins | `runs/flat_grt.txt` |
| crossings | bounded to 0.9 ns | not judged after the tree: the lane's routed netlist does not read in Yosys | `runs/first_pass.rst` |
| lane throughput | 1000 single-beat fragments per 1000 cycles | 1000 | sign-off `bench` on e378ebc |
| credit return | at most 8 cycles | 8 | sign-off `bench` on e378ebc |
| coverage | 90% of lines and branches | top 99.6% and 99.4%, lane 99.7% and 99.5% | `make ci` on e378ebc |
| mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20; lane 28 of 30 and 20 of 20 | `make ci` on e378ebc |
| lane size | about 21,000 cells | 59,704 cells at synthesis with `COLUMNS` = 2 (bound 63,000) | `runs/lane_grt.txt` |
| top size | about 18,000 cells | 28,419 cells at synthesis (bound 54,000) | `runs/top_grt.txt` |
| lane outline | 2:1 at 46% | 244 x 122 um at 46% | `runs/lane_grt.txt` |
| top outline | 6:1, no pins on the short edges | 1,044 x 174 um, pins on the long edges | `runs/top_grt.txt` |
| SLVT share | at most 28% per level | lane 7.8%, top 5.1% placed | `runs/lane_grt.txt`, `runs/top_grt.txt` |
| scan | every chain shifts | 8 lane chains and 36 top chains pass on the global-route netlists | `runs/scan_grt.txt` |
| IR drop | 3% (0.5% lane, 2.5% top) | not judged: the lane's drop run needs its routed netlist; the top has no final database | `runs/first_pass.rst` |

Every figure that involves a register file rests on its typical-only timing
view, so these figures are estimates. The top's figures come from a layout
that was routed with overflow.

## Open items

- The lane's converging detailed route reached 0 violations in 3 h 52 min
  and was then lost to a script edited while it ran; every stage now runs
  from its own copy of the scripts. The lane's GDS and views come from a
  route of one pass, which leaves 38,239 router violations
  (`runs/first_pass.rst`).
- The routed netlist names a tie cell like the net it drives, which Yosys
  refuses, so sign-off's equivalence, crossing, structure, power and drop
  checks cannot run on it. The flow must rename the tie cells.
- The top has no final database or GDS, and neither level has had a whole
  `signoff run` or `make signoff`, `check-levels` or flat timing on
  extracted parasitics.
- The lane's detailed route alone takes most of a session on 8 threads,
  with M2 carrying most of the first passes' violations.
- The top's global route overflows (269,099, mostly M6 over the lanes'
  north pins), so its floorplan and the lanes' pin placement must change.
  Until then the top is routed with overflow allowed and one detailed pass.
- Timing is not met at either level. The lane's worst paths run from the
  beat registers into the slot tracker's completion flags through 17
  levels and an unsized scan flop. Flat, the lanes' registers run 99 to
  171 ps ahead of the top's, because the top's tree is balanced to the
  lanes' latest register rather than their mean.
- The staging macros are now clocked from the lane that feeds them, which
  met their hold but leaves -120.6 ps of setup on their write data.
- The lane is about 2.8 times its estimate of 21,000 cells, mostly in flops
  (line buffers, the output queue's nine line slots and the 12-beat buffer in
  front of the column update); `COLUMNS` = 2 is the nearest the accepted range
  allows (`runs/columns_trial.rst`).
- The specification's planned sizes used by the size check (42,000 and 36,000
  cells) are twice the requirements' estimates; the row `limits_cells` in
  `signoff/pending` says so.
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
