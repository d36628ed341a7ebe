Fifth pass: sign-off on the trunk layout, and why the trunks routed long
========================================================================

This pass runs sign-off, flat timing, the level targets and the scan shift
bench on the fourth pass's top layout (``runs/fourth_pass.rst``: RTL and flow
of ``97d4159``, three detailed passes, 10,436 router violations), finds why
its trunk nets came out heavy, and changes the trunk heights and the routing
capacity on M6 and M7, judged at global routing. The lane's layout in
``build/`` is still the first pass's, and the top reads its views. Setup is
at SS and hold at FF. Every path through a register file rests on its
typical-only view, so every timing and power figure here is an estimate.

Sign-off on the fourth pass's top
---------------------------------

The checks ran as four ``signoff run signoff/rxc_top.toml --only`` runs,
each with its own ``--out``, because the second pass's whole run was killed
for memory in the routing check. None of them is a whole run, so the
``record`` check did not run there. A whole run followed
(``signoff run -j 4 signoff/rxc_top.toml --record``, 6,099 s, the longest
part DRC): the same figures in every check, 21 checks passed, open
(listed) slack, clocks, electrical, ir, levels, routing, DRC and LVS, and
``SIGNOFF FAIL`` for one item alone: the ``record`` check found the pending
row that said no record had been written, and wrote the run's 16 figures
to ``runs/signoff.csv``. That row is now removed. Excerpts are in ``runs/signoff_top_fourth.txt``; the layout's picture, drawn from
``final.def`` by ``flow/image.py``, is ``runs/top_final_fourth.png``.

=================================== ===== ======= =============================================================
checks                              cores time    result
=================================== ===== ======= =============================================================
all but routing, drc, lvs, record   8     688 s   21 pass; open: slack, clocks, electrical, ir, levels;
                                                  N/A: frozen, antenna, rebuilt, faults
routing                             4     593 s   4 of 40 items pass
lvs                                 4     771 s   6 of 7 items pass
drc                                 4     3,788 s 3 of 22 items pass
=================================== ===== ======= =============================================================

Passing now, and failing in the second pass's run: structure, crossings,
equiv, rtl, macros, grid, placement, parasitics, corners, power,
constrained, exceptions and sdc. The misses, each in ``signoff/pending``:

- slack: setup -2,741.4 ps at SS in func mode (5,113 of 21,890 endpoints,
  ``u_buffer0.word_head[76]`` to ``u_buffer3.entry[862]``), -2,542.1 ps at
  TT and -2,345.5 ps at FF; output setup -245.0 ps (``sts_stall[1]``); hold
  -121.2 ps at SS (304 endpoints, ``u_ingress.word_beat[288]`` to
  ``u_buffer1.entry[943]``) and -204.9 ps at FF (1,294 endpoints,
  ``mailbox_line[41]`` to ``u_mailbox.mail_line[41]``), in both modes.
- clocks: port skew 228.1 ps on ``core_clk`` at SS (524 of 578 port
  registers outside 47.2 ps; ``u_ingress.word_beat[292]`` at 737.9 ps against
  a mean of 966.0) and 87.5 ps on ``host_clk`` (459 of 623 outside 50 ps);
  clock slew 178.4 ps at TT at 20 of 10,163 pins.
- electrical: slew over 320 ps at 6,353 pins at SS, worst 3.624 ns at
  ``trunk_west_355_cell/A``; capacitance at 18 pins (worst 78.65 fF against
  46.08 at ``_45706_/Y``).
- ir: 3.99% on VDD and 3.10% on VSS against 2.5%, as in the second pass (the
  grid has not changed); power 494.47 mW.
- levels: the lane's last report is a FAIL, and the RTL has changed since it.
- routing: no net of 47,270 open, none outside the die; 35 rule items fail
  with 10,373 violations (M6 end-of-line keep-out 3,313, V6 cut spacing 882,
  M6 shorts 697, M7 shorts 665, M6 spacing 565, M4 end-of-line keep-out 578),
  and 1,970 shorts.
