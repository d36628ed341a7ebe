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

![routed top](runs/top_routed.png)

The routed top at 1,044 x 174 um, from the thirteenth pass's layout
(`runs/thirteenth_pass.rst`, drawn by `make top-readme-image`): the four lanes
(green) with their register files, the staging macros (orange) in the south
band, the band and channel cells (grey) and the top's M6 (blue) and M7
(pink) wires over the lanes; the M6 trunks from the ingress at the north
center crowd the two inner lanes.

**The design is not signed off, and release 1.0 has not been made.** The
RTL changed at commits `17f707e`, `6663e78` and `2023f7c` to mend ten
defects and at `c41730c` so that the lane's register proof pairs its flops
(see RTL freeze below). The lane of `c41730c` was built from an empty build
folder in the nineteenth pass and had a whole `signoff run --record`
(`runs/nineteenth_pass.rst`): the register proof passes (finding L8 is
closed), and its misses are in `signoff/pending`. A top of the new RTL has
been built only through its global route, so every sign-off figure of the
top and of the change orders on this page comes from the RTL before
`17f707e`, and `make` builds the top again. The lane's detailed route
now runs until it leaves no violation (`runs/twentieth_pass.rst`): the
bounded route had left M1 to M3 gaps under the kit's 18 nm that sign-off's
DRC deck does not report, and `make spacing-check` measures them over the
whole die of all four configurations. The lane's repair stage now routes in
full from the guides, since its route of the changed nets stopped on pins
without access in both tries of the twenty-first pass
(`runs/twenty_first_pass.rst`); no repaired lane of this flow is finished.

No level or revision has a finished layout of the mended RTL routed
without violation. The last finished layout of each, with its whole
sign-off run:

- base lane: the nineteenth pass's, of the RTL of `c41730c`, so it holds
  the mends of `17f707e` to `c41730c`; its route was bounded and left 530
  violations at sign-off, and its spacing was not measured;
- base top: the thirteenth pass's, built by the flow of `fe291e9` and
  signed off at `c6b9465`, of RTL before `17f707e`: none of the mends of
  `17f707e` to `c41730c` is in it;
- lane with change order A: the twelfth pass's, from commit `58446ff`, on
  the ninth pass's lane, of RTL before `17f707e`: none of those mends is
  in it;
- top with both change orders: the thirteenth pass's change order B, run
  at commit `0c8d06d` on the tenth pass's base top, of RTL before
  `17f707e`: none of those mends is in it.

No configuration passes `signoff run`, so none can pass `signoff run --release`, and `make signoff`
has not run end to end. Every miss is listed with its figure in
`signoff/pending`. The last whole `signoff run --record` of each
configuration is recorded in `runs/signoff.csv`:

- base lane of `c41730c` (nineteenth pass, `runs/nineteenth_pass.rst`):
  21 checks pass, among them the register proof, equivalence, the bench,
  gate-level simulation, coverage, mutants, crossings and power; setup
  -12.7 ps, routing (530 violations at sign-off, 59 shorts at LVS), DRC (5
  rules, 46 markers), drop (0.559%) and clocks (port skew 61.3 ps, clock
  slew 76.4 ps) stay open, and the slew check failed on 4 pins (322.6 ps
  against 320 ps) that no pending row covered at the time of the run;
