Ninth pass: the repair stage's route mended, the top routed on the L4 RTL
==========================================================================

This pass started from the eighth pass's build folder (``runs/eighth_pass.rst``)
at commit 1e434ee. Setup is at SS and hold at FF throughout, and every
figure rests on the register files' typical-only views, so all are
estimates. The machine (15 cores, 48 GiB) was shared between the runs named
here; their stage times are wall times under that load.

Repair stage on the route (finding L6)
--------------------------------------

On the eighth pass the repair stage's detailed route stood at 1,197,976
violations at 30% of its first pass and was stopped. Two changes were tried
in turn, each on the eighth pass's routed lane (``8_route.odb``, 739
router violations):

1. Guides. The stage now keeps every net's guides from the routed database
   and gives them back to each net that the repair did not touch, after the
   global route that gives the changed nets theirs (64,397 nets). The
   11,537 warnings of pins outside their guides were gone, but the route's
   first pass again stood at 1,197,978 violations at 30% (12 threads), so
   the guides were not the cause of the violations.
2. Extraction. Two trials on the same routed lane with no repair at all,
   each routed for one pass at 12 threads and stopped once the count was
   read:

   ======================================== ===========================
   trial                                    violations at 30% of pass 0
   ======================================== ===========================
   ``read_db``, ``detailed_route``          950
   ``read_db``, ``extract_parasitics``,     1,269,154
   ``detailed_route``
   ======================================== ===========================

   The extraction reorders the wires of every net in the database, and the
   router then reads the standing wires wrongly. The stage extracted the
   route in its own session, before the repair. The parasitics now come
   from a session of their own (``flow/route_extract.tcl``), which writes
   only ``8_route.spef``; the repair session reads it. The final stage and
   both change order scripts extract only after their last route, so they
   are not affected.

With both changes the stage ran on the eighth pass's route (7 threads):

============================ ============ ============== ============
parasitics                   setup (ps)   TNS (ps)       hold (ps)
============================ ============ ============== ============
extracted route, before      -88.8        -29,034.1      -2.4
after the repair, changed    -8.3         -10.6          +10.0
nets on the placement
estimate
============================ ============ ============== ============

The repair resized or added 893 cells (292 hold buffers) and routed 2,269
nets again; 64,397 untouched nets kept their guides. The route
(``ROUTE_END_ITERATION=3``, four passes, 7 threads, 33.7 GB at its peak,
2 h 17 min) counted 8,636 / 3,083 / 2,957 / 689 violations after its
passes (42 / 40 / 25 / 29 min). It reran the whole die in every pass, not
only the changed nets, and took 739 violations down to 689 (Metal Spacing
317, EOL keep-out 171, shorts 113, cut spacing 46, end-of-line spacing 35,
others 7). The stage took 9,354 s, and no pin without access stopped it
(DRT-1231). Finding L6 is closed by this run.

Final lane
----------

``make lane-final lane-abstract build/rxc_lane/final.gds -o
build/rxc_lane/8_route.odb THREADS=8`` (the eighth pass's route taken as it
stands; 9_final 146 s, each abstract corner in a session of its own, 50 to
60 s):

=============================== =============== ================
figure                          eighth pass      ninth pass
                                (no repair)      (repaired)
=============================== =============== ================
setup, SS (ps)                  -88.8            -33.4
TNS (ps)                        -29,034          -3,030.1
hold, FF (ps)                   -2.4             +8.2
slew violators                  135              134
router violations               739              689
cells                           66,671           66,978
SLVT share                      7.7%             8.5%
utilization                     50%              50%
=============================== =============== ================

Change order A provision (``make eco-a-provision``, the final database and
SPEF at SS): 61.3 ps into the column-update enables (``g_count[0]``'s clock
gate) and 62.4 ps from the release-stall inputs (to
``count_released[26]``), both against 60 ps: PASS. The eighth pass's final
had -8.8 and 62.2 ps. The repair stage's maximum delay through the enables
(60 ps under the period) did its work here.

