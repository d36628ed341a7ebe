Fourteenth pass: the repair timed on its own global route, the lane routed again
================================================================================

This pass started from commit bd60f09. The lane was routed again from the
thirteenth pass's tree stage and global route (``CLOCK_FAR_SINK=30``), then
repaired with ``repair_design`` first and finished, 8 threads
(``make lane-abstract THREADS=8``). Beside it, trials on the thirteenth
pass's top looked for the cause of finding L6 in folders of their own, on
the top's ``8_route.odb`` and its extraction, with copies of the ninth
pass's lane views, 3 to 6 threads. Setup is at SS and hold at FF, and every
figure rests on the register files' typical-only views, so all are
estimates.

The lane routed again
---------------------

The lane was built from the thirteenth pass's tree stage and global route
(``CLOCK_FAR_SINK=30``) with ``make lane-abstract THREADS=8``, beside the
top's trials above:

=================================== ================ ==================
stage                               eighth pass      fourteenth pass
=================================== ================ ==================
tree: setup, hold                   not recorded     -50.0 / +4.8 ps
global route: setup, hold           -77.1 / +1.0 ps, -79.3 / -6.1 ps,
                                    no overflow      no overflow
route, violations after the last    739              772
of four passes
route wall time, threads            1 h 47 min, 14   2 h 20 min, 8
extracted route: setup (TNS), hold  -88.8 ps (-29.0  -102.2 ps (-31.7
                                    ns), -2.4 ps     ns), -1.9 ps
=================================== ================ ==================

The fourteenth pass's route counted 35,071 / 6,273 / 4,865 / 772
violations after its four passes (29 / 44 / 38 / 25 min, 29.5 GB at its
peak). The ninth pass's lane, the last to have a whole sign-off run, is the eighth
pass's route with the ninth pass's repair on it.

The repair stage, with ``repair_design`` first for the first time on the
lane, took the slew and load misses from 146 to 3 and read -3.3 ps setup
and +10.0 ps hold on its estimate (747 cells added or resized, 1,983 nets
routed again). Its route of the changed nets then stopped twice at a scan
enable pin of an untouched flop without access (DRT-1231), 5 and 20
minutes into the first pass, each stop leaving its partial wires, as the
twelfth pass's top had. The stage was stopped and run again with
``REPAIR_ROUTE_TRIES=0``, which routes every net from its guides at once,
as the top does (12 threads). It took 6,142 s in all; the route counted
35,544 / 6,329 / 5,087 / 811 violations after its four passes (19 / 30 /
26 / 18 min, 35.2 GB at its peak). The final stage, the views and the GDS
followed (``make lane-abstract lane-final``).

``signoff run -j 13 signoff/rxc_lane.toml --record --out build/so14/lane``
ran in 827 s with the machine to itself: SIGNOFF FAIL rxc_lane, 21 passed;
failed: clocks; open: routing, ir, drc, lvs, slack, electrical. The
``clocks`` check failed only on its pending row, since nothing under it
fails any more, and the row is gone.

===================================== ======================= =======================
sign-off check                        ninth pass              fourteenth pass
===================================== ======================= =======================
setup at SS (endpoints, total)        -33.4 ps (240, -3.03    -62.3 ps (528, -6.97
                                      ns)                     ns)
hold                                  passes                  passes
clock slew                            63.5 ps at one pin      passes
slew over 320 ps at SS                120 pins, worst 400.4   4 pins, worst 337.9 ps
                                      ps
router violations                     689                     582 (811 by the route's
                                                              own count)
LVS shorts                            48                      66
DRC rules beyond a stock block's      6                       4 (18 markers)
static drop on VDD                    0.554%                  0.553%
===================================== ======================= =======================