- base top (thirteenth pass, `runs/thirteenth_pass.rst`, on the ninth
  pass's lane views): 21 checks pass;
  setup -314.4 ps and hold -48.1 ps by sign-off's `slack` check, 17,027
  router violations (441 shorts at LVS), drop 3.01% and 3.09%, port skew
  175.0 ps and 274 slew pins stay open; the clock slew miss of the tenth
  pass is closed;
- change order A, routed on the base lane (twelfth pass, 85 cells with one
  flop, 0.13%): its release-stall term is a register loaded from the next
  values of the staging space and the beat count, with +125.4 ps of setup.
  22 checks pass, among them equivalence, the register proof, frozen, the
  bench and gate-level runs; the base lane's misses stay open, with 1,961
  router violations by the ECO route's count;
- change order B, routed on the tenth pass's base top with the registered
  term's lane views (thirteenth pass, 145 cells, 9 flops, 0.28%): 22 checks
  pass, among them frozen, the register proof against the patched RTL,
  equivalence, the gate-level runs with the priority run, mutants and the
  ECO's goals; the arbiter's paths meet timing (worst +8.9 ps setup, +0.1
  ps hold), and the tenth pass's base top's misses stay open (setup -348.3
  ps, 11,542 router violations, 481 shorts). It has not been run on the
  thirteenth pass's base top.

The hand-off views of all four (`make handoff`, `make eco-a-views`, `make
eco-b-views`) were built from the ninth pass's lane and the databases
above; no lane or top of the new RTL is in them yet.

Each pass of the flow, what it found and what it changed, is summed up in
`runs/README.rst` (Summary of the passes), with a record of its own in `runs/`.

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
the cycle); and, with its reason in `runs/eighth_pass.rst`, the rotation
itself, now in each holding buffer by its own write pointer instead of once
at the die center (finding L4: the top's global-route overflow around the
center); and, at commit `17f707e`, the mends of seven defects found by
running the top level against the interface description, each named with
its failing case in the design review (D1 to D7): a flush that ended before
the runs queued ahead of it had left the release engine, or never;
`FLUSH_STATUS` read idle right after a `FLUSH`; a fragment both cut and
flushed counted twice; the block unreachable once the egress was disabled
under traffic; `IRQ_STATUS` set by a line granted in the first cycle of a
host reset; the batch registers of a lane with several columns moving
before the batch was in host memory; and the core reset, `rel_hold` and the
lanes' records distributed against the lane port budgets. Each has a bench
run that fails on the RTL before the commit and passes on it
(`runs/fifteenth_pass.rst`), and the reset distribution has its own check
(`make reset-tree-check`). At commit `6663e78` the host
reset got the same tree as the core reset, a kept flop for each host region
one stage behind its synchronizer, because the fifteenth pass's top missed
setup by 35.9 ps from the single host reset flop at the tree stage
(`runs/sixteenth_pass.rst`). At commit `2023f7c`, three more defects
found by running the top level against the interface description are
mended, each named with its failing case in the design review (D8 to
D10): a lane with free slots that discarded data on a short hold with the
egress disabled; a closing line staged before a core reset alone that
counted the new batch of its column; and a batch released just before a
host reset and staged after it, written but never counted. Each has a
bench case that fails on the RTL before the commit and passes on it
(`runs/seventeenth_pass.rst`). At commit `c41730c` the slot manager's
`bad_group` became a packed array, because sign-off's register proof of
the seventeenth pass's lane failed on 9 registers: synthesis had widened
the unpacked array into two memory words whose bits the proof paired with
the wrong groups (finding L8, `runs/eighteenth_pass.rst`). The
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
| `core_clk`, lane | 943 ps | nineteenth pass, the lane of `c41730c`: -12.7 ps at SS by sign-off's `slack` check (125 of 32,168 endpoints, -0.52 ns in all), +0.2 ps on the repair's estimate; eighteenth pass -57.4 ps on `2023f7c`; not met | `runs/nineteenth_pass.rst`, `runs/eighteenth_pass.rst` |
| `core_clk`, top | 943 ps | thirteenth pass: -314.4 ps at SS by sign-off's `slack` check (1,383 of 21,886 endpoints, -118.2 ns in all), from the core reset synchronizer through buffered reset wires, after the repair stage's full route (-56.0 ps on the repair's own estimate); tenth pass -348.3 ps; not met | `runs/thirteenth_pass.rst`, `runs/tenth_pass.rst` |
| `host_clk`, top | 1000 ps | thirteenth pass: worst setup +69.9 ps at SS in the final stage's report of the `host_clk` path group (extracted; that report's `core_clk` worst, -314.4 ps, equals sign-off's); sign-off's `slack` check reports the worst of both clocks only; met by the flow's report | `runs/thirteenth_pass.rst` |
| hold | 0 ps | lane met in both modes at every corner (sign-off's `slack` check, nineteenth pass; +4.7 ps at FF in its final stage's report); top -48.1 ps (FF, 129 endpoints, thirteenth pass, sign-off); not met at the top | `runs/nineteenth_pass.rst`, `runs/thirteenth_pass.rst` |
| flat timing | met in both modes | thirteenth pass's top with the ninth pass's lane: func setup -314.4 ps (SS) and -53.9 ps (FF), hold -53.3 ps and -49.4 ps (SS, FF); shift hold -75.4 ps and -68.3 ps; 826 of 2,242 port registers more than 30 ps from the mean at SS, 749 at FF; not met | `runs/thirteenth_pass.rst` |
| crossings | bounded to 0.9 ns | both levels pass at sign-off | `runs/second_pass.rst`, `runs/fifth_pass.rst` |
| lane throughput | 1000 single-beat fragments per 1000 cycles | 1000 | sign-off `bench` on e378ebc and on ffa48bf; `make sim` on 17f707e |
| credit return | at most 8 cycles | 8 | sign-off `bench` on e378ebc and on ffa48bf; `make sim` on 17f707e |
| coverage | 90% of lines and branches | top 99.5% and 99.4%, lane 99.5% and 99.3% (the eleven runs of sign-off's bench, with the chained scenarios, on the RTL of 2023f7c); top 99.6% and 99.3%, lane 99.7% and 99.3% on ffa48bf | `signoff run --only coverage` in `make ci` on 70f03b1 (a fresh clone) and, with the seventeenth pass's last bench, in folders of their own (`runs/seventeenth_pass.rst`); on ffa48bf `runs/third_pass.rst` |
| mutants | 26 of 30, 14 of 20 | top 30 of 30 and 19 of 20 with the seventeenth pass's last bench, 29 of 30 and 18 of 20 with that of 70f03b1; lane 29 of 30 and 20 of 20 with either; all on the RTL of 2023f7c (survivors listed in `tb/README.rst`); top 29 of 30 and 20 of 20, lane 28 of 30 and 20 of 20 on ffa48bf | `signoff run --only mutants` in `make ci` on 70f03b1 and in a folder of its own (`runs/seventeenth_pass.rst`); on ffa48bf `runs/third_pass.rst` |
| lane size | about 21,000 cells | 60,856 cells at synthesis with `COLUMNS` = 2 on the RTL of c41730c (60,939 on 2023f7c), 56,130 logic cells by sign-off's `size` check on the lane of 2023f7c (bound 63,000) | `runs/eighteenth_pass.rst`, `runs/seventeenth_pass.rst` |
| top size | about 18,000 cells | 41,611 cells at synthesis on the RTL of 2023f7c; 39,108 cells at synthesis with the rotation in each holding buffer (eighth pass), 32,088 before it and 28,419 before the third pass's RTL; 46,462 after the tree (bound 54,000) | `runs/seventeenth_pass.rst`, `runs/eighth_pass.rst`, `runs/third_pass.rst` |
| lane outline | 2:1 at 46% | 244 x 122 um at 46% placed; 51% in the final database of the nineteenth pass's lane, 50.0% in the fourteenth pass's (check-levels fails at 46 +/- 2) | `runs/lane_grt.txt`, `runs/nineteenth_pass.rst`, `runs/fourteenth_pass.rst` |
| top outline | 6:1, no pins on the short edges | 1,044 x 174 um, pins on the long edges | `runs/top_grt.txt` |
| SLVT share | at most 28% per level | lane 8.3% (fourteenth pass), top 4.7% (thirteenth pass) in the final databases (`make check-levels`); met | `runs/fourteenth_pass.rst` |
| scan | every chain shifts | `make scan-sim` on the final netlists (ninth pass's lane, thirteenth pass's top): the lane's 8 chains of 1,912 and 1,913 flops and the top's 36 chains, its lanes' 32 included, each shift 1,024 bits with no mismatch, each netlist with a listing traced from the same database; met | `runs/thirteenth_pass.rst` |
| IR drop | 3% (0.5% lane, 2.5% top) | lane 0.559% (VDD) on the lane of `c41730c` (nineteenth pass), 0.470% (VSS) and 0.402% (VDD) on the lane of `2023f7c` (eighteenth pass), top 3.01% (VDD) and 3.09% (VSS, thirteenth pass, the grid of the second pass), 3.65% together by `make check-levels`; not met | `runs/nineteenth_pass.rst`, `runs/eighteenth_pass.rst`, `runs/thirteenth_pass.rst` |
| change order A provision | 60 ps setup slack on the release-stall path in the base lane | nineteenth pass's final lane of `c41730c`: 60.5 ps into the column-update enables, 68.8 ps from the stall inputs; met (fourteenth pass: 51.2 ps and 72.7 ps) | `make eco-a-provision`, `runs/nineteenth_pass.rst` |
| change order A | stalls only under the next fragment's beat count | the stall run holds on the base and releases on the change, on the RTL and on the twelfth pass's ECO netlist; ECO of 85 cells with one flop (0.13%) routed, its registered term +125.4 ps; a whole sign-off run passes 22 checks, and the ECO lane's misses are the base lane's | `runs/eco_a.rst`, `runs/eco_a_registered.rst`, `runs/twelfth_pass.rst` |
| change order B | a lane past the high-water mark wins the next grant; off at reset | the priority run passes on the patched RTL and on the routed ECO netlist (145 cells, 0.28%), and fails on the base and five bad cases; a whole sign-off run on the registered term's lane views (thirteenth pass) passes 22 checks with frozen, the register proof and the ECO's goals; met at function, the base top's timing, routing, DRC and LVS open | `runs/eco_b.rst`, `runs/eleventh_pass.rst`, `runs/thirteenth_pass.rst` |

Every figure that involves a register file rests on its typical-only timing
view, so these figures are estimates. The top's figures come from a layout
that was routed with overflow, built by the flow of commit `fe291e9` and
signed off at commit `c6b9465`; change order B's run was at `0c8d06d`. The
lane's come from the flow of commit `a17efc1`, signed off at that commit,
the eighteenth pass's from the lane of `2023f7c` built by the flow of
`e20b1be` and signed off at that commit, and the nineteenth pass's from the
lane of `c41730c` built by the flow of `795e23c` and signed off at that
commit.
`make signoff` has not yet run end to end, so the figures come from the
runs named in the table, not from one run of one commit.

## Open items

- The RTL of commits `17f707e`, `6663e78`, `2023f7c` and `c41730c` has
  not been laid out and signed off at both levels. The lane of `c41730c`
  was built from an empty folder and had a whole sign-off run in the
  nineteenth pass (`runs/nineteenth_pass.rst`). The top was built only
  through its global route, on the views of the lane of `2023f7c` (-53.2
  ps after the tree, 975 of overflow) and on this lane's global-route views
  (-62.7 ps after the tree, 1,002 of overflow, all of it horizontal, most of
  it in the north band at the center, finding L4). Still to be built: the
  top on the routed lane of `c41730c`, change orders A and B on the new
  databases, the sign-off runs and the hand-off views. The crossings check
  has not judged the crossing entries of `signoff/rxc_top.toml` and
  `signoff/rxc_top_eco.toml` for the new synchronizers, since it reads a
  final top netlist. Change order A's script finds its logic on the new
  lane's netlist and passed its incremental global route on the lane of
  `2023f7c`, but its detailed route stopped twice on scan enable pins of
  untouched flops without access (DRT-1231), each time after most of a
  pass over the whole lane, and was stopped. Its route now first destroys
  the wires of the nets in the start route's violation report
  (`destroy_violation_nets`, `flow/eco_route.tcl`) and those of the cells
  beside its added cells (`destroy_neighbour_nets`), and runs until it
  leaves no violation; it has not run so. The same kind of route stopped
  twice in the lane's repair stage in the twenty-first pass
  (`runs/twenty_first_pass.rst`), so it may stop here too;
  change order B's script (`flow/eco_rxc_top.tcl`,
  `eco/change_b_cone.sv`) has not been run on a new netlist.
- The repair rounds on the global route (`REPAIR_GLOBAL_ROUNDS`) repaired
  nothing with a setting of 1 until commit `3dbbdf5`; the lane of the
  sixteenth pass was repaired on the placement estimate alone, and no
  level has been built with a round yet.
- Top (thirteenth pass): setup -314.4 ps and hold -48.1 ps at sign-off,
  17,027 router violations (441 shorts, DRC 1,876 markers in 12 rules beyond
  a stock block's), port skew 175.0 ps on `core_clk`, 274 slew pins, drop
  3.01% and 3.09% against 2.5% (`runs/thirteenth_pass.rst`). The repair
  stage read -56.0 ps on its estimate; timed on its own global route, the
  repaired top reads -496.8 ps, so the repair was timed on wires that its
  route does not give (finding L6). One more repair round timed on that
  global route takes it to -273.0 ps, and the top takes that round from its
  next build (`REPAIR_GLOBAL_ROUNDS=1`, `runs/fourteenth_pass.rst`); the
  full route of a top with it has not run. The failing endpoints lie
  mostly in the ingress and the holding buffers, and after the route the
  north band's clock repeaters take 120 ps more than the south's, at the
  same lengths, among the ingress's signal wires (finding L2).
- Metal spacing at short edges (`runs/twentieth_pass.rst`,
  `runs/twenty_first_pass.rst`): sign-off's `drc` runs the flow's deck on
  windows of the die, and the deck reports `M1.S.1` to `M3.S.1` only
  between edges longer than 36 nm, so gaps at line ends pass it; `make
  spacing-check` measures every gap under 18 nm (40 nm on M8 and M9) over
  the whole final layout of each of the four configurations and stands in
  (a `tool:` row in `signoff/pending`); `make signoff` runs it on all
  four. No configuration has a finished layout to measure:
  - base lane: the route run to no violation (14 passes in 3 h 7 min on 12
    threads) passes the spacing check, and sign-off's routing (6 of 6
    items), LVS (7 of 7) and DRC (3 of 3, on 65 windows at `--seed 3`), in
    its own final stage without the repair, with setup -75.9 ps and 147
    slew pins (twentieth pass). The repair stage's route of the changed
    nets stopped on pins without access (DRT-1231) in the twentieth pass
    and twice in the twenty-first, so the repair now routes in full from
    the guides (`REPAIR_ROUTE_TRIES=0`); that route was not finished
    within the pass, and the repaired lane has no final layout;
  - base top: its route stays bounded to four passes over a global route
    that overflows by about 920 (finding L4), so its final layout keeps
    the route's violations, M2 and M3 gaps in the north band at the center
    among them; not met, and their count is not measured, since no top of
    the mended RTL has a final layout;
  - lane with change order A: its route now runs to no violation; not yet
    run on the new lane;
  - top with both change orders: change order B's route stays bounded to
    one pass on the base top's violations; not met, for the base top's
    reason, and not measured.

  The wider spacings that the kit asks between short edges (25 to 31 nm,
  `M1.S.2` to `M1.S.4-5` and the same on M2 and M3) are not measured.
- Lane of `c41730c` (nineteenth pass): setup -12.7 ps at SS (125
  endpoints, -0.52 ns), 4 slew pins (322.6 ps against 320), port skew 61.3
  ps against 47.2 ps and clock slew 76.4 ps at TT at 19 pins, drop 0.559%
  against 0.5%, 530 router violations at sign-off (59 shorts at LVS, DRC 46 markers in 5 rules); the repair read +0.2 ps on its estimate
  (finding L6). Utilization is 51% against 46 +/- 2. Change order A's
  provision is met on this lane (`make eco-a-provision`: 60.5 ps into the
  column-update enables and 68.8 ps from the stall inputs, against 60).
- Change order A (twelfth pass): the registered term meets timing, and the
  ECO lane keeps the base lane's misses; its route re-examined the whole
  lane and left 1,961 violations against the base's 689. Change order B
  (thirteenth pass, on the registered term's lane views) keeps the tenth
  pass's base top's misses, and has not been run on the thirteenth pass's
  base top.
- Release 1.0 has not been made: no configuration passes, and `make
  signoff` has not run end to end.
- `make signoff` (now over both revisions and four configurations) has not
  run end to end from a clean checkout.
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
| `scripts/` | our own checks: flat timing, level targets, floorplan and scan targets, metal spacing at short edges |
| `signoff/` | sign-off configurations, the specification's limits, the top's feed points and the open items |
| `doc/` | the interface description, the plan, the design review, the flow, the constraints and the integration notes |
| `runs/` | run records, the table of runs and the layout pictures |
| `eco/` | the change orders' patches to the frozen tree and change order B's logic on the frozen netlist |
| `designs/` | the design descriptions that sign-off reads |

## Running

The landing checks are one command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` groups at both levels, every run of the bench on Verilator
(`make sim`, which has five runs that sign-off's bench, limited to 12 runs,
leaves out), the reset tree check with its bad case, the flow of `rxc_lane` from synthesis
through global placement, the sign-off command's early checks of both
levels' constraints, and the floorplan and scan target check with its
failing case. From 8 threads up the steps run in four tracks side by side;
at 15 threads a trial took 817 s (`runs/ci.rst`). Other targets:

| target | what it does |
| --- | --- |
| `make` | both levels to GDS, the lane first and its views from its routed layout; `make lane-repair` and `make top-repair` run the repair on the routed database that comes before the final stage |
| `make signoff` | `make`, then `signoff run` on the lane and the top, then our own checks, the hand-off views, and the revision with both change orders (ECO lane, its views, ECO top) with `signoff run` on both: four configurations; hours, outside CI |
| `make sim` | every testbench run on Verilator |
| `make xcheck`, `make lane-xcheck` | the four-state checks on Icarus, top RTL and lane netlist |
| `make scan-sim` | the scan shift simulation of both levels' netlists |
| `make flat-timing` | timing of the top with the lanes' netlists and parasitics, both modes and corners |
| `make check-levels` | SLVT share, the lane's utilization, the top's outline and pins, the drop of both levels |
| `make spacing-check` | every gap under the kit's minimum spacing on M1 to M3 and M8, M9, at edges of any length, over the whole final layout of each of the four configurations (`spacing-check-base`: the two levels; `spacing-check-eco`: the two revisions), which sign-off's DRC deck does not measure (`doc/flow.rst`, Own checks); `make spacing-check-selftest` runs its bad layouts |
| `make reset-tree-check` | the top's core and host reset trees, each lane's `rst_n`, `rel_hold` and `batch_written` flops and the record registers, from the RTL; `make reset-tree-check-selftest` runs its two bad cases |
| `make handoff` | each level's GDS, LEF, Liberty a corner, netlist, SPEF, SDC and pin order in `build/handoff/` (`doc/integration.rst`); `make handoff-selftest` runs its bad cases |
| `make eco-a-provision` | the base lane's setup slack on the release-stall path, against 60 ps |
| `make top-readme-image` | the picture of the routed top above |
| `make eco-a-sim`, `make eco-a-layout` | change order A: the patched tree's bench, and the ECO on the routed lane |
| `make eco-top-sim`, `make eco-top-cases`, `make eco-top` | change order B: the patched tree's bench, its bad cases, and the ECO on the routed top |
| `make eco-a-views`, `make eco-b-views` | the ECO revision's GDS, LEF, Liberty a corner, netlist, SPEF, SDC and pin order in `build/handoff/rxc_lane_eco/` and `build/handoff/rxc_top_eco/`, from the routed ECO databases |
| `make model` | the Murphi models (needs the Debian package `rumur`; not run in CI) |

## Tools

The project needs the `signoff` command, which is the project's sign-off; only
its SIGNOFF PASS counts as signed off. It also needs Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 kit with
the OpenROAD flow's platform files, as installed on the build machine.
