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

The router took the new guides without a warning. This pass's tree stage
came out at -135.1 ps (tenth pass -111.1 ps, TNS -21.2 ns against -34.9
ns) and its global route overflows by 1,075 (1,058), 527 on M6 (494). The
route's passes compare with the tenth pass's as below (``8_route.log``,
four passes, 8 threads, 3,175 s against 3,933 s):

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
buffers' entries earlier.

The staging macros' clock
-------------------------

Sign-off's one clock slew miss on the tenth pass (286.1 ps at TT, at
``u_staging0.u_read_pointer_sync.g_bit[0].u_sync.d``) has two causes: the
tree builder put that flop on a leaf whose buffer stands 196 um away, and
the tree stage hung two macro clock buffers on the same leaf. The stage
feeds each macro buffer from the leaf of the flop that stood nearest to its
macro before the tree was built. For
``u_staging0`` that flop is the synchronizer's first stage at x = 231 um,
which the tree builder put on a leaf whose buffer stands at x = 427 um, so
``clkbuf_macro_2`` and ``clkbuf_macro_4`` (x = 132 and 171 um) hung on a
wire of about 280 um, which the repair then split with ``wire17441`` (the
net that misses, shared with the synchronizer flop).

``MACRO_CLOCK_LEAF=nearest`` (``flow/cts.tcl``) instead takes, among the
leaves of every flop within ``MACRO_LEAF_RADIUS`` (150 um) of the macro pin
on its clock net, the leaf whose buffer stands nearest. A tree stage in a
folder of its own, on this pass's ``5_place.odb`` (5 threads):

====================== ================================= =================================
macro buffer           leaf's buffer, tenth-pass rule    nearest leaf
====================== ================================= =================================
``clkbuf_macro_2``     200 um (``wire17441``)            113 um
``clkbuf_macro_4``     161 um (``wire17441``)            74 um
``clkbuf_macro_6``     60 um                             45 um
``clkbuf_macro_8``     21 um                             6 um
``clkbuf_macro_12``    53 um                             11 um
``clkbuf_macro_14``    155 um                            155 um
``clkbuf_macro_16``    194 um                            194 um
====================== ================================= =================================

The odd-numbered buffers hang on the lanes' clock tree, as before, and are
not affected. The stage's slack is the same (-135.1 ps setup, hold +7.3
against +8.2 ps), and no repeater is needed on a macro's clock net. The
synchronizer flop itself still hangs behind ``wire17441``, now alone on a
93 um net.

For that flop, ``CLOCK_FAR_SINK=60`` moves every flop that lies more than
60 um from its leaf buffer onto the nearest leaf of the same tree whose
buffer is at most half as far; it moved 9 flops. Clock slew at the flops'
clock pins at TT, on the placement estimate after each trial's tree stage:

============================================= ============ ==================
tree stage                                    pins over    worst (ps)
                                              60 ps
============================================= ============ ==================
this pass's build (rules of the tenth pass)   1            178.5 (the flop)
nearest leaf for the macros                   0            57.5
nearest leaf and ``CLOCK_FAR_SINK=60``        0            55.2 (the flop)
============================================= ============ ==================

Both trials keep the stage's setup at -135.1 ps; hold is +7.3 and +8.2 ps.
The top takes both settings from the next build on; this pass's route was
built without them, and whether the routed clock nets stay under 60 ps is
for sign-off on that build.

Repair stage
------------

On the tenth pass the repair's estimate showed -1.3 ps of hold where
sign-off read -29.4 ps, so the first repair run of this pass held 25 ps of
hold margin (``REPAIR_HOLD_MARGIN``). Its setup repair took the
estimate from -347.4 to -137.8 ps (2,024 cells resized, 112 cloned), and
its hold repair then found 11,400 endpoints under the margin and stopped
after 90 minutes with no buffer left of its 2% (RSZ-0060). The top went
back to the lane's 10 ps, and the stage was run again in a folder of its
own at 4 threads, beside the first, on the same route and SPEF:

====================================== ==================== ====================
repair stage                           tenth pass           twelfth pass
====================================== ==================== ====================
setup, before (extracted route)        -313.5 ps            -347.4 ps
setup, after (changed nets estimated)  -131.8 ps            -137.8 ps
hold, before                           -78.8 ps             -97.6 ps
hold, after                            -1.3 ps              +6.6 ps
hold buffers                           6                    58
cells added or resized                 2,615                3,375
nets routed again                      4,919                6,176
====================================== ==================== ====================