Sign-off of the repaired lane
-----------------------------

``signoff run -j 2 signoff/rxc_lane.toml --out build/so9/lane`` (2 cores,
beside the top's route; the checks' times count from the run's start):

============ ======= ========================================================
check        verdict figure
============ ======= ========================================================
lock, size,  PASS
structure,
design,
placement,
grid, equiv,
crossings,
parasitics,
corners,
power,
macros,
coverage,
exceptions,
constrained,
sdc, rtl,
bench
gatesim      PASS    20 of 20
slack        OPEN    setup -33.4 ps at SS, 240 of 31,796 endpoints, -3.03 ns
                     in all; hold passes at every corner
electrical   OPEN    slew over 320 ps at 120 pins at SS, 100 at TT, 123 at
                     FF (worst 400.4 ps)
clocks       OPEN    clock slew 63.5 ps against 60 at TT, one pin
                     (``rel_data[83]``), both modes
ir           OPEN    0.554% on VDD against 0.5%
routing      OPEN    4 of 25 rule items pass (689 router violations)
lvs          OPEN    48 shorts (56 on the eighth pass)
drc          OPEN    6 rules, 2 to 10 markers each, on 65 of 325 windows
============ ======= ========================================================

The run ended after 4,577 s: ``mutants`` and ``goals`` pass (two survivors
listed, ``u_front.u_input.values[5]`` and a register file's read enable
term, as before), and ``record`` fails on the two figures that moved
beyond its tolerance of 18.9 ps from ``runs/signoff.csv``: setup -33.4 ps
against the recorded -78.3 ps, hold +8.2 ps against -11.1 ps. The verdict
was SIGNOFF FAIL rxc_lane: 21 passed; failed: record; open: routing, ir,
drc, lvs, slack, clocks, electrical.

``signoff run -j 13 signoff/rxc_lane.toml --record --out
build/so9/lane_rec`` then ran the lane in full again (about 15 min, the machine
to itself) and wrote its figures to ``runs/signoff.csv``: SIGNOFF OPEN
rxc_lane, 21 passed; open: routing, ir, drc, lvs, slack, clocks,
electrical, with the same figures as above.

Change order A on the repaired lane
-----------------------------------

``make eco-a-tree eco-a-sim``: the patch applies without fuzz, and the
three benches give the expected outcomes (base RTL and model PASS, held at
4 and 5 beats; changed RTL and model PASS, released at 4 beats and held at
5; changed RTL with the base model FAIL, as it must). ``make eco-a-synth``
synthesized the patched tree (12.1% SLVT, 8,967.6 um2 of cells).

``make eco-a-layout`` on the ninth pass's final lane (``flow/eco_rxc_lane.tcl``,
unchanged) put the change in: 72 logic cells and 3 flops (``stg_space[2:0]``,
on the chain between ``stg_space[3]`` and ``stg_space[4]``), the old
compare ``_069639_`` and its buffer ``place6653`` removed, 38 nets changed,
10 cells at the release engine and 65 at ``stg_space[3]``, none moved, 585
fill cells taken out. 75 added and 2 removed are 0.12% of the lane's 66,681
cells.

=================================== ============= ============== ==============
setup at SS (ps)                    start, SPEF   start, global  ECO, global
                                                  routes         routes
=================================== ============= ============== ==============
through the release-stall term      +62.4         +76.9          -110.2
into the column-update enables      +61.3         +53.5          +53.5
lane worst                          -33.4         -37.6          -110.2
hold at FF, worst                   +8.2          -28.3          -28.3
=================================== ============= ============== ==============

The provision holds on the base, but the change's compare (the beat count
against ``stg_space``, five levels as on the first pass) costs 187 ps on
the term, as it did on the first pass's lane (-172.0 ps there,
``runs/eco_a.rst``). The change order cannot close on this layout without
restructuring the term (a one-hot copy of the beat count registered beside
``r_beats``, for example), which is open.