- lvs: 426 shorts, VDD to VSS among them. The kit has no LVS deck; the check
  traces metal and vias to the cells' pins, and does not look inside the
  lanes.
- drc: 2,609 markers in 19 rules on 378 of the die's 1,890 windows (the
  check's draw), the most V6.S.1-2-3 609, M6.S.2 530, M4.S.2 423, M4.AUX.3
  328 and M4.S.1 280; 177,714 markers in 20 rules that stock blocks break too
  are not judged.

Own checks on the same layout
-----------------------------

- ``make flat-timing`` (3 threads, 820 s for the four sessions;
  ``runs/flat_fourth.txt``): func setup -2,746.4 ps at SS and -2,347.2 ps at
  FF; hold -121.2 and -204.9 ps; shift hold -119.1 and -204.9 ps; 913 of 2,246
  port registers more than 30 ps from the mean at SS (worst -175.5 ps,
  ``cfg_addr[3]``), 847 at FF. Flat and the top alone agree within 5 ps.
- ``make check-levels LEVELS_TOP_REPORT=`` (the first run above): SLVT 7.7%
  in the lane and 2.6% at the top, the top's outline and pins pass; the
  lane's utilization 49.8% and the drop of both levels 5.07% fail.
- ``make scan-sim``: the top's 36 chains pass. The lane's chain listing in
  ``build/`` comes from a later placement of the lane than its final netlist
  (1,908 flops a chain against 1,909), and with it all 32 lane chains failed
  on about 45% of their bits; with the listing written by the first pass's
  stitch (``SCAN_LANE_CHAINS``), both levels pass, 1,024 bits a chain.

Why the routed trunks are heavy
-------------------------------

Read from the fourth pass's ``final.def`` and ``7_grt.guide``:

- The 2,096 trunk nets carry 910 mm of wire, 263 mm of it on M2 and M3,
  whose resistance is the highest. ``trunk_east_338``, on the worst path,
  has 357 um of M2 and 295 um of M3 and almost nothing above; the nets from
  the center channel have a median of 115 to 152 um on M2 and M3.
- The guides show the same: a median trunk of 573 um, 142 um of it on M2
  and M3, and 1,338 trunks with more than 100 um there, where a straight
  trunk is about 320 um long.
- The same tree routed globally with two congestion iterations (a probe of
  ``grt.tcl`` up to its global route, not a flow stage, 4 threads) gives
  straight trunks: a median of 320 um and 6 um on M2 and M3. The 20
  congestion iterations of the fourth pass bought the lower overflow by
  moving the trunks off their heights into the north band.
- What overflows with two iterations lies over the inner lanes (x = 300 to
  600 um), in horizontal routing cells of capacity 3 (7,453 units), 0 (3,197)
  and 1 (937) in the congestion report. Over the lanes only M6 runs
  horizontally, and the report gives it 3 tracks a routing cell after the
  20% adjustment, for 524 trunks across each inner lane. The cells of
  capacity 0 and 1 hold the M6 pads of the stacks from the mesh to the
  lanes' M5 supply pins, which stand in rows every 2.7 um, one every 5.4 um
  along a row.

Probes from the fourth pass's ``6_cts.odb``, each a global route with its
guides and nothing after (4 threads):

=================================== ========== ========= ======== =========== ===========
probe                               iterations overflow  M6       trunk guide M2 and M3,
                                                                  median (um) median (um)
=================================== ========== ========= ======== =========== ===========
as committed                        2          33,180    24,841   320         6
``-resistance_aware``               2          33,944    25,248   321         6
trunks on the clock layers (M4-M7)  2          53,280    32,731   319         4
no adjustment on M6 and M7          2          11,481    9,319    319         6
no adjustment on M6 and M7          6          1,515     939      365         33
as committed                        6          8,809     5,937    375         44
fourth pass                         20         12,854    7,490    573         142
=================================== ========== ========= ======== =========== ===========

Six iterations took 6 to 7 minutes of routing against an hour for twenty.