As on the tenth pass, the route of the changed nets stopped at a pin
without an access point (DRT-1231, ``u_buffer3.entry[202]``'s scan enable)
at 40% of its first pass, and the ECO route then destroyed that net's
wires and started again.

Flat timing
-----------

``make flat-timing`` ran on the base top that the build holds, the tenth
pass's, with the ninth pass's lane, each with its extracted SPEF (four
sessions, 3.5 to 4.5 minutes each at 4 threads):

============ ====== ============ ============ ==========================
mode         corner setup (ps)   hold (ps)    port registers over 30 ps
============ ====== ============ ============ ==========================
func         SS     -348.3       -85.7        828 of 2,242 (worst -104.9)
func         FF     -111.2       -56.1        498 of 2,242 (worst +78.1)
shift        SS     +646.2       -108.3       828
shift        FF     +769.6       -73.8        498
============ ====== ============ ============ ==========================

The fourth pass's figures in the open items (-2,746.4 ps of setup) are
replaced by these. Hold in the flat netlist is -56.1 ps at FF against
sign-off's -29.4 ps for the top alone, and -85.7 ps at SS against -4.8 ps,
since the paths across the lanes' edges are timed there register to
register.

``make check-levels`` on the same final databases, with the lane's last
whole sign-off report and the tenth pass's top report for the drop:

::

    PASS rxc_lane slvt: 5668 of 66978 cells, 8.5% (at most 28%)
    FAIL rxc_lane utilization: 49.8% of 28147 um2, 96572 fill cells left out (target 46 +/- 2 points)
    PASS rxc_top slvt: 3804 of 52032 cells, 7.3% (at most 28%)
    PASS rxc_top outline: 1044.000 x 174.000 um (target 1044 x 174)
    PASS rxc_top pins: 1237 pin shapes, 0 off their region
    FAIL ir ir_drop: rxc_lane 0.55%, rxc_top 3.09%, 3.65% together (at most 3.0%)

Change order A
--------------

Change order A's release-stall term is now a register loaded from the
next values of the staging space and the beat count
(``runs/eco_a_registered.rst``). Its routed ECO was gathered into
``build/eco_a`` (``make eco-a-final``), and a whole ``signoff run
--record`` of ``signoff/rxc_lane_eco.toml`` on it (31 min, -j 4) passed 22
checks, among them equiv, rtl, frozen, bench 14 of 14, gatesim 22 of 22,
mutants, coverage and goals 4 of 4. Setup is -33.5 ps at SS on the base's
own path (241 endpoints), against -75.3 ps on the term in the tenth pass,
and hold +8.2 ps. Open, as on the base lane: ir (0.554%), drc (the same six
rules), lvs (60 shorts), clocks (63.3 ps at one pin) and electrical (121
pins at SS). The run was made in a memory group of 16 GB, and the routing
check's own route was killed there (exit -9), so that check was run again
on its own (``--only routing``, 12 min): 4 of 25 items pass, with 506
markers in 21 rule items (EOL keep-out 201, shorts 131, metal spacing 81,
cut spacing 48, end-of-line spacing 42, cut shorts 3) and 121 shorts. The
hand-off views of the ECO lane were written again from this layout (``make
eco-a-views``). Change order B was not run again on them.


Not run
-------

- The twelfth pass's repair stage did not finish. Its route stopped a
  second time at a pin without access (``in_data[328]``'s scan enable, at
  60% of the first pass) and started again, and the third start stood at
  118,827 violations at 70% of its first pass, rising, when it was stopped
  by hand. Each start routes the whole top again over the route's own
  9,642 violations, so the repair stage's route is the top's next blocker
  after the tree. So this pass has no final top, and the top's final files, sign-off figures, flat
  timing and hand-off views in the build stay the tenth pass's. ``make``
  now builds the top with the trunks' guides and the two clock tree
  settings above, from the tree stage on.
- No sign-off run was made on the twelfth pass's top, and no
  ``--release`` run.
- Change order B was not run again on the registered term's lane views.
- ``make signoff`` was not run end to end.
- The lane was not changed, and its sign-off figures are the ninth pass's.
