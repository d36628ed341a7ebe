Eighteenth pass: the new lane finished and signed off, the top on its views
===========================================================================

This pass starts from commit e20b1be and the seventeenth pass's lane build
(RTL of commit 2023f7c), whose repair stage and final stage had finished
after that pass's record was written. It writes the lane's views, runs a
whole sign-off of the lane, and builds the top and the two change orders on
them. Setup is at SS and hold at FF, and every figure rests on the register
files' typical-only views, so all are estimates.

The lane's repair and final stages
----------------------------------

``make lane-final THREADS=12`` on the seventeenth pass's route. The repair
stage (7,556 s) routed the level again in full from its guides; its four
passes ended at 35,536, 6,015, 4,565 and 784 violations by the router's own
count. The final stage extracted that route (125 s):

=================================== ======================================
state                               setup (TNS), hold
=================================== ======================================
extracted route, before repair      -87.7 ps (-31.4 ns), -7.8 ps
after repair, changed nets on the   -34.4 ps (-0.82 ns), +10.0 ps
placement estimate
final stage, extracted route        -57.4 ps (-3.57 ns), +5.0 ps; 9 slew
                                    violators
=================================== ======================================

The repair's estimate was again kinder than the route that followed it
(design review, finding L6), by 23 ps this time against 52 ps on the
sixteenth pass's lane. ``make lane-abstract`` then wrote the views, one
corner a session, in 123 s.

The lane's sign-off
-------------------

``signoff run -j 8 signoff/rxc_lane.toml`` in a folder of its own, beside
the top's flow (1,455 s): SIGNOFF FAIL rxc_lane, 20 passed; failed: rtl,
ir, clocks, record; open: routing, drc, lvs, slack, electrical.

===================================== ======================= =======================
sign-off check                        fourteenth pass         seventeenth pass's lane
===================================== ======================= =======================
setup at SS (endpoints, total)        -62.3 ps (528, -6.97    -57.4 ps (206, -3.57
                                      ns)                     ns)
hold                                  passes                  passes (+4.8 ps at FF)
clock slew at TT                      passes                  68.1 ps at 9 pins
port skew on core_clk at SS           passes                  54.4 ps at 3 of 373
                                                              port registers
