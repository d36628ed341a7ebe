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
