Fifteenth pass: seven defects mended in the RTL, both levels started again
==========================================================================

This pass started from commit 4c2a551 on a replaced machine, with an empty
build folder. Running the top level against the interface description had
found seven defects in logic that the base revision and both change orders
share. They were mended in the frozen RTL at commit 17f707e, each with a
bench run that fails before the mend and passes after it, and the documents
follow the RTL (design review, D1 to D9). The lane was then built again from
synthesis (``make lane-final THREADS=8``), and a top was taken through its
global route on views written from the lane's global route, in a folder of
its own, to judge the new reset tree at the tree stage. Setup is at SS and
hold at FF, and every figure rests on the register files' typical-only
views, so all are estimates.

The defects and their mends
---------------------------

================================ ============================================ ==========================================
defect (design review)           cause                                        mend
================================ ============================================ ==========================================
D1 flush ends early or never     a run counted as retired when its last       a run retires once every fragment ahead
                                 fragment was freed as bad in D, while        of it has left R; a bad run end behind Q
                                 earlier fragments were still in Q or R; the  or R is owed by the youngest fragment
                                 pointer could also step past the snapshot    ahead; the wait compares by distance
D2 ``FLUSH_STATUS`` idle after   the read was decoded in the cycle before     busy also counts the accepted request in
``FLUSH``                        the front raised ``flush_busy``              flight
D3 cut and flushed counted       the flush counted the sender's bitmap, cut   the flush leaves out slots already bad;
twice                            fragments included, and a later cut of a     the cut of a flushed fragment counts
                                 flushed fragment counted again               nothing
D4 egress disabled under         every lane held with its holding buffer      a holding lane discards the fragment at
traffic                          full of data, so no configuration packet     its head while the egress is disabled
                                 could enter                                  (``DROP_DISABLED``, ``ERROR_CAUSE[11]``)
D5 ``IRQ_STATUS`` after a host   the arbiter granted in the first cycle of    no grant while the host domain is in
reset                            the reset, and the line never left           reset
D6 batch registers with several  one batch toggle per lane; the registers     a toggle per column, pulsed into the
columns                          moved at the release                         lane's ``batch_written``; the registers
                                                                              move when the closing line is written
D7 reset distribution            one synchronizer drove every region and      a kept reset flop per region and lane, a
                                 lane, one ``rel_hold`` flop all four lanes,  ``rel_hold`` flop per lane, a record
                                 records straight into staging                register before each staging write side
================================ ============================================ ==========================================

Each bench run below was run on the RTL of commit 4c2a551 with the new
bench and model, and on commit 17f707e (Verilator, ``+period_ns=0.943``,
seed 1; the six new runs also with seeds 2 to 5, 24 of 24 failing before and
passing after). With ``COLUMNS`` = 4 in a copy of the package, all runs
pass on the new RTL, and ``column_batches`` fails on the old one the same
way.

================ ============================================================================= ========
run              first failing check on the RTL before the mends                               17f707e
================ ============================================================================= ========
flush_order      ``FLUSH_STATUS read 00000000 while fragment E waits for staging``, then        PASS
                 column 1's value line holding another fragment's bytes
flush_status     ``FLUSH_STATUS read 00000000 in the word of its FLUSH write``                  PASS
flush_counts     ``DROP_FLUSH after a flush that freed a cut fragment read 00000002,            PASS
                 expected 00000001``
egress_disable   ``EGRESS_CONTROL = 1 not presented within 2000 cycles, credits 0 0 0 0``       PASS
reset_irq        ``lane 3: IRQ_STATUS 00000008 with the closing line ... never written``         PASS
                 (9 of 100 points)
column_batches   ``lane 1 column 1 register 0x028 read 00000001 after the first batch's         PASS
                 interrupt, expected 00000000``
config           ``ERROR_ENABLE read 000007ff, expected 00000fff`` (the wider register)         PASS
resets           ``BATCHES read 00000004, expected 00000003`` (a batch whose closing line a     PASS
                 host reset discarded)
flush            ``DROP_FLUSH read 00000002, expected 00000001`` (D3, first case)               PASS
================ ============================================================================= ========

``make sim`` on 17f707e passes all 16 runs (workload 1000 fragments per 1000
cycles, credit return 8 cycles, column rotation 999), and ``make xcheck``
passes. ``make reset-tree-check`` passes 16 of 16 checks on the new RTL,
passes none of its 29 checks on the old one, and fails on its bad case
(one ``rel_hold`` flop for four lanes), which ``make ci`` now runs. The change order A patch
applies unchanged; the change order B patch needed new context lines only.

