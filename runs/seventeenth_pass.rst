Seventeenth pass: three more top-level mends, the lane built again
==================================================================

This pass started from commit bf676b4 with an empty build folder for the
lane's stages after synthesis (the sixteenth pass's routed lane was of the
old RTL). Running the top level against the interface description on the
base revision and with ``COLUMNS`` = 4 had shown three more defects, two of
them the limits that the design review listed as D8 and D9, and change
order B's patch no longer applied without fuzz. The RTL was mended, the
lane was built again from synthesis, and a top was built through its global
route on views of the new lane's global route, in a folder of its own. Setup
is at SS and hold at FF, and every figure rests on the register files'
typical-only views, so all are estimates.

The three mends
---------------

Commit 2023f7c, each with a bench case that fails on bf676b4 and passes on
the commit (``make sim``: 16 of 16 runs pass):

=========================== ============================================ ==========================
defect (design review)      mend                                         bench case
=========================== ============================================ ==========================
D10: with the egress        the lane raises ``in_full`` (a flop) while   ``egress_disable``, three
disabled, a short hold (a   it holds for want of free slots; the         short holds: on bf676b4
batch close, a sender read, holding buffer discards only on ``in_full``  ``DROP_DISABLED`` read 4, 8
a flush waiting for a free  with the egress disabled, and every other    and 16, with
cycle) discarded fragments  hold stops the next data start               ``ERROR_CAUSE`` [11] set
of a lane with free slots
D8: after a core reset      each staging read side synchronizes its      ``reset_irq``, core reset
alone, a closing line       core reset flop and marks the records        case: on bf676b4
staged before the reset     published before the reset as old; an old    ``BATCHES``,
counted the new batch of    closing line toggles ``batch_old_toggle``,   ``BATCH_BYTES`` and
its column                  which sets ``IRQ_STATUS`` [k] and pulses     ``BATCH_VALUES`` read 1, N
                            nothing at the lane                          and M while the new
                                                                         batch's closing line
                                                                         waits in staging
D9: a batch released just   every closing line that the lane waits for   ``reset_irq``, host reset
before a host reset and     ends in ``batch_toggle`` (granted) or        behind 25 records: on
staged after it was         ``batch_lost_toggle`` (dropped or discarded  bf676b4 ``BATCHES`` read
written but never counted   by the host reset); the second pulses the    0, expected 1
                            lane's new input ``batch_lost``; the end of
                            ``rel_hold`` drops nothing
=========================== ============================================ ==========================

The host reset case exactly as first found, behind 26 records (4 entries of
staging space), passes on bf676b4: the base release rule holds that batch
end until the reset. Under change order A's rule it is released, and the
case fails on change order A's patched tree at bf676b4 (a build in a folder
of its own). The bench keeps both passes; the one behind 25 records puts a
fragment that completes no line ahead of the batch end, so that the batch
end's lines need 16 entries and its closing line waits in the output queue
across the reset under the base rule too.

The runs that chain into the new cases fail on bf676b4 as well (``resets``
and ``columns``); the other twelve pass there. ``make xcheck``, ``make
lane-xcheck`` and its bad case, and ``make reset-tree-check`` (41 of 41)
with both bad cases pass on 2023f7c. The reset tree check does not check
the ``batch_lost`` flops; they are one register per lane in the status
block, as ``batch_written``'s are.

Commit 70f03b1 makes change order B's patch again from the tree (its row
of the priority run in ``tb/README.rst`` had been rejected since ee24f22,
and its ``rtl/`` hunks needed fuzz around the new staging ports) and gives
``signoff/rxc_top_eco.toml`` the base revision's synchroniser entry. The
patch applies with ``-F 0`` alone and after change order A (``make
eco-top-both``), and the bad cases of ``tests/cases/eco_b_*.patch`` still
apply to the patched tree.

Synthesis
---------

=========================== ==================== ====================
level (``flow/synth.tcl``)  bf676b4              2023f7c
=========================== ==================== ====================
top: cells, flops           40,630, 10,800       41,611, 10,908
lane: cells, flops          not run              60,939, 15,485
=========================== ==================== ====================

The top's 108 new flops are the per-lane core reset synchronizers, the
old-record count and marks and the lost and old toggles in staging, the
status block's synchronizers, previous values and ``batch_lost`` flops,
and one ``in_full`` flop per holding buffer.

The lane built again
--------------------

``make lane-grt THREADS=8`` and then ``make lane-route THREADS=8``:

=================================== ======================================
stage                               setup (TNS), hold
=================================== ======================================
place                               -4.5 ps (-0.05 ns), -6.4 ps
tree                                -56.5 ps (-14.8 ns), +8.9 ps
global route (estimate, after the   -94.6 ps (-40.3 ns), +0.4 ps; no
stage's repair)                     overflow
=================================== ======================================

The fifteenth pass's global route read -117.4 ps with no overflow. The
global route stage took 26 minutes. The detailed route's four passes
counted 24,280, 5,021, 4,232 and 750 violations, and it ended at 786 by its
own count, in 2 h 54 min at 8 threads (the sixteenth pass: 36,491, 6,758,
5,454 and 1,098 in 2 h 56 min). ``make lane-final THREADS=12`` was then
started from this route (extraction, repair and its route, final stage).
Its repair read, before its route:

=================================== ======================================
state                               setup (TNS), hold
=================================== ======================================
extracted route, before repair      -87.7 ps (-31.4 ns), -7.8 ps
after repair, changed nets on the   -34.4 ps (-0.82 ns), +10.0 ps
placement estimate
=================================== ======================================

It added or resized 1,453 cells, took the slew and load misses from 71 to
0, and routes 3,560 nets again; its route and the final stage were running
when this record was written. The sixteenth pass's route read -69.4 ps
extracted and -10.0 ps after its repair on the same estimate.

The top on the new lane's global-route views
--------------------------------------------

Views written from the lane's ``7_grt.odb``, one corner a session
(``ABSTRACT_STAGE=7_grt``), and ``make BUILD=... top-grt THREADS=4`` in a
folder of its own:

=================================== ==================== ====================
stage                               6663e78 (sixteenth   2023f7c
                                    pass)
=================================== ==================== ====================
place: setup (TNS), hold            -61.9 ps (-1.2 ns),  -11.0 ps (-0.06 ns),
                                    -74.7 ps             -35.8 ps
tree: setup (TNS), hold             -80.4 ps (-11.1 ns), -25.9 ps (-1.04 ns),
                                    -10.9 ps             +1.4 ps
global route overflow (M2, M4, M6)  919 (217, 268, 418)  994 (257, 292, 413)
=================================== ==================== ====================

The worst path after the tree still runs between two holding buffers
(``u_buffer0.word_beat[396]`` to ``u_buffer3.read_pointer[3]``). The new
crossings are timed under the top's 0.9 ns maximum delay: the staging
sides' core reset flops reach their host-side synchronizers with 359.4 ps
and more to spare. The overflow stays where it was, in the north band at
the die's center (finding L4).

Sign-off's bench, mutants and the CI dry run
--------------------------------------------

The CI dry run of 70f03b1 (a fresh clone, ``env -i``, 5 threads, beside
the lane's route) passed its 11 steps in 3,567 s. Its mutants check drew
from the new RTL and left three survivors at the top, two of them in the
mends' logic: bit 1 of a lane's ``lost_previous`` stuck at 0 (the whole
draw), which pulses ``batch_lost`` of column 1 on every cycle after a lost
closing line, and ``u_staging2``'s ``slot_old`` loaded as 0 (the control
draw), which counts an old closing line read from staging after the core
reset. The bench's ``reset_irq`` run then got two stronger cases: a lost
batch end in every column of every lane, each followed by three counted
batches, and the core reset case on all four lanes at once with the old
closing line behind four records. Each new case fails on a copy of the RTL
with its mutation made by hand and passes on the RTL as it is; ``make sim``
passes all 16 runs.

================================ ======================= =======================
``signoff run --only mutants``   bench of 70f03b1        last bench of this pass
(whole draw, control draw)
================================ ======================= =======================
top                              29 of 30, 18 of 20      30 of 30, 19 of 20
lane                             29 of 30, 20 of 20      29 of 30, 20 of 20
================================ ======================= =======================

The survivors left are the top's offset ring spill slot compare stuck at 1
and the lane's reorder bank read enable held high, as in the sixteenth
pass. Coverage at the top is 99.5% of lines and 99.4% of branches with
either bench, and the lane's 99.5% and 99.3%. The last bench's runs were
made in folders of their own (``signoff run -j 5`` at the top, ``-j 4`` in
the lane, ``--only design,bench,coverage,mutants``).
``make eco-top-both``, ``make eco-top-sim`` (12 runs) and ``make
eco-a-sim`` (its three expected verdicts) pass on 70f03b1, and ``make
eco-top-sim`` passes its 12 runs again with the last bench.

Not run, and weaknesses
-----------------------

- The lane's repair stage with its route and final stage (running when
  this record was written), its views and sign-off run; the top on the routed lane's views; change orders A and B on the new
  databases; every sign-off run, the scan simulation, flat timing and the
  hand-off views.
- The crossings check has not judged the new entries: it reads the final
  netlist, and no top of this RTL has one. The names were read from the
  synthesized netlist.
- The short holds of ``egress_disable`` meet the stream of fragments at
  one point each, 10 to 20 cycles after its first fragment.
- The reset tree check does not check the ``batch_lost`` flops.
- The top's overflow at the center of the north band (994 on these views)
  is not mended.
- The gate-level runs of a whole sign-off run were not run on the longer
  ``resets`` run (38,100 core cycles).