slew over 320 ps at SS                4 pins, worst 337.9 ps  9 pins, worst 324.3 ps
router violations                     582 (811 by the route's 503 in 19 rule items,
                                      own count)              102 shorts (784 by the
                                                              route's own count)
LVS shorts                            66                      48
DRC rules beyond a stock block's      4 (18 markers)          5 (33 markers)
static drop, VDD and VSS              0.553% on VDD           0.402% and 0.470%
register proof against the RTL        passes                  9 of 15,517 registers
                                                              not proved
===================================== ======================= =======================

The bench (14 of 14), gate-level runs (22 of 22), coverage, mutants,
equivalence of the netlists, crossings, power and the constraint checks
pass. ``ir`` failed only because its pending row had nothing left to
cover, and the row is removed. ``record`` failed on the wire length
(654,710 um against 640,230 um recorded for the fourteenth pass's lane).

The register proof is a naming fault of synthesis, not of the netlist's
function (design review, finding L8). Yosys took the slot manager's
unpacked array ``bad_group[8]`` (4 bits each) for a memory and widened it
into two 16-bit words, as its log says:

.. code-block:: text

   Widening base width of memory u_front.u_slots.bad_group ... by factor 4

So netlist bit ``bad_group[w][4s+b]`` holds RTL ``bad_group[4w+s][b]``, and
the proof, which pairs registers by name first, paired netlist
``bad_group[1][0..3]`` (group 4) with RTL group 1 and left ``flush_cut_count``,
which reads them, unmatched. The array came in with commit 17f707e, and no
lane after it had a register proof until this one. Synthesizing
``rxc_slots`` alone with the lane's script and running it beside its RTL for
200,000 random cycles gave no mismatch; nor did the whole lane's synthesized
netlist beside the lane RTL under the 16 bench runs. Commit c41730c makes the
array packed, which synthesis keeps as plain flops under their RTL names. On
a floorplan of the lane synthesized from it, ``signoff run --only rtl``
proves 15,500 of 15,500 registers, where the same run on a floorplan of
2023f7c fails on the same 9. Two other mends were tried and not taken:
``memory -nomap -nowiden`` in synthesis proves 15,497, leaving three bits of
``flush_cut_count`` to random runs, and so does listing the array's flops as
retimed, which they are not. The lane is built again from synthesis with
this RTL.

The clock tree misses are new to this lane. Three of the lane's port
registers (``u_back.u_lane_regs.write`` the earliest, at 323.3 ps against a
mean of 377.8 ps) run more than 47.2 ps ahead of the mean, and one leaf of
the output queue's value ring (9 clock pins, ``data[585]`` among them)
reaches 68.1 ps of slew at TT. Both have pending rows now.

The top on the lane's views: a scan hop and the input ports' hold
-----------------------------------------------------------------

``make top-grt THREADS=4`` on the new views read -276.1 ps after placement
and -266.0 ps (TNS -16.0 ns) after the tree, where the same RTL on the
lane's global-route views had read -11.0 and -25.9 ps in the seventeenth
pass. The worst path starts at the ingress register ``u_buffer0.word_beat[271]``:

.. code-block:: text

     3   75.49  927.30  357.79  357.79 ^ u_buffer0.word_beat[271]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3   68.22   70.74  134.21  492.00 ^ trunk_center_west_137/Y (BUFx12_ASAP7_75t_L)

Its net, which is held from repair as the start of a trunk, also carries
the scan input of ``u_staging3.entry_data[113]``, 394 um away. The chains
are stitched by location, and here the chain left the center channel for
the staging rows in the one place where a held net led it. Nothing may
buffer a held net before the tree's hold repair, so the hop loaded the
trunk's start with 75 fF. It was the only long hop on a held net in this
build, and there was none in the seventeenth pass's trial.
``flow/scan_stitch.tcl`` now starts any hop of more than 20 um from a held
net at a buffer beside the net's driver; repair then buffers the hop like
any other net. The lane has no held nets, so its chains are unchanged.

The same build put 6,671 hold buffers in at the tree stage. In the
seventeenth pass's trial, 1,298 of its 6,977 stood on the ``rx_`` inputs
(HB1xp67, up to four a bit): the input ports' minimum delay counts from the
mean clock arrival, and the ingress register's leaf arrives about 50 ps
after it at FF (``rx_data[100]``: 454.5 ps for the mean's reference, 503.9
ps at the register). Those delay cells stand where the
ingress register stands, at the center of the north band, which is where
the global route overflows (finding L4). With the longer delay cells
(HB2xp67 to HB4xp67) freed for the tree's hold repair as well, a trial
from the same floorplan with both changes read:

=================================== ==================== ====================
top, same views                     flow of e20b1be      scan hop buffered,
                                                         longer delay cells
=================================== ==================== ====================
place: setup (TNS)                  -276.1 ps (-2.40 ns) -9.0 ps (-0.04 ns)
tree: setup (TNS), hold             -266.0 ps (-16.0     -53.2 ps (-6.01 ns),
                                    ns), -3.5 ps         +8.7 ps
hold buffers at the tree            6,671                3,706
global route overflow (M2, M4, M6)  1,102 (293, 252,     975 (243, 230, 492)
                                    534)
overflow at the north band's        315                  242
center (x 480 to 570 um)
=================================== ==================== ====================

The top takes both (``HOLD_CELLS`` in its tree settings). The repair stage
on the route still frees HB1xp67 alone. The overflow is lower but not
gone, and the rest of it stays in the north band (finding L4).

The lane built again on the mended RTL
--------------------------------------

``make sim`` passes its 16 runs on commit c41730c, and ``make xcheck``
passes. ``make lane-final lane-abstract THREADS=12`` then started from
synthesis, with the flow of commit c4d87f5 (its global placement writes
"0 hops from held nets buffered" for the lane):

=================================== ==================== ====================
stage                               2023f7c (seventeenth c41730c
                                    pass)
=================================== ==================== ====================
synthesis: cells, flops             60,939, 15,485       60,856, 15,485
place: setup (TNS), hold            -4.5 ps (-0.05 ns),  -4.0 ps (-0.02 ns),
                                    -6.4 ps              -5.8 ps
tree: setup (TNS), hold             -56.5 ps (-14.8 ns), -30.0 ps (-4.25 ns),
                                    +8.9 ps              +2.7 ps
global route (estimate, after the   -94.6 ps (-40.3 ns), -61.0 ps (-21.3 ns),
stage's repair)                     +0.4 ps; no overflow -8.7 ps; no overflow
detailed route, violations after    35,015 / 6,002 /     36,219 / 6,416 /
each of four passes                 5,035 / 786 (8       4,737 / 852 (12
                                    threads, 2 h 54 min) threads, 2 h 0 min)
extracted route                     -87.7 ps (-31.4 ns), -71.9 ps (-13.6 ns),
                                    -7.8 ps              -8.4 ps
repair, changed nets on the         -34.4 ps (-0.82 ns), 0.0 ps, +10.0 ps;
placement estimate                  +10.0 ps; 1,453      973 cells, 2,273
                                    cells, 3,560 nets    nets
=================================== ==================== ====================

The global route stage took 24 minutes.

A CI dry run of commit 14f8c86 (a fresh clone, ``env -i``, 3 threads,
beside the lane's build) passed its 11 steps in 4,306 s. Its function checks
give the same coverage and mutants as on 2023f7c: top 99.5% and 99.4%, 30
of 30 and 19 of 20; lane 99.5% and 99.3%, 29 of 30 and 20 of 20.
