Sixteenth pass: the host reset tree, the lane routed, the repair rounds mended
==============================================================================

This pass started from commit 8a87e54 with the fifteenth pass's build
folder. The host reset got a kept flop per region, as the core reset had,
because the fifteenth pass's top missed setup from its single host reset
flop, and a top was built again through its global route on the lane's
global-route views, in a folder of its own, to judge the change. The
lane's detailed route, which the end of the last session had stopped, was
run again from its global route and repaired; the repair's rounds on the
stage's own global route turned out to repair nothing, and were mended and
tried. Sign-off's bench now takes in the runs added for the fifteenth
pass's mends. Setup is at SS and hold at FF, and every figure rests on the
register files' typical-only views, so all are estimates.

The host reset tree
-------------------

On the fifteenth pass's top, the host reset fanned out from its
synchronizer's output flop to the egress, the mailbox and joint clear's
host sides and the four staging read sides, across the strip, and missed
setup by 35.9 ps at ``u_staging3``'s line register gates after the tree.
Commit 6663e78 gives each of these seven regions a kept flop one stage
behind the synchronizer, so the host domain enters and leaves reset one
``host_clk`` cycle later, and the interface description says so (the DMA
engine's first ``tx_credit`` comes in the fifth cycle after
``host_rst_n`` rises, and a host reset alone lasts at least five cycles).
The bench moves its host reset cycles by one. ``make reset-tree-check`` now
checks both domains and each lane's ``batch_written`` flops, and fails on
the old RTL (32 of 41 checks) and on a new bad case in which two staging
read sides share one flop. ``make sim`` passes all 16 runs, and ``make
xcheck``, ``make eco-a-sim`` and ``make eco-top-sim`` pass.

The top was synthesized again and built through its global route on the
fifteenth pass's views of the lane's global route (``make BUILD=...
top-grt THREADS=4``), beside the lane's route:

=================================== ==================== ====================
stage                               fifteenth pass       6663e78
=================================== ==================== ====================
synthesis: cells, flops             40,990, 10,793       40,630, 10,800
place: setup (TNS), hold            -52.1 ps (-6.0 ns),  -61.9 ps (-1.2 ns),
                                    -74.4 ps             -74.7 ps
tree: setup (TNS), hold             -115.8 ps (-26.5     -80.4 ps (-11.1 ns),
                                    ns), -7.8 ps         -10.9 ps
worst host reset path at the tree   -35.9 ps             +201.9 ps
global route overflow               816                  919
=================================== ==================== ====================

On the tree stage's database (placement estimate), the new flops' worst
paths read +201.9 ps from the egress's flop (to ``tx_data[257]``) and
+229.2 to +400.9 ps from the four staging flops, and the worst
``host_clk`` path of the top is +19.8 ps (``u_staging3.data_count[1]``).
The worst paths are the holding buffers' (``u_buffer3.queue_write``,
``u_buffer0.word_beat`` into ``u_buffer0.entry``) and the configuration
count. The global route's congestion report lists 834 of the overflow in
701 markers, all but 7 of them horizontal. 380 of it lies between x = 500
and 550 um, at the die's center, and 627 in the north band (y above
156 um), where the ingress register, the configuration decoder and the
trunks' starts stand, as in the earlier passes.

Since each ingress bit runs from its register under the pins to its two
trunk buffers in the center channel, a narrower pin span should shorten
those runs in the north band. A trial with the ingress pins within 60 um
of the center instead of 110 (``INGRESS_HALF_SPAN=60``, the same views and
RTL, 4 threads) did not bear this out:

=================================== ==================== ====================
stage                               110 um               60 um
=================================== ==================== ====================
place: setup (TNS)                  -61.9 ps (-1.2 ns)   -66.4 ps (-0.7 ns)
tree: setup (TNS), hold             -80.4 ps (-11.1      -97.2 ps (-11.9 ns),
                                    ns), -10.9 ps        -9.6 ps
