Twelfth pass: the center trunks held to their rows
==================================================

This pass started from commit 58446ff with the ninth pass's lane and its
views, unchanged. The top was built again from the floorplan with the tenth
pass's settings (8 threads), since the eleventh pass's trial had left its
own stages in the build folder. Setup is at SS and hold at FF, and every
figure rests on the register files' typical-only views, so all are
estimates. The machine was shared with change order A's runs
(``runs/eco_a_registered.rst``), so stage times are wall times under load.

Cause
-----

On the tenth pass's top the global route sent a third of the center trunks
out of their rows (the eleventh pass counted the 200 with more than 50 um
of M2 guide alone). We read the guides of ``7_grt.odb`` and the wires of
``8_route.odb`` by script. A low trunk such as ``trunk_center_west_10``
(driver at y = 49.4 um in the center channel) left the channel downwards,
ran 228 um on M2 in the routing cell row that straddles the lanes' lower
edge (y = 37.62 to 38.19 um) and came back up on M7, while M6 at its own
row carried one other net. The detour is taken only by trunks below about
95 um, which are close enough to that row; above it, the north band is the
only other way and is itself congested.

================================== ========= ==================
center trunks with ...             guides    routed wires
================================== ========= ==================
more than 50 um below the lanes    345       343
more than 50 um on M2 and M4       343       348
================================== ========= ==================

M6 over the lanes is not short. Of the 213 routing cell rows over a lane,
136 hold no supply pad. Across the middle of lane 1 (x = 400 um) the
guides use one to four of a row's nine M6 tracks in 184 of the 192 rows
that carry any, and all nine in one. The detour is a
choice of the global route's congestion iterations, not a lack of tracks.

Fix
---

After the global route, the guides of the 1,024 center trunk nets are drawn
again (``flow/trunk_guides.tcl``, ``TRUNK_GUIDES=1``): M6 along the
driver's routing cell row from the first to the last pin column, an M7
riser from that row to each load in another row, and a stack of every layer
at each pin. The driver's row is free of supply pads by the set-out. The
repair stage draws them again for any trunk whose pins it changes. The
global route's own estimate, and so the stage's timing report, still sees
the old routes, since ``read_guides`` gives no parasitics.

The router took the new guides without a warning. On the same tree and
global route, the route's passes compare with the tenth pass's as below
(``8_route.log``, four passes, 8 threads, 3,175 s against 3,933 s):

=========== =========== ===========
pass        tenth       twelfth
=========== =========== ===========
0           46,430      53,112
1           19,714      16,423
2           18,023      15,176
3           10,987      9,642
=========== =========== ===========

On the routed wires (``8_route.odb``) no center trunk runs below the lanes
or more than 50 um on M2 and M4 (343 and 348 on the tenth pass). The
median center trunk is 328 um long against 384, the longest 486 against
578.

Timing on the extracted route
-----------------------------

Read on ``8_route.odb`` with ``8_route.spef`` at SS and FF, before the
repair stage:

=================== ============= =============
                    tenth         twelfth
=================== ============= =============
setup WNS           -313.5 ps     -347.4 ps
setup TNS           -216,276 ps   -195,648 ps
hold WNS            -78.8 ps      -97.6 ps
hold TNS            -11,202 ps    -34,089 ps
=================== ============= =============

The trunks no longer set the worst paths. The worst now runs from
``u_buffer0.word_beat[396]`` through the rotation's select logic and two
long buffered wires in the north band to ``u_buffer3.entry[260]``, from the
west holding buffer to the east one. Its launch clock arrives at 981.2 ps
and its capture clock at 817.9 ps (early, at SS), so the path loses 163 ps
to the tree:

- The two taps of the band tree differ by 22 ps after the route (778.3 and
  756.2 ps, late); at the tree stage, on the placement estimate, they were
  3.4 ps apart.
- Below the taps the free registers' branch has three levels of buffers
  and a long leaf (82.7 ps), the gated branch two levels, a clock gate and
  two more.
- Launch and capture share only the port and the first four buffers, so
  the 5% derate of the SDC applies to about 700 ps of each path: the
  capture pin reads 933.6 ps late and 817.9 ps early.

So an insertion of 800 to 980 ps costs the top about 100 ps on every path
between two taps. A shallower band tree, with fewer and stronger repeaters
on M7, is the next step for finding L2.

Hold is worse because the shorter trunks bring the word to the holding
buffers' entries earlier. The repair stage holds 25 ps of margin on this
pass (``REPAIR_HOLD_MARGIN``), since on the tenth pass its estimate showed
-1.3 ps where sign-off read -29.4 ps.