Flow changes
------------

- ``ROUTE_ADJUSTMENT_UPPER=0.0`` (``flow/grt.tcl``, ``rxc_top_ROUTE_ENV``):
  nothing held back on M6 and M7 at the top. These layers carry the trunks
  over the lanes, where they have no pins to reach.
- Trunk heights clear of the stack pads (``flow/gpl_rxc_top.tcl``): the
  script reads the M6 shapes of the supply nets over the lanes, marks each
  routing cell row (0.57 um from the die's origin, ``TRUNK_GCELL``; the grid
  of the congestion reports) that a pad touches within one M6 pitch, and
  puts the trunk buffers only in cell rows that lie wholly inside a free
  routing cell row, four side by side, between 40 and 158 um
  (``TRUNK_MARGIN=2``). Of 207 routing cell rows there, 107 hold pads; 164
  cell rows are left for the 524 trunks. With three buffers a row and a 4 um
  margin the script found only 477 places and stopped, as it should.
- Six congestion iterations in place of twenty.
- ``-balance_levels`` taken out of the top's tree options, which this
  OpenROAD ignores as obsolete (below).

Runs with these changes (``make top-grt`` from the fourth pass's synthesis,
4 threads, and 8 for the six-iteration route):

====== ========= ========= ========== ========= =====================================================
stage  WNS (ps)  TNS (ps)  hold (ps)  overflow  notes
====== ========= ========= ========== ========= =====================================================
place  -102.2    -36,759   -74.1                37,279 cells, 7,623 buffers, SLVT 2.4%; -136.4 ps in
                                                the fourth pass
cts    -257.2    -152,667  -12.7                6,590 hold buffers (none in the fourth pass); worst
                                                ``u_ingress.tail[0]`` to ``u_buffer0.entry[5]``, with
                                                the entries clocked 175 ps ahead of the ingress
grt                                   9,557     two iterations (M6 8,000, M2 952, M4 573); trunk
                                                guides a median of 317 um, 6 um on M2 and M3
grt    -257.2    -151,988  -50.4      1,233     six iterations, the committed setting, 682 s (M6
                                                709, M2 262, M4 248); placement estimate; trunk guides
                                                a median of 345 um, 23 um on M2 and M3, 344 trunks
                                                with more than 100 um there
====== ========= ========= ========== ========= =====================================================

With the old heights, six iterations left 1,515 and trunk guides of a
median of 365 um, 33 um on M2 and M3, 412 trunks over 100 um (the probes
above). Of the two-iteration overflow, 7,586 units are still on trunk nets and 4,386
in routing cells over the lanes with no capacity. The trunk that the first
of these names, ``trunk_center_east_159``, leaves its buffer at 67.5 um and
crosses a pad row at 47.9 um; 134 of the 2,096 trunk buffers drive a hold
buffer after the tree and 123 straddle two routing cell rows after
legalization, but why this trunk leaves its height was not looked into. Nor
was why this tree inserted 6,590 hold buffers where the fourth pass's
inserted none, with the same options; the worst path after it is the
entries' clock running ahead of the ingress. Before hold repair this tree
read -266.8 ps against the fourth pass's -112.2 ps, with insertion of the
free flops 829 ps against 736 ps after the stage's balance step. Both runs'
logs report ``-balance_levels`` obsolete (CTS-0132): the option did
nothing, and it is now taken out of ``rxc_top_CTS_ENV`` (the figures above
were made with it). ``make top-grt`` without it, 8 threads throughout: the
tree again put in 6,590 hold buffers and reads -257.4 ps (TNS -152,788)
and hold -12.6 ps; six iterations overflow by 1,268 (M6 703, M2 293, M4
248), trunk guides a median of 343 um, 23 um on M2 and M3. The runs
above ran the stages up to the tree at 4 threads, so the small differences
may come from the thread count as well as the option; the two were not
separated. These databases are the flow's ``7_grt.odb`` now. The tree has
to be closed before a detailed route, which was not started.
