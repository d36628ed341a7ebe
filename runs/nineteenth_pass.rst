Nineteenth pass: the lane of c41730c signed off, and built again from its files
===============================================================================

This pass starts from commit fd671de. The lane of commit c41730c, started
in the eighteenth pass, had finished its repair stage, its final stage and
its views after that pass's record was written, and had a whole sign-off
run. The build folder did not survive into this pass (it is not part of
the repository), so the lane was built again from synthesis from the
committed files, with one change to the repair stage's route. Setup is at
SS and hold at FF, and every figure rests on the register files' typical-only
views, so all are estimates.

The lane of c41730c: repair, final stage and sign-off
------------------------------------------------------

``make lane-final lane-abstract THREADS=12``, continued from the eighteenth
pass's repair. The repair stage (7,806 s) routed the level again in full from
its guides; its four passes ended at 36,706, 6,494, 4,993 and 993
violations by the router's own count. The final stage then extracted that
route:

=================================== ======================================
state                               setup (TNS), hold
=================================== ======================================
extracted route, before repair      -71.9 ps (-13.6 ns), -8.4 ps
after repair, changed nets on the   0.0 ps, +10.0 ps (973 cells, 2,273
placement estimate                  nets)
final stage, extracted route        -18.0 ps (-0.65 ns), +3.6 ps; no slew
                                    violators
=================================== ======================================

The repair's estimate was kinder than the route that followed it by 18 ps
(design review, finding L6), against 23 ps on the seventeenth pass's lane.

``signoff run -j 13 signoff/rxc_lane.toml`` in a folder of its own, without
``--record``: SIGNOFF FAIL rxc_lane, 21 passed; failed: ir, electrical,
record; open: routing, drc, lvs, slack, clocks. Its report folder was in the
build folder and is gone with it; the figures below are those read from it
at the time.

- ``rtl`` passes: every register of the routed lane is proved against the
  RTL, so finding L8 of the design review is closed.
- ``ir`` failed since the lane had no pending row for it: static drop 0.554%
  on VDD at ``clkbuf_macro_20`` against 0.5%, as on the twelfth pass's lane.
  The row is back in ``signoff/pending``.
- ``electrical`` failed since its pending row had nothing left to cover:
  no slew pins. The row is removed.
- ``record`` failed on the figures that ``runs/signoff.csv`` holds from the
  fourteenth pass (setup -18.0 ps against -62.3 ps recorded). A run with
  ``--record`` was not made before the build folder was lost.
- Open: ``slack`` -18.0 ps at SS (109 of 32,168 endpoints, -0.65 ns in all;
  ``u_back.move_column[0]`` to ``u_back.u_output_queue.offset_data[748]``);
  ``routing`` 687 violations, 4 of 22 rule items pass (EOL keep-out on M2
  99, cut spacing on V3 44 and on V4 20, among others); ``drc`` 54 markers
  (M4.S.2 28, M4.AUX.3 12, M4.S.1 8, V3.S.1 1, among others); ``lvs`` 70
  shorts; ``clocks`` port skew 56.8 ps against 47.2 ps (28 of 373 port
  registers, ``u_front.beat_write_data[54]`` earliest at 310.3 ps against a
  mean of 367.1 ps) and clock slew 75.2 ps against 60 ps at TT at 19 clock
  pins (the leaf of ``u_back.u_output_queue.u_value_ring.data[522]``).
- Wire length 647,846 um, utilization 50.7%, 56,015 logic cells, 101.9 mW.

The lane rows of ``signoff/pending`` now hold these figures.

The lane built again from its files
-----------------------------------

``make lane-final lane-abstract THREADS=12`` from an empty build folder on
commit 1ed2682 (the flow of fd671de with the repair stage's route changed,
below). Synthesis, placement and the tree repeat the eighteenth pass's
figures exactly; the global route stage does not, by a few ps, and the
detailed route follows it:

=================================== ==================== ====================
stage                               eighteenth pass      this pass
=================================== ==================== ====================
synthesis: cells, flops             60,856, 15,485       60,856, 15,485
place: setup (TNS), hold            -4.0 ps (-0.02 ns),  -4.0 ps (-0.02 ns),
                                    -5.8 ps              -5.8 ps
tree: setup (TNS), hold             -30.0 ps (-4.25 ns), -30.0 ps (-4.25 ns),
                                    +2.7 ps              +2.7 ps
global route (estimate, after the   -61.0 ps (-21.3 ns), -62.2 ps (-18.5 ns),
stage's repair)                     -8.7 ps; no overflow -11.8 ps; no overflow
detailed route, violations after    36,219 / 6,416 /     35,773 / 6,270 /
each of four passes                 4,737 / 852          4,897 / 832
=================================== ==================== ====================

The stage times were 88 s for synthesis, 449 s for global placement, 131 s
for legalization, 864 s for the tree, 1,302 s for the global route and
6,478 s (1 h 48 min) for the detailed route.

The repair stage (8,573 s) changed the scripts' route of the changed nets
(commits 1ed2682 and 4693b49): with ``REPAIR_ROUTE_TRIES`` above 0 the
stage now also destroys the wires of every net that the route's violation
report names, since a pin that such wires touch can be left without access
when the level is routed again around them (DRT-1231). The make run had
read its settings before the lane's setting was raised to 1, so this
stage routed in full from the guides, as the eighteenth pass's had, and the
setting is back at 0 (commit 795e23c), so the build is the committed
flow's. The route of the changed nets with the violation nets destroyed has
not run on either level yet.

=================================== ======================================
state                               setup (TNS), hold
=================================== ======================================
extracted route, before repair      -54.3 ps (-9.71 ns), -10.3 ps; 121
                                    slew and load misses
after repair, changed nets on the   +0.2 ps, +10.0 ps; 7 slew and load
placement estimate                  misses (1,083 cells added or resized,
                                    2,435 nets)
repair route from the guides, four  35,978 / 6,189 / 4,585 / 817
passes (violations)
final stage, extracted route        -12.7 ps (-0.52 ns), +4.7 ps; 4 slew
                                    pins (worst 324.3 ps at _098698_/A2)
=================================== ======================================

The final database holds 68,945 cells (15,485 flops, 11,733 buffers, 7.8%
SLVT) at 51% utilization. The worst setup path is the one of the eighteenth
pass's lane: ``u_back.move_column[0]`` through its buffer tree (about 1,000
loads) to ``u_back.u_output_queue.offset_data[1005]``, where the capture
clock arrives 38 ps before the launch clock and a hold buffer
(``HB1xp67``, 64 ps) stands in front of the flop. The final stage took
104 s, the views 148 s (one corner a session).

