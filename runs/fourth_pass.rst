Fourth pass: trunks of the rotated word over the lanes
======================================================

This pass takes the top's global route of the third pass
(``runs/third_pass.rst``), which overflowed by 353,695, to a route that
ends. Setup is at SS and hold at FF. Every path through a register file
rests on its typical-only view, so every timing and power figure here is an
estimate. The lane was not laid out again in this pass; the top reads the
views of its first-pass layout, as in the third pass.

What the third pass's route was made of
---------------------------------------

Read from the third pass's ``4_gpl.odb``, ``6_cts.odb`` and ``7_grt.guide``:

- Synthesis shares the rotated ingress word among the four holding buffers.
  The ingress's four copies of the write pointers advance alike, so the
  rotator is built once, and each of the word's 524 bits
  (``u_buffer0.word_rotated[n]``, four slots of 131) drives eight entry
  registers: the two of its bit column in each of the four buffers. Every
  one of these nets spans the strip, 1,010 um.
- Repair buffered each of them into a chain in the north band, the only rows
  along its way (``place*`` buffers about 120 um apart), and global routing
  kept the chains' wires next to their pins: of the M6 wiring that crosses
  x = 400 and x = 700 um, 357 and 347 routes ran between y = 130 and 145 um
  and 31 and 20 between 100 and 130 um, with M6 between y = 38 and 100 um
  almost empty. Among nets longer than 50 um, those rooted at the rotated
  word carried 391,915 um of half-perimeter, and the next group, nets of
  synthesized logic, 257,890 um.

Flow change: trunks
-------------------

``flow/gpl_rxc_top.tcl`` now gives each bit of the rotated word a trunk of
its own height over the lanes before global placement: two buffers in the
center channel by the rotator, one driving west and one east, and one in
each of the channels between the outer and inner lanes for the outer lane's
entries. Each buffer's net then runs on M6 at its height from channel to
channel and rises on M7 to the two entries of its column in each lane. The
524 heights lie between 50 and 156 um, in the order of the bit column with
the four slots together, so that each column's rotator and ingress
registers stand at one height in the center channel. The placement
estimate takes the mean resistance of the six signal layers (24 ohm/um
against 11.9 on M6), so that repair would buffer the trunks again into the
band: their nets are held from repair through placement and the tree's
setup repair, and released for hold repair (``flow/cts.tcl``).

RTL change: rotation amount registered
--------------------------------------

Reason: the first placement with trunks (``make top-place``, the RTL of
``4af2a57``) had -308.5 ps, worst from ``u_ingress.lane_q[1]`` into
``u_buffer0.entry[986]``: the rotation amount, ``lane_pointer[lane_q]``,
was selected by the registered lane and fanned out to the 524 rotation
multiplexers, so that the select reached their last stage 625 ps into the
cycle, and the trunk had 177 ps left.

``rxc_ingress`` now registers the rotation amount beside the ingress
register, from the next pointers and ``rx_lane``, and an assertion checks
every cycle that it equals ``lane_pointer[lane_q][1:0]``. No cycle is
added to any path. The select now reaches the rotators' last stage 364 ps
into the cycle (same placement flow, next run).

Function checks on this RTL:

- ``signoff run signoff/rxc_top.toml --only design,bench -j 4``: design 14
  of 14, bench 14 of 14 (1,000 fragments per 1,000 cycles, credits back in
  8 cycles).
- ``--only coverage,mutants -j 3``: coverage 99.6% of lines and 99.3% of
  branches; mutants 29 of 30 and 20 of 20, the same survivor as before
  (``rxc_output_queue.sv`` line 182, listed in ``tb/README.rst``).
- ``make xcheck``: pass, 15 writes, no unknown control output.
- ``--only gatesim -j 4``: 20 of 20, on this RTL's synthesized netlist and on
  the second pass's final netlist.

Synthesis gives 32,088 cells (10,163 flops, 156 clock gates, 4,890.5 um2).

Clock tree options
------------------