global route overflow (M2, M4, M6)  919 (217, 268, 418)  864 (243, 228, 381)
overflow in the report, x = 500 to  380                  331
550 um
=================================== ==================== ====================

The span stays at 110 um. The hot spot is the corner of the north band and
the center channel, where the 1,024 center trunk buffers stand, and the pin
span moves little of it.

The lane routed
---------------

``make lane-final THREADS=8`` ran the lane's detailed route again from the
fifteenth pass's global route (-117.4 ps, no overflow). Its four passes
counted 36,491, 6,758, 5,454 and 1,098 violations (the fourteenth pass:
772 after four), in 2 h 56 min at 31.5 GB at its peak. Of the 1,098, 445
are pin-access (Lef) markers, 387 metal spacing and 194 shorts.

The repair stage then ran on the extracted route with
``REPAIR_GLOBAL_ROUNDS=1``, 8 threads:

=================================== ======================================
state                               setup (TNS), hold
=================================== ======================================
extracted route, before repair      -69.4 ps (-6.16 ns), -5.2 ps
after repair, changed nets on the   -10.0 ps (-0.05 ns), +10.0 ps
placement estimate
changed nets on the stage's own     -26.2 ps (-1.01 ns), +10.0 ps
global route (round 2)
=================================== ======================================

The repair added or resized 1,006 cells (505 of them hold buffers) and
routed 2,498 nets again, and took the slew and load misses from 206 to 43.
Round 2 only reported: with ``REPAIR_GLOBAL_ROUNDS=1`` the loop in
``flow/repair_rounds.tcl`` stopped before its first repair, where the flow
document says that one round repairs and the round after it reports. Commit
3dbbdf5 mends the loop. The stage was then run again on a copy of the
route with the mended loop and stopped before its fill and route (4
threads, 16 minutes):

=================================== ======================================
state                               setup (TNS), hold
=================================== ======================================
after the repair, on the placement  -10.0 ps (-0.05 ns), +10.0 ps
estimate
round 2 on the stage's global       -26.2 ps (-1.01 ns), +10.0 ps; 124
route, then repaired                cells added or resized, 521 nets
round 3 on the stage's global       -30.4 ps (-1.18 ns), +10.0 ps
route, report only
=================================== ======================================

On the lane the round gains nothing, so the lane takes no round
(``mk/flow.mk``). The top keeps its setting of one, which with the mended
loop now repairs once: on the fourteenth pass's top the first repair's
estimate had been 440 ps too kind, and one round took 224 ps back, where
on the lane the estimate is 16 ps too kind and the round gives nothing
back.

The stage's route of the repaired lane, from the guides with every signal
wire destroyed, counted 37,194 violations after its first pass (35,544 in
the fourteenth pass) and was stopped at half of its second pass (28,343),
with 40 GB of the machine's 47 in use beside the landing checks and a trial.
It could not have ended with time left for the final stage and sign-off in
this session, and the lane's repair setting has changed since, so the next
build repairs this route again. The lane's ``8_route.odb`` and its
extraction stand in the build folder, and the next build starts from the
repair stage.

Change order A on the new lane
------------------------------