The detailed route of the changed nets did not finish. With four passes it
was stopped by the memory limit that kept it beside the top's route (24
GB, reached in its first pass at 6 threads); with one pass at 5 threads it
reached the same limit. So there is no routed ECO lane, no ECO views and
no sign-off run of the ECO revision from this pass.

Top on the L4 RTL, routed
-------------------------

The top (``make top-grt THREADS=3``, with make's ``-o`` on each of the
lane's views so that they were taken as they stood) was rebuilt from synthesis on the
committed flow against the eighth pass's lane views: 38,962 cells at
synthesis, 10,161 flops.

=========== ============ ============== ============ ========== ===========================
stage       setup (ps)   TNS (ps)       hold (ps)    time       notes
=========== ============ ============== ============ ========== ===========================
cts         -111.1       -34,891.6      +8.7         1,035 s    eighth pass lane views
grt         -111.1       -34,868.1      +8.7         904 s      placement estimate
                                                                (EST-0005); overflow 1,058
                                                                (M6 494, M4 294, M2 239)
route       n/a          n/a            n/a          3,933 s    four passes, 8 threads:
                                                                46,430 / 19,714 / 18,023 /
                                                                10,987 violations
final       -313.5       -216,276.2     -78.8        112 s      extracted; ninth pass lane
                                                                views
=========== ============ ============== ============ ========== ===========================

The overflow of 1,058 (865 on the seventh pass's views) lies around the die
center: of the 848 that the congestion report places, 248 lie in the north band between x = 500 and 600 um and 137 in the
lane band there, where the 2,048 trunk nets leave the ingress register.
The worst setup path at the cts stage runs from the ingress register to
``u_buffer3``'s configuration queue, across the strip in one cycle with
the buffer's head logic, and its launch clock is 104 ps later than its
capture clock. The final stage's worst setup path ends at
``u_buffer0.entry[141]`` (-313.5 ps), and its worst hold path runs from the
ingress register to ``u_buffer2.entry[135]``, captured 207 ps after launch
(-78.8 ps). 4,875 of the 10,987 router violations are on M6, where the
trunks run. 3,094 pins break the slew limit.

The route was stopped twice before this run, each time to keep the
lane's repair route (31 to 34 GB) from being killed for memory: once at
8 threads in its second pass, and once in a 9 GB memory group at 4
threads, which stopped it in its first pass. The run above was started
from the global route as it stood (``-o build/rxc_top/7_grt.odb``), since
the lane's new views would otherwise have sent the top back to global
placement. The repair stage was not run on the top, for time: the final
database was written from ``8_route.odb`` copied to ``8_repair.odb``
(``make top-final -o build/rxc_top/8_repair.odb``). Sign-off was not run
on the top in this pass, so its rows in ``signoff/pending`` now carry the
flow's figures for routing, slack and slew, and still the fourth pass's for
DRC, LVS, drop and clocks.

Views and sign-off of the ECO revision
--------------------------------------

``mk/revision_views.mk`` gathers each routed ECO database as ``final.*``
with checksums, streams its GDS and writes the ECO revision's views into
``build/handoff/rxc_lane_eco`` and ``build/handoff/rxc_top_eco`` through the
base revision's hand-off rules, now with a view name of their own
(``mk/handoff.mk``). ``make eco-top`` and ``signoff/rxc_top_eco.toml`` now
read the ECO lane's views, and ``make signoff`` builds both revisions and
runs sign-off on all four configurations. Of this, only the refusal was run:
``make eco-b-final ECO_TOP_OUT=/tmp/ecob_bad`` stops with "eco.odb is
missing, the ECO was not routed in detail". ``make handoff-stale-selftest
pin-order-selftest`` passes with the new rules. No ECO database was routed
in detail in this pass, so the gathering, the streaming and the views of
the ECO revision have not run, and ``make signoff`` has still not run end
to end.

CI
--

``.ci/run`` from a fresh clone of 09d7b50 with an empty HOME
(``CI_THREADS=12``): 8 of 8 steps pass, 724 s.