With the trunks alone (first run below), the tree clocked the entries
through their gates 187 ps ahead of the ingress registers at SS, and 250 ps
apart from one buffer to another; hold repair put 7,884 buffers in, 3,986 of
them in the north band, and global routing looped: each of its iterations
dropped the non-default rules of a few more of the gates' clock nets and
began again (38 restarts, then stopped). The top's tree is now
built with ``-balance_levels``, meant to balance the branches behind clock
gates against the free ones, and with ``-apply_ndr none``
(``rxc_top_CTS_ENV``). Correction, read in the fifth pass: this OpenROAD
reports ``-balance_levels`` obsolete (CTS-0132, in both runs' logs) and
ignores it, so the runs below differ from the first by the registered
rotation amount and ``-apply_ndr none`` only (``runs/fifth_pass.rst``).

Runs
----

=============================== =========== ========== ========== ========== ===================================
run                             stage       setup (ps) TNS (ps)   hold (ps)  notes
=============================== =========== ========== ========== ========== ===================================
trunks, RTL of ``4af2a57``      place       -308.5     -271,154   -74.1      select of the rotation 625 ps in
trunks, RTL of ``4af2a57``      cts         -385.8     -461,965   -82.9      7,884 hold buffers; trunks held
                                                                             through hold repair; route stopped
trunks, registered rotation,    place       -136.4     -21,878    -74.1      worst into the outer lane's
``-balance_levels``                                                          entries through a trunk
same                            cts         -122.7     -13,740    -51.8      no hold buffers inserted
                                                                             (RSZ-0064: 2,237 endpoints, -117.7
                                                                             to -56.6 by resizing); setup skew
                                                                             613.9 ps on core_clk
same, 2 congestion iterations   grt         -109.9     -13,121    -51.8      placement estimate; overflow
                                                                             33,180 (M6 24,841, M2 4,625, M4
                                                                             3,486); 282 s
same, 20 congestion iterations  grt         -109.9     -13,121    -51.8      placement estimate; overflow
                                                                             12,854 (M6 7,490, M7 2,191, M5
                                                                             1,173); 3,623 s
=============================== =========== ========== ========== ========== ===================================

With two congestion iterations the overflow fell from 353,695 to 33,180.
Read from its guides: over the lanes the trunks keep to their heights, with
12 to 30 M6 routes in each 5 um of height where about 53 tracks are free;
what overflows is the north band near the die center (x = 400 to 600 um),
where M2, M4 and M6 carry 100 to 118, 86 to 101 and 64 to 73 routes in each
5 um (about 102, 83 and 53 tracks), and single cells over the lanes whose M6
is taken by the stacks from the mesh to the lanes' supply pins (capacity 0,
usage 2).

Twenty congestion iterations (the committed setting; each took one to seven
minutes, rising) took the overflow to 12,854. Of the 12,655 units in its
congestion report, 63% lie in grid cells that trunk nets cross, and the
hotspots are where the trunks leave the center channel: x = 500 to 550 um
holds 7,340 units between y = 70 and 174 um, and x = 400 to 450 um near the
lanes' south edge (y = 30 to 60 um) 1,319. The timing after global routing is the placement
estimate: the estimate from the routes stopped with EST-0005 (run
global_route first) on these routes, which overflow, and ``flow/grt.tcl``
then falls back to the placement estimate, as in the third pass.

Lane: the slack lost after the repair on the global routes
----------------------------------------------------------

The third pass's lane fell from -60.1 ps (the repair on the global routes)
to -320.5 ps after the incremental reroute that follows it. A probe from the
same ``6_cts.odb`` (the grt stage with a second, full global route after the
incremental one; not a flow stage, 4 threads) reached -320.5 ps after the
incremental route and -394.8 ps (hold -49.6 ps) after the full one, so a
full reroute is no cure. The worst path's long net (``_35942_``, 34.8 fF, 572
ps of slew at an ``AO21x1``) runs from a cell at (110.3, 2.4) um, just
east of the row of reorder macros on the south edge (8.36 x 33.6 um each,
ending at x = 109.0 um), to its load at (80.3, 37.0) um, just above the
macros; its guides climb through M2 and M3 to y = 75 um and come back. In the
tree's database the two cells already stood that far apart. Why the route
leaves the strip above the macros was not looked into further.

Detailed route
--------------

``make top-route`` with three passes (``rxc_top_DRT_ENV``), 8 threads,
5,201 s, at most 15.5 GB: 75,468 router violations after the first pass
(28.7 minutes; 520,214 after the second pass's single pass), 21,256 after
the second and 10,436 after the third (12.2 minutes). Of the last, 5,951 are
on M6 and V6 (end-of-line keep-out 3,313, end of line 435, shorts 696 and 60, spacing 565,
cut spacing 882), 1,019 on M7 and the rest spread over M2 to M5; 2,238 are
shorts.

Final stage and GDS
-------------------

``make top-final`` wrote ``final.odb``, ``final.v`` and ``final.spef``
(10:35). Its report, on the extraction of a route with 10,436 router
violations: setup -2,741.4 ps at SS (TNS -2,487,257.5 ps), hold -204.9 ps at
FF, 6,373 slew and 18 capacitance violators; 46,305 cells, 15,830 buffers,
2.6% SLVT. The worst paths run through the trunks, whose extracted nets
carry 136.3 and 109.6 fF (67.6 and 32.2 fF estimated at placement), with
1,501.6 ps on one trunk segment; why the routed trunks are so much heavier
was not looked into. The same make target also began to rebuild the lane,
whose stage stamps are older than the scripts; that was stopped, and the
lane's final database, GDS and views in ``build/`` are still the first
pass's. The GDS was then written from ``final.def`` by the flow's own
``flow/gds.py`` command line (11:52, 276 cells, the register files empty as
allowed). No sign-off run, flat timing or level check was made on this
layout in this pass: the session's time ran out first.