``flow/eco_rxc_lane.tcl`` was run on a copy of the new lane's global-route
database with parasitics estimated from its guides and the detailed route
off (``ECO_A_DETAILED_ROUTE=0``, 4 threads), to see whether it finds its
registers and gates on the new netlist. It does: every register name and
the release threshold's gate are found, and it adds the same 85 cells and
changes the same 29 nets as on the old netlist. It then stopped in the
incremental global route of the changed nets (``GRT-0183``, heap underflow
in the 3D maze route, on ``held[6]``'s net), in five variants of the
route's settings, and also on a database routed globally in full and read
back. Only a full global route in the same session before the incremental
one passed; on that copy, the release-stall register had +127.1 ps setup
and +77.9 ps hold, and the column-update enables missed by 28.1 ps before
and after the change (``make eco-a-provision`` asks for 60 ps). The script
is not changed: whether the stop recurs on the repaired lane's database,
and how the full route in the session would treat a routed database, has
not been run.

Sign-off's bench and the surviving mutants
------------------------------------------

Sign-off's bench lists eleven runs, so that each change order can add its
own within its limit of twelve, and the five runs added for the fifteenth
pass's mends ran only in ``make sim``. Commit ee24f22 lets three listed runs
go on into them without a reset between the parts: ``flush`` into
``flush_counts`` and ``flush_status``, ``resets`` into ``reset_irq``, and
``columns`` into ``column_batches`` and ``egress_disable``. Chaining alone
killed none of the top's five survivors, so ``flush`` also got two new
cases: a busy flush that drops fragments on every lane (the survivor in
``counted_flush`` sits in lane 2, where no run dropped during a busy
flush), and a fragment outside the window that is still arriving when its
sender is flushed and is then cut by the next header, which counts in
``DROP_FRAMING`` only. Chained after ``flush_counts``, ``flush_status``'s
read in the word of its ``FLUSH`` write returns the previous flush's freed
count, which the interface leaves open for that read, so the check there
takes either count; run alone it compares exactly as before.

=============================== ======================= =======================
``signoff run --only mutants``  30c6872                 ee24f22
(whole draw, control draw)
=============================== ======================= =======================
top                             29 of 30, 16 of 20      29 of 30, 19 of 20
lane                            28 of 30, 18 of 20      29 of 30, 20 of 20
=============================== ======================= =======================

The survivors left are the top's inverted reset value of a lane's
``rel_hold_q`` and the offset ring's spill slot compare stuck at 1, and the
lane's reorder bank read enable held high, which changes no output. Top
coverage is 99.5% of lines and 99.4% of branches, the lane's 99.5% and
99.3%. The runs were made in a folder of their own at 4 threads; the
eleven runs take about 35 s in the mutants check, and ``resets`` grew from
about 8,500 to 31,600 core cycles, which the gate-level runs of a whole
sign-off run will feel. ``make sim`` passes all 16 runs.

The CI dry run of ee24f22 (a fresh clone, ``env -i``, 5 threads) passed
its 11 steps in 2,543 s, with the same survivors and coverage (top 99.5%
and 99.4%, lane 99.5% and 99.3%); that of 3dbbdf5, before the bench
change, passed in 2,527 s, and that of 6db07df, with this record, in
972 s at 12 threads.

Not run, and weaknesses
-----------------------

- The lane's repair stage with its route, its final stage, views and
  sign-off run; the top on the routed lane's views; change orders A and B
  on the new databases; every sign-off run, the scan simulation, flat
  timing and the hand-off views. None of the RTL of 17f707e and 6663e78
  has a routed and extracted figure yet.
- Change order A's incremental global route stopped (GRT-0183) on the
  copy of the lane's global route, and a fix has not been chosen. Change
  order B's script was not run on a new netlist; it now takes its reset
  from the egress's own flop, which only its synthesis in a folder of its
  own has seen.
- The top's overflow at the center of the north band (919 on the lane's
  global-route views) is not mended; narrowing the ingress pins was tried
  and not kept.
- The gate-level runs of a whole sign-off run were not run on the longer
  ``resets`` run (31,600 core cycles, about 8,500 before).
- Two mutants survive at the top (a lane's ``rel_hold_q`` reset value
  inverted, the offset ring's spill slot compare stuck at 1) and one in the
  lane's own draw (a reorder bank read enable held high, which changes no
  output). D8 and D9 stay open (design review).
- ``flush_status`` chained after ``flush_counts`` accepts either the
  current or the previous flush's count in the word of the ``FLUSH`` write,
  since the interface fixes only ``busy`` for that read.