The first CI dry run of these runs (a fresh clone, 5 threads) failed
sign-off's ``design`` check at both levels: ``fail bench/runs: 16 runs (at
most 12)``; bench, coverage and mutants passed at the top with all sixteen
(six of the draw survived, three of them in mended logic: a staging write
side's reset flop stuck at 1, the input's flag of a flushed fragment and the
window's count of flush drops). Sign-off's bench now lists
eleven runs, ``flush_order`` the only new one, so that each change order can
add its own. The other five new runs run in ``make sim``, which ``make ci``
now runs, and not in sign-off's coverage and mutants. Chaining them into
the old runs, each part after a reset of both domains, was tried and
failed on the model's registers and on lines written twice across the
parts, and was not kept.

With the eleven runs, the second CI dry run (commit 5e00a9d, a fresh clone,
6 threads) passed sign-off's function checks at both levels:

========== ======================= ==============================
level      coverage, lines and     mutants caught, whole draw and
           branches                control draw
========== ======================= ==============================
top        99.4% and 99.2%         28 of 30 and 16 of 20
lane       99.3% and 99.1%         28 of 30 and 18 of 20
========== ======================= ==============================

The survivors are listed in the bench's notes; five of the ten concern the
flag of a fragment freed by a flush while its beats arrive and the flush's
count.

Synthesis
---------

============================== =============== ===============
level                          before          17f707e
============================== =============== ===============
lane cells (``make``)          59,704          61,215
top cells, flops               38,962, 10,161  40,990, 10,793
============================== =============== ===============

The top's count before comes from the same synthesis script on the RTL of
4c2a551; the new flops are the record registers (4 x 130), the region reset
and ``rel_hold`` flops and the discard flops.

The lane built again
--------------------

=================================== ======================================
stage                               17f707e, 8 threads
=================================== ======================================
place: setup, hold                  -5.0 / -7.4 ps, 47% utilization
tree: setup (TNS), hold             -44.4 ps (-6.2 ns), +6.5 ps
global route, repair                from -152.6 ps (1,003 endpoints) to
                                    -59.7 ps (373) on the routes'
                                    estimate, hold +10.0 ps
global route, after the full        -117.4 ps (-15.2 ns), -3.0 ps, no
reroute                             overflow, 50% utilization
stage times                         synthesis 73 s, placement 511 s, tree
                                    890 s, global route 3,584 s
=================================== ======================================

The fourteenth pass's global route read -79.3 ps. The worst paths of the
new lane's global route end at the ``out_data`` port flops by the south
pins, from the output queue's head pointer through a 40 fF wire (119 ps),
and in the assembler, as before; none runs through the mended logic. The
global route stage took an hour, most of it in the setup repair's first
endpoints. The detailed route started at 14:16 and was still running when
this pass landed, in its fourth and last pass, after 36,491, 6,758 and
5,454 violations in the first three (30.8 GB at its peak so far).

A top on the lane's global-route views
--------------------------------------

Views were written from the lane's ``7_grt.odb`` (``ABSTRACT_STAGE=7_grt``,
one corner a session) into a folder of their own, and the top was built
from synthesis through its global route on them
(``make BUILD=... top-grt THREADS=4``, 6 to 15 minutes a stage). These
views are not the routed lane's, so the figures only judge the top's own
structure.

=================================== ======================================
stage                               17f707e on early lane views
=================================== ======================================
place: setup, hold                  -52.1 / -74.4 ps, 73% with the lanes,
                                    48,188 cells, 2,479 slew violators
                                    before the tree
tree: setup (TNS), hold             -115.8 ps (-26.5 ns), -7.8 ps
global route                        816 of overflow (allowed); the report
                                    is the placement estimate
=================================== ======================================

The core reset paths now meet with room: into the region reset flops the
worst has +291.4 ps (``u_staging0.core_reset_n``), and from them +212.0 ps
(``u_staging3.published``), against -314.4 ps from the synchronizer through
the reset wires on the thirteenth pass's routed top. The worst setup paths
are the ingress's (``u_buffer0.word_beat[396]`` to ``u_buffer3.queue[0]``,
-115.8 ps). The host reset still fans out from one flop
(``host_reset_n``): its worst path, to ``u_staging3``'s line register gates,
misses by 35.9 ps on the placement estimate.

Not run, and weaknesses
-----------------------

- The lane's detailed route, its repair and final stages, the top on the
  routed lane's views, change orders A and B on the new databases, every
  sign-off run, the scan simulation, flat timing and the hand-off views
  were not run on the new RTL. The ECO scripts and change order B's cone
  were written for the old netlists.
- D8 and D9 (design review) stay open: a late ``batch_written`` pulse after
  a core reset alone can be taken for a new batch end's, and a batch end
  whose last line is staged only after a host reset is never counted.
- ``egress_disable`` withdraws the data still queued once the enabling
  write is in, so traffic that continues past a discard is not tested; the
  discards are inferred from the windows that the design reports.
- The ``flush_order`` sweep meets the stepping fault at one offset on one
  lane of the old RTL; a change of pipeline latency could move that point
  outside the sweep.
- A beat that continues no fragment and follows a discarded fragment is
  discarded with it, so it is not counted in ``DROP_FRAMING``.
- ``cfg_rvalid``, ``cfg_rdata``, ``sts_drop`` and ``sts_error`` reach their
  top flops through logic (the read data's OR over the lanes, the
  ``ERROR_CAUSE`` update), as the constraints document now says;
  ``make reset-tree-check`` does not check that each lane's
  ``batch_written`` comes from a flop of its own.
