Twentieth pass: metal spacing at short edges, and the lane's route run to no violation
=======================================================================================

This pass starts from commit ffc11f8. The final layouts of both levels of
that commit, built from a clean checkout, have M1, M2 and M3 gaps under the
kit's 18 nm (``M1.S.1`` to ``M3.S.1``) that sign-off's ``drc`` does not
report: it runs the flow's KLayout deck on windows of the die, and that deck
reports those rules only where neither edge of the gap is 36 nm long or
shorter. The detailed routes of those layouts were bounded to four passes
and left their violations in place (817 to 832 on the lane in the
nineteenth pass, thousands on the top), the likely source of the gaps; the
places were not compared with those violations, since that pass's layouts
are gone with its build folder. This pass
adds a check of our own that measures those gaps over the whole die, and
lets the lane's detailed route run until it leaves no violation. The build
folder did not survive from the nineteenth pass, so the lane was built
again from synthesis. Setup is at SS and hold at FF, and every figure rests
on the register files' typical-only views, so all are estimates.

The check: ``make spacing-check``
---------------------------------

``scripts/spacing_check.drc`` marks every gap under 18 nm on M1, M2 and M3
and under 40 nm on M8 and M9, at edges of any length and corner to corner,
on the whole ``final.gds`` of each level (``doc/flow.rst``, Own checks).

- ``make spacing-check-selftest`` (commit 6076890, and a step of ``make
  ci``): the bad layout fails on all five rules, the good one passes, a
  layout without M1 and a missing layout fail. The flow's deck, run on the
  same bad layout by hand, reported none of its five line-end gaps (it
  reported ``M3.S.6``, the corner, and width and spacing rules of M8 and M9
  that the lines' size breaks).
- The stock gcd of the flow's own examples (``make`` in ``$FLOW_HOME`` with
  ``designs/asap7/gcd/config.mk``, in a folder of its own, 3 threads), routed
  with no violation: passes, 6,270 M1, 4,362 M2 and 2,979 M3 shapes.
- The check measures the kit's floor of 18 nm (and 40 nm), not the wider
  spacings that the kit asks between short edges (``M1.S.2`` to
  ``M1.S.4-5``, 25 to 31 nm, and the same on M2 and M3). A trial script that
  read those rules by edge length marked 19 and 84 places on M1 and 8 on M3
  in the stock gcd as well, so their reading is not settled and they are
  not checked.

The lane of c41730c, flow of e2af294
------------------------------------

``make lane-grt THREADS=12``, then ``make lane-final THREADS=12``, from an
empty build folder.

=============================== ==========================================
stage                           figures
=============================== ==========================================
synthesis                       60,856 cells (87 s)
placement                       -4.0 ps (TNS -19.9 ps), hold -5.8 ps
tree                            -30.0 ps (TNS -4.25 ns), hold +2.7 ps
global route                    -62.6 ps (TNS -19.08 ns), hold +0.8 ps, no
                                overflow (1,198 s)
detailed route                  no violation after 14 passes: 24,903,
                                5,353, 3,866, 813, 342, 201, 78, 41, 41,
                                5, 5, 1, 1, 0 (11,229 s, 3 h 7 min)
extracted route                 -75.9 ps (TNS -8.83 ns), hold -6.3 ps (TNS
                                -24.3 ps), 147 slew and load misses
=============================== ==========================================

The four passes that bounded the route before took it to 813 violations
here; the ten more passes took 1 h 51 min. Setup on the extracted route is
21.6 ps worse than the nineteenth pass's (-54.3 ps), from the detours that
the last passes make.

The route's own final stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^

So that the route could be judged within this pass, the final stage and
the GDS were run on the route's database as it stands, without the repair,
in a folder of their own (``8_route.odb`` copied in as ``8_repair.odb``;
``make BUILD=FOLDER final.gds THREADS=2``). Its report: setup -75.9 ps
(TNS -8.83 ns), hold -6.3 ps, 147 slew violators. Its picture, drawn by
the flow's ``final.png`` rule, is ``lane_route_twentieth.png``.

- ``make spacing-check`` on its ``final.gds`` (2 threads, 160 s): passes;
  no gap under 18 nm on M1 (1,689,597 shapes), M2 (1,185,092) or M3
  (1,040,603); the lane has no M8 or M9.
- ``signoff run -j 3`` on a copy of ``signoff/rxc_lane.toml`` whose
  ``[files]`` name that folder, ``--only routing,drc,lvs --seed 3``:
  SIGNOFF PARTIAL, 3 passed: ``routing`` 6 of 6 items (762 s), ``lvs`` 7
  of 7 (183 s), ``drc`` 3 of 3 (1,324 s; the deck ran on 65 of the die's
  325 windows, and 23,097 markers lie in 14 rules that stock blocks break
  too, which it does not judge). Wire length 648,880 um. The nineteenth
  pass's lane had 530 routing violations, 59 shorts and 46 DRC markers in
  5 rules at sign-off.

The repair stage
^^^^^^^^^^^^^^^^

The repair stage of ``make lane-final`` read the extracted route and
repaired it: 147 slew and load misses to 10, then +0.1 ps and +10.0 ps on
its estimate, from 877 added or resized cells and 1,999 nets routed again.
The route left no violation, so no violation net was destroyed. Its route
of the changed nets keeps every other wire (``REPAIR_ROUTE_TRIES=2``):

- The first try stopped about eight minutes into its first pass on a pin
  without access (DRT-1231), the ``SE`` pin of the scan flop
  ``u_back.u_assembler.g_column[0].u_column.g_value[36].stored[2]``, a pin
  of an untouched net. Its net lost its wires and the second try started.
- The second try passed that point. Its first pass, which works over the
  whole die, ended at 7,330 violations; the second was at 40% with 6,458,
  8 minutes in. The route was stopped there, since it could not end within
  this pass, and its memory was needed for the runs below. The first pass
  over the level's own route had ended at 24,903 and its second at 5,353, so
  this route of the changed nets, started from a route with no violation,
  is not yet shown to be shorter than a full route from the guides.

The repaired lane's final stage, its GDS and its sign-off were not reached
in this pass.

The top
-------

The top was not laid out to its final stage in this pass. On this lane's
global-route views (``ABSTRACT_STAGE=7_grt``, a folder of its own, 3
threads), its placement read -18.6 ps and hold -48.2 ps, its tree -24.3 ps
(TNS -0.71 ns) and hold -27.7 ps (TNS -1.95 ns), and its global route
overflows by 922 (M2 275, M4 281, M6 359), as in the nineteenth pass
(finding L4). The top's detailed route stays bounded to four passes
(``rxc_top_DRT_ENV``): over a global route with overflow it does not reach
no violation, and its final layout keeps the route's violations, among them
the M2 and M3 gaps in the north band at the center. The top's spacing is
open until its overflow is mended.