The tree setting and ``repair_design`` closed the clock slew miss and took
the slew pins from 120 to 4. Setup is worse: the repair read -3.3 ps on its
estimate and the routed lane -62.3 ps, the lane's share of finding L6, and
the lane has no repair round on the global route yet. ``make
eco-a-provision`` on this lane fails: 51.2 ps into the column-update
enables against 60 ps (61.3 ps on the ninth pass's lane), 72.7 ps from the
stall inputs. ``make check-levels`` with this lane's report and the
thirteenth pass's top: SLVT 8.3% and 4.7%, the top's outline and pins pass;
the lane's utilization 50.0% against 46 +/- 2 points and the drop of both
levels 3.65% against 3% fail.

The top, change order A's lane and the hand-off views were not built again
on this lane, so they stand on the ninth pass's lane views, and ``make``
will build the top again from its global placement.

Why the top's repair does not hold after the route
--------------------------------------------------

The repair stage extracts the route, repairs, and routes the changed nets
again. Its report said -56.0 ps, and the routed top read -314.4 ps at
sign-off. The thirteenth pass showed that the detailed route is not the
cause. This pass timed the repaired top on the repair's own global route.
The repair was run again up to its global route, and that route's estimate
of the 6,605 changed nets (``estimate_parasitics -global_routing
-spef_file``) was merged with the route's extraction of the 48,810 others
(``flow/merge_spef.py``):

=========================================== ============ ===============
timing of the repaired top (SS setup)       worst        total
=========================================== ============ ===============
changed nets on the placement estimate      -56.0 ps     -0.38 ns
changed nets on the repair's global route   -498.0 ps    -103.7 ns
routed and extracted, sign-off              -314.4 ps    -118.2 ns
=========================================== ============ ===============

The global route gives the same worst path as sign-off, through the same
cells: the core reset from ``core_reset_n$_DFF_P_`` to
``u_staging0.boundary_pointer[4]``, where ``place12001`` drives 35.0 fF
in 324.5 ps (25.2 fF and 221.3 ps routed). So the repair was timed on
wires that its own global route does not give. Two things on the way were
ruled out:

- ``global_route -resistance_aware`` gave the changed nets the same layers
  (within 1% on each layer) as the plain global route.
- Read in the other order, ``read_spef`` clears the estimate of every net
  that the file does not hold, so a trial that estimated first and read a
  filtered extraction after timed the changed nets with no wire at all
  (+4.2 ps, meaningless). The repair stage itself estimates the nets that
  it changes after the read, and a check on the top's route confirmed that
  new nets carry their placement estimate (19.5 to 30.4 fF on five
  ``repair_design`` nets).

Repair rounds on the global route
---------------------------------

``flow/repair_rounds.tcl`` adds rounds to the repair stage
(``REPAIR_GLOBAL_ROUNDS``). Each round times the changed nets on a global
route of the repaired level and every other net on the route's extraction,
repairs setup (with rebuffering) and hold, and legalizes only the new and
resized cells. Three trials on the thirteenth pass's top ran the stage with
three rounds and stopped before its detailed route (6 threads).

The first trial ran each round's global route in the repair's own session.
Its reports read -497.4, -273.1 and -202.3 ps, but from the second round on
the estimate warned of routes that stop short of their pins (EST-0026,
over a thousand times, among them the core reset's first net). The same
database timed in a session of its own read -270.8 ps (TNS -80.4 ns)
where the first trial's last report said -202.3 ps (TNS -65.0 ns). Giving
the untouched nets their guides back only after the last round did not
change this. The second trial used the incremental global route instead
(``global_route -start_incremental`` before the repair and
``-end_incremental`` after legalization); it left 259 changed nets with no
route at all, and ``merge_spef.py`` stopped the stage on them. So each
round's global route and estimate now run in a session of their own
(``flow/repair_estimate.tcl``, on a copy of the round's database). The
third trial, 1,761 s:

=========================== ======== =========== ======= ===============
state, changed nets on      setup    setup total hold    cells changed
=========================== ======== =========== ======= ===============
placement estimate          -56.0    -0.38 ns    -2.6    3,683
global route, round 2       -496.8   -113.8 ns   -21.4   394
global route, round 3       -273.0   -97.0 ns    -19.5   505
global route, round 4       -333.7   -97.3 ns    -13.0   report only
=========================== ======== =========== ======= ===============

One round on the global route gains 224 ps of worst slack and 17 ns of
total; the next gains nothing, because each round's own changes are again
timed on their placement estimate and only the following round sees them
routed. The top takes one round (``REPAIR_GLOBAL_ROUNDS=1``) from its next
build, and its last global route left no changed net without guides. The
full route of a top repaired with the round has not been run.

What is left is not the repair's to fix. Of the 1,383 endpoints that fail
at sign-off, 378 start at ``u_buffer0.word_beat``, 214 at
``u_ingress.beat_valid_q``, 209 at ``u_buffer3.write_pointer`` and 193 at
``u_buffer1.read_pointer``; the core reset reaches 38. On the first trial's
last estimate the worst were ``u_lane3/out_valid`` into the staging register
file's write enable (the lane's output 599.3 ps after its clock pin, and
the register file clocked 18.8 ps after the lane pin, 200 to 300 ps ahead
of the top's registers), 162 paths from ``u_buffer0.word_beat`` into
``u_buffer0.queue`` (four hold cells at the start of the path, 157 ps, and
a 21.9 fF wire at 186.5 ps across the congested ingress), and the core
reset, whose synchronizer is clocked 221.6 ps after the
``u_staging0`` registers that it resets. These lie in the top's placement
and clock tree, which the next build of the top works on.

The band tree after the route
-----------------------------

The core reset's worst path shows the band tree's two halves apart after
the route. From the band root's first repeater to the last repeater before
the taps' delay chains, seven repeaters each, the north band took 418 ps
(late, derated +5%) and the south band 262 ps (early, -5%), about 120 ps
apart once the derates are taken out, where the tree stage had balanced
them. The segments are alike in length (59 to 83 um for one sink, 129 to
169 um for two, mostly on M4; the north ones up to 31% over their bounding
boxes, the south ones within 1% but one), but the north segments carry 18.8 to 41.7 fF and take 55 to 68 ps a
repeater, the south ones 6.8 to 34.0 fF and 32 to 53 ps. The north band
holds the ingress and the holding buffers, and its clock wires run among
their signal wires without extra spacing, since the tree is built with
``-apply_ndr none``; several south segments run on M6. A rule of double
spacing for the band tree's nets and a preference for M6 come next (finding
L2); neither can be judged before a detailed route.

