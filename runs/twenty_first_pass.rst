Twenty-first pass: the repaired lane's route, and the spacing check over four layouts
=====================================================================================

This pass starts from commit c4673fc, with the twentieth pass's build folder:
the lane of c41730c through its detailed route, run to no violation, and
its extraction. It measures metal spacing on the final layouts of all four
configurations, and tries again to route the repaired lane. Setup is at SS
and hold at FF, and every figure rests on the register files' typical-only
views, so all are estimates.

No final layout of any level or revision was finished in this pass, so no
spacing figure and no sign-off figure below is of a finished layout.

The spacing check over four layouts
-----------------------------------

Commit 48125e9: ``make spacing-check`` reads the final layout of each of the
four configurations (``SPACING_LEVELS``): ``build/rxc_lane/final.gds``,
``build/rxc_top/final.gds``, ``build/eco_a/eco.gds`` (the lane with change
order A) and ``build/eco_b/eco.gds`` (the top with both change orders).
``make signoff`` measures the levels with ``make spacing-check-base`` and
the revisions with ``make spacing-check-eco``, once their layouts are built.

- ``make spacing-check-eco`` on this build, which has no ECO layout: fails,
  ``FAIL rxc_lane_eco: the check ended with status 1 before its summary``,
  and the same for ``rxc_top_eco``.
- ``make spacing-check SPACING_LEVELS=nolevel``: fails, ``no layout is known
  for nolevel``.
- ``make spacing-check-selftest``: passes in both CI dry runs below.

The repaired lane's route
-------------------------

``make lane-final lane-abstract THREADS=12`` on the twentieth pass's
``8_route.odb``, with the flow of commit 68243de: the repair stage routes
the changed nets among the standing wires (``REPAIR_ROUTE_TRIES=2``), and
first destroys the wires of the nets of every cell within 0.3 um of a
changed cell, in its row or the rows above and below
(``destroy_neighbour_nets``, ``flow/eco_route.tcl``), since the twentieth
pass's first try had stopped on such a neighbour's pin.

The repair repeats the twentieth pass's to the cell: 147 slew and load
misses to 10; +0.1 ps and +10.0 ps on its estimate; 877 cells added or
resized and 1,999 nets routed again; no violation net, since the route had
none. The neighbour step named 3,252 cells and destroyed the wires of
6,877 nets.

=================== ======================== ======================== ==============================
route               first pass               second pass              third pass
=================== ======================== ======================== ==============================
try 1               30,890 (28 min)          4,145 (34 min)           stopped at about 20%: DRT-1231
                                                                      on the ``SI`` pins of
                                                                      ``u_front.u_release.read_ptr[0]``
                                                                      and ``u_back.u_assembler.``
                                                                      ``g_column[0].u_column.``
                                                                      ``g_offset[4].stored[30]``
try 2, from try 1's 35,039 (28 min)          8,283 (32 min)           stopped at about 40%: DRT-1231
partial wires                                                         on the ``SI`` pins of
                                                                      ``u_front.u_release.g_row[33].``
                                                                      ``entry[2]`` and ``u_back.``
                                                                      ``u_output_queue.u_value_ring.``
                                                                      ``data[1198]``
every signal wire   44,418 (26 min)          14,334 (36 min)          12,551 (34 min), no stop; the
destroyed, from the                                                   fourth pass was running at
guides                                                                landing
=================== ======================== ======================== ==============================

Violations at the end of each pass, by the router's count, 12 threads. The
level's own route from its guides in the twentieth pass ended its passes
at 24,903, 5,353 and 3,866.

- The neighbour step kept the first pass free of stops, where the
  twentieth pass's first try stopped 8 minutes into it. It did not keep the
  route going: both tries stopped in their third pass, each about 1 h 10
  min in, on scan input pins of flops that the repair did not change.
  Whether those flops stood beside a changed cell was not checked.
- The route of the changed nets among the standing wires took as long a
  pass as a full route and left about as many violations after its first
  pass, so it saves nothing here, and it stopped twice.
- Commit 138ccd8 therefore sets the lane's repair to route in full from the
  guides at once (``REPAIR_ROUTE_TRIES=0``), as the top's does. The stage's
  own last step, run here after the second stop, is that same route (every
  signal wire destroyed, the guides kept). It passed its third pass without
  a stop, but it falls more slowly than the level's own route did (12,551
  violations after three passes, against 3,866). It was in its fourth pass
  when this pass landed; the end of the pass ends it, so the repaired
  lane of c41730c still has no final layout, no spacing figure and no
  sign-off run.

Change orders
-------------

Commit 68243de: change order A's detailed route is no longer bounded to one
pass (``ECO_A_ROUTE_ITERATIONS`` is empty by default), and it destroys the
neighbour nets of its added cells as the repair did. Change order B's route
keeps its one pass: the top's own route is bounded over its global route's
overflow (finding L4), and a route of the ECO top to no violation would
have to mend all of the base's. Neither change order ran in this pass,
since each starts from its level's final database.

- ``make eco-top-both``: passes; both change orders apply to the frozen
  tree (``build/eco_top/both``).
- ``make eco-top-sim``: passes; the 12 runs of the bench on the tree with
  change order B, the priority run among them, each end in BENCH PASS.

Landing checks
--------------

- CI dry run of 68243de (a fresh clone, ``env -i``, 3 threads, beside the
  route): 12 of 12 steps in 4,761 s, ``spacing-selftest`` and ``sim``
  among them.
- CI dry run of 138ccd8, the same way: 12 of 12 steps in 5,035 s. The
  commits after it change only the records, the README and
  ``signoff/pending``; ``signoff run --only lock,design`` passes at both
  levels with the final pending file.

Still open
----------

- The repaired lane's final layout, its spacing figure, its sign-off run and
  its views. Its full route from the guides fell more slowly here than the
  level's own route, so the next build's repair stage may take longer than
  the 3 h 7 min of that route. Then the top on those views, change orders A and B on the new
  databases, their sign-off runs, the hand-off views and ``make signoff``.
- The top's route stays bounded over a global route that overflows by about
  920 (finding L4), so its final layout keeps router violations, and spacing
  faults with them. No top of the mended RTL has a final layout on this
  build, so their count is not measured.