.. image:: lane_final_nineteenth.png
   :width: 600

The final lane as the flow draws it (``make lane-final``, ``flow/image.py``):
cell outlines in blue, the register files' placement blockages in orange,
M4 in green and M5 in red.

The top on this lane's global-route views: where it overflows
-------------------------------------------------------------

Views written from this pass's lane ``7_grt.odb``, one corner a session
(``ABSTRACT_STAGE=7_grt``), and ``make BUILD=... top-grt THREADS=3`` in a
folder of its own on commit 1ed2682, beside the lane's detailed route. These
are early views, so the top's timing here only shows the order of things;
the top is built again on the routed lane's views.

=================================== ======================================
stage                               figures
=================================== ======================================
place: setup (TNS), hold            -14.1 ps (-0.15 ns), -48.4 ps; one scan
                                    hop from a held net buffered
tree: setup (TNS), hold             -62.7 ps (-3.97 ns), +7.6 ps; 4,055
                                    hold buffers
global route overflow (M2, M4, M6)  1,002 (255, 281, 463)
=================================== ======================================

The global route's congestion report (``reports/congestion.rpt``) lists
772 routing cells with overflow, 923 units in all, and every one of them is
horizontal:

- 646 units lie in the north band (above y = 160 um), 288 of them between
  x = 500 and 550 um, the band's center over the channel between the inner
  lanes;
- 269 lie at the height of the lanes, 191 of them between x = 500 and 550
  um, that is in the center channel, mostly at y = 140 to 160 um (the top of
  the channel, under the band) and at y = 100 to 110 um; 195 of the 241
  cells there carry trunk nets;
- 8 lie in the south band.

So the overflow is where the ingress word meets the center channel: the
512 outputs of the ingress register at the north band's center run
sideways to the top of the 12 um channel, where the 1,024 center trunk
buffers stand at their heights. The band is 14 um tall and the channel 12
um wide, so this demand has no room to spread. Finding L4 stays open; a
floorplan that gives that meeting point more room was not tried in this
pass.

The lane's sign-off
-------------------

``signoff run -j 13 signoff/rxc_lane.toml --record`` in a folder of its
own, right after the views (22 min, beside the start of the top's flow):
SIGNOFF FAIL rxc_lane, 21 passed; failed: electrical; open: routing, ir,
drc, lvs, slack, clocks. The run rewrote the lane's rows of
``runs/signoff.csv``.

- ``rtl`` passes (6 of 6), as on the eighteenth pass's build of this RTL.
- ``electrical`` failed on 4 pins over the 320 ps slew limit in both modes
  (worst 322.6 ps at SS, 324.3 ps at FF, ``_096987_/A2`` and
  ``_098698_/A2``), since its pending row had been taken out after the
  eighteenth pass's build had none. The row is back, and ``signoff run
  --only electrical`` in a folder of its own then reads the check as open.
- Open: ``slack`` -12.7 ps at SS (125 of 32,168 endpoints, -0.52 ns);
  ``routing`` 530 violations, 4 of 26 rule items pass (metal spacing 76 on
  M3; EOL keep-out 63 on M2, 62 on M4, 48 on M3; shorts 59 on M4, 46 on M2,
  32 on M3; cut spacing 34 on V3, 20 on V4; the rest 90); ``lvs`` 59 shorts,
  among them VDD and VSS to signal nets; ``drc`` 46 markers in 5 rules
  beyond a stock block's (M4.AUX.3 22, M4.S.1 14, M4.S.2 6, M5.S.2 2,
  V4.S.1-2-3 2) on 65 of 325 windows; ``ir`` 0.559% on VDD at
  ``clkbuf_macro_20``; ``clocks`` port skew 61.3 ps against 47.2 ps (29 of
  373 port registers, ``u_front.beat_write_data[54]`` earliest at 307.9 ps
  against a mean of 369.2 ps) and clock slew 76.4 ps at TT at 19 of 15,485
  clock pins (``u_back.u_output_queue.offset_data[72]``).
- Recorded: wire length 649,631 um, cell area 11,473.3 um2, 101.876 mW,
  60,846 cells by sign-off's count of the synthesis netlist, hold slack
  +4.7 ps.

Against the eighteenth pass's build of the same RTL, setup is 5.3 ps
better, routing 157 violations fewer and LVS 11 shorts fewer, and the port
skew and the drop are slightly worse. ``make eco-a-provision`` on this lane
reads 60.5 ps into the column-update enables and 68.8 ps from the stall
inputs, against 60 ps: the provision is met.

Still open
----------

The top on this lane's views (its build was started after the views), change
orders A and B on the new databases, their sign-off runs, the hand-off
views, ``make signoff`` end to end and release 1.0. Change order A's route
is the first to destroy the nets of the start route's violations.
