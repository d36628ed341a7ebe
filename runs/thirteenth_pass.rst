Thirteenth pass: the top's tree settings routed, slew repaired on the route
===========================================================================

This pass started from commit 15e380f with the ninth pass's lane and its
views, unchanged. The top was built again from the tree stage with the two
clock tree settings of the twelfth pass (``MACRO_CLOCK_LEAF=nearest``,
``CLOCK_FAR_SINK=60``), 8 threads. Beside it ran change order B on the
tenth pass's top with the registered change order A lane views, that
revision's sign-off, and trials in folders of their own. Setup is at SS and
hold at FF, and every figure rests on the register files' typical-only
views, so all are estimates. Stage times are wall times on the shared
machine.

Tree, global route and route
----------------------------

============================ ================= =================
stage                        twelfth pass      thirteenth pass
============================ ================= =================
tree: setup (TNS)            -135.1 ps         -135.1 ps
                             (-21.2 ns)        (-21.2 ns)
tree: hold, hold buffers     +8.2 ps           +8.2 ps, 2,694
global route overflow        1,075             1,068
route, violations after      53,112 / 16,423 / 52,764 / 16,084 /
each of four passes          15,176 / 9,642    15,192 / 9,704
route wall time              3,175 s           2,821 s
============================ ================= =================

The tree stage's figures match the twelfth pass's trial of the two
settings; the route's passes are within 4% of the twelfth pass's.

Tap spacing trial
-----------------

The band tree's repeaters stand 80 um apart (``CLOCK_TAP_SPACING``), and
the twelfth pass's worst path passes twelve of them. A tree stage at
160 um in a folder of its own, on this pass's ``5_place.odb`` (1 thread):

================================ ============= =============
tree stage                       80 um         160 um
================================ ============= =============
band tree repeaters              85            68
taps' mean sink arrival, SS      601 to 801 ps 545 to 747 ps
setup (TNS)                      -135.1 ps     -133.1 ps
                                 (-21.2 ns)    (-17.8 ns)
hold buffers                     2,694         2,559
================================ ============= =============

Every tap lies the same length of tree from the band's root, so the 200 ps
between the taps' mean arrivals comes from the local trees under them: the
latest, ``clkbuf_taps_north_4_7_1`` (801 ps), serves the densest registers
west of the center, and the other taps are delayed towards it by 94 delay
buffers. Wider spacing takes 55 ps off the insertion, which is about 5 ps
of derate on a path between two taps, so it was not kept. The insertion
is set by the deepest local tree; splitting the densest taps' loads is the
next step for finding L2.

Lane tree trial
---------------

The lane's one clock slew miss at sign-off (63.5 ps at TT against 60 ps,
at ``rel_data[83]``) is on a flop whose leaf buffer stands 31 um away on
the routed lane (5 pins on that leaf), while another leaf's buffer stands
6 um away. A tree stage on the ninth pass's ``5_place.odb`` with
``CLOCK_FAR_SINK=30`` moved that flop alone, onto the leaf 6 um away, and
left the stage's slack unchanged (-50.0 ps setup, +4.8 ps hold). The lane
takes the setting from its next build (``mk/flow.mk``); it was not routed
in this pass.

Repair stage
------------

Three changes to ``flow/route_repair.tcl``, each from a trial on the
twelfth pass's extracted route (``8_route.odb`` with its SPEF, 4 threads,
folders of their own, the stage stopped before its route):

- ``repair_design`` now runs on the extracted route before the timing
  repair. The flow last repaired slew and load at the tree stage, on the
  placement estimate; sign-off's slew misses (2,861 pins on the tenth
  pass's top, 120 on the lane) are what the route adds.
- The hold repair's buffer share is a setting, ``REPAIR_HOLD_BUFFERS``
  (default 2% of the instances; the top 5%), and a repair that reaches it
  (RSZ-0060) is reported in ``repair_timing.txt`` and no longer stops the
  stage.
- Cells added by the repair may move up to 65 um vertically in
  legalization: ``repair_design`` puts a long wire's buffers where the
  wire runs, over a lane that can be 61 um from the nearest row, and the
  legalizer's default reach of about 27 um left one of them unplaced
  (DPL-0036, ``wire21926``).

================================ ============== ============== ==============
repair on the twelfth pass's     no             repair_design, repair_design,
route                            repair_design  2%             5%
================================ ============== ============== ==============
slew and load misses (both       2,140, not     15             15
corners)                         repaired
setup after the setup repair     -137.8 ps      -89.2 ps       -89.2 ps
                                 (TNS -40.0 ns) (TNS -0.70 ns) (TNS -0.70 ns)
hold endpoints under 10 ps       1,326          1,240          1,240
hold buffers                     58             1,230, then    1,268
                                                RSZ-0060
hold after, repair's own figure  +10.0 ps       -26.9 ps       +10.0 ps
setup after the last pass        -137.8 ps      not reached    -85.9 ps
                                 (TNS -38.3 ns)                (TNS -0.64 ns)
================================ ============== ============== ==============

Hold needs 22 times the buffers once the slew is repaired. The worst hold
endpoint before the repair is the same (``irq_status[1]``, -97.6 ps); we
have not yet found why one buffer no longer serves many endpoints, and
the hold buffers are listed as a weakness of this stage until we have.

The repair's route
------------------

On the twelfth pass the route of the repaired top stopped twice at a pin
without access (DRT-1231, a scan enable each time). Each stop left the
partial wires of that try in the database, so each start began from more
violations than the one before (17,879 at 40% of the first try's first
pass, 29,150 at 10% of the second's, 59,451 at 10% of the third's), and
the third diverged. ``REPAIR_ROUTE_TRIES=0`` now destroys every signal
wire at once and routes the top in full from its guides, as the tenth
pass's repair had ended up doing; the lane keeps 6 tries.

Change order B on the registered change order A lane
----------------------------------------------------

``make eco-top`` on a kept copy of the tenth pass's final top
(``ECO_TOP_START``), timed against the registered term's lane views
(``build/handoff/rxc_lane_eco``), 6 threads:

=============================== =============
ECO                             figure
=============================== =============
cells added                     145, 9 of them flops
cells moved                     0 of 52,044
nets routed again               218
route                           stopped once at a pin without access
                                (``u_buffer0.word_beat[257]``'s scan
                                enable), that net's wires destroyed;
                                24 min 38 s; 12,197 violations
setup from / to the pointer     +170.5 / +249.1 ps before, +129.5 /
                                +188.6 ps after
hold from the pointer           +12.7 ps before, +15.6 ps after
new flops: setup from / to,     +8.9 / +86.3 ps, +0.1 ps
hold to
=============================== =============

The frozen check of ``signoff/rxc_top_eco.toml`` now names its base top
through a variable (``-D base=FOLDER``), so that the kept copy could be
named while the build's top moved on.

The same stage on the ninth pass's routed lane (its ``8_route.odb`` and
SPEF, 4 threads, stopped before its route) took the lane's 135 slew and
load misses to none, and setup after the repair to -4.6 ps (TNS -20.1 ps)
against -8.3 ps (-10.6 ps) without ``repair_design``; hold +10.0 ps as
before. The lane takes it with its next build; it was not routed in this
pass.

The top's repair stage and final stage
--------------------------------------

``make top-final`` then ran the repair stage with these settings on this
pass's route (8 threads, 4,168 s for the stage):

=================================== ==========================================
repair stage                        figure
=================================== ==========================================
before (extracted route)            setup -327.1 ps (TNS -189.9 ns), hold
                                    -89.9 ps (TNS -26.6 ns); twelfth pass
                                    -347.4 ps and -97.6 ps
slew and load                       2,185 misses, 14 after ``repair_design``
                                    (1,334 buffers in 1,152 nets, 27 cells
                                    resized)
after (changed nets estimated)      setup -56.0 ps (TNS -0.38 ns), hold
                                    -2.6 ps (TNS -8.0 ps), 197 hold buffers
cells and nets                      3,683 cells added or resized, 6,605 nets
                                    routed again; every signal wire destroyed
                                    (48,810 nets) and the top routed from its
                                    guides
route, violations after each pass   74,598 / 25,468 / 22,888 / 17,042
=================================== ==========================================

The final stage (119 s) extracted the new route:

=================== ============================= =============================
final stage         tenth pass                    thirteenth pass
=================== ============================= =============================
setup (TNS)         -348.3 ps (-109.5 ns),        -314.4 ps (-118.2 ns)
                    sign-off
hold (TNS)          -29.4 ps, sign-off            -48.1 ps (-1.44 ns)
slew violators      2,861 pins at SS, sign-off    289
capacitance         1                             2
router violations   14,307                        17,042
=================== ============================= =============================

So the repair's gain on its estimate (-327.1 to -56.0 ps) is lost in the
route that follows it. The worst path now runs from the core reset
synchronizer's output, ``core_reset_n``, through the buffered reset wires
to ``u_staging0.boundary_pointer[4]``. Its launch clock arrives at 943.3 ps
and its capture clock at 706.2 ps, and two of its nets came out of the
route at more than twice the capacitance that the route before the repair
gave them (``net12003`` 16.0 to 39.8 fF, driven by ``place12003``, and
``net13525`` 20.5 to 38.1 fF); ``net12001``'s fanout went from 13 to 7 in
the repair, so these are nets whose pins the repair changed, and which it
timed on the placement estimate.

A trial in a folder of its own tested whether the full route is the cause.
The repair stage ran again on this pass's route (596 s, the same figures),
wrote its database before the route, and the route then ran in a session
of its own with the standing wires of every untouched net kept, as an ECO
route (8 threads; no pin without access stopped it this time). That route
took 2,710 s and ended at 16,543 violations (84,090 / 21,178 / 18,504 /
16,543), and the final stage read it at -329.9 ps setup (TNS -118.8 ns),
-49.1 ps hold and 282 slew pins: the same as the full route. So the loss
is not in the way the repaired top is routed. The repair's estimate of the
nets it changes is about 270 ps too kind on the worst path.

The same path timed on the repaired database before its route with every
net on the placement estimate, and on the trial's final database with its
SPEF (SS, one session each):

=================================== ================= =================
worst path, core_reset_n to         placement         extracted route
u_staging0.boundary_pointer[4]      estimate
=================================== ================= =================
launch clock at ``core_reset_n``    784.9 ps          936.5 ps
capture clock                       685.8 ps          704.0 ps
data path                           752.8 ps          1,015.4 ps
``_61537_`` (AND3x1, after a long   94.0 ps           191.5 ps
wire)
``place12001`` (BUFx24, 7 loads)    131.6 ps          239.8 ps
``_61539_`` (AND2x4)                54.0 ps           108.7 ps
=================================== ================= =================

Two parts of the estimate are short. The long reset wires' delays are
about half of the routed ones; these are nets that the repair changed and
timed on the estimate. The clock to the reset synchronizer's flop arrives
152 ps earlier on the estimate than routed, while the capture flop's is 18
ps earlier; the repair read the clock nets from the route's SPEF, so this
part misleads the tree stage (finding L2), not the repair.

The reset nets' wires show why (lengths read from the databases' routed
wires; the trial's route gave the same lengths and layers within 3 um):

=============== ====== =============================== ===============================
net             pins   route stage                     after the repair's route
=============== ====== =============================== ===============================
``net12003``    3, 4   116 um: M6 94, M5 22            283 um: M2 220, M3 63
``net13525``    4      182 um: M6 156, M4 24           245 um: M2 181, M3 64
``net12368``    4      92 um: M6 79, M2 12             155 um: M2 93, M3 61
``net12001``    14, 8  153 um: M2 148, M3 5            153 um: M4 144, M2 4, M3 4
=============== ====== =============================== ===============================

These are nets whose pins the repair changed or moved, so both routes
took their guides from the repair stage's new global route, and those sent
them along M2 and M3, which
have 3.9 and 3.1 times the resistance of M6, and on longer paths; the
route stage's global route had them on M6. Across the top's long nets
(over 100 um, trunks aside) the routed layer mix is no more resistive than
the mean of M2 to M7 that the estimate uses, so the mean is not the cause.
Next for finding L6: the changed nets keep the layers of the guides they
had, or the repair is timed on its own global route's layers before the
route.

Flat timing and scan
--------------------

``make flat-timing`` on this pass's top with the ninth pass's lane, each
with its extracted SPEF (four sessions, 211 to 255 s each, 3 threads):

============ ====== ============ ============ ==========================
mode         corner setup (ps)   hold (ps)    port registers over 30 ps
============ ====== ============ ============ ==========================
func         SS     -314.4       -53.3        826 of 2,242 (worst -93.4)
func         FF     -53.9        -49.4        749 of 2,242 (worst +76.2)
shift        SS     +656.2       -75.4        826
shift        FF     +774.1       -68.3        749
============ ====== ============ ============ ==========================

Against the tenth pass's top (``runs/twelfth_pass.rst``: -348.3, -111.2,
-85.7, -56.1, -108.3 and -73.8 ps) setup is 34 ps better at SS and 57 ps
at FF, hold 32 ps better at SS and 7 ps at FF, and shift hold 33 ps and
6 ps better; the port registers' spread is the same at SS and wider at FF
(749 against 498).

``make scan-sim`` on the final netlists that are handed off (309 s, 4
threads): the lane's 8 chains and the top's 36, its lanes' included, each
shifted 1,024 bits with no mismatch, each netlist with a chain listing
traced from the same database.

Sign-off of the ECO revision's top
----------------------------------

A whole ``signoff run --record`` of ``signoff/rxc_top_eco.toml`` on this
change order B layout, with ``-D base=`` naming the kept copy of the tenth
pass's top (-j 3, 2 h 2 min, 16.6 GB peak): SIGNOFF OPEN, 22 checks pass,
among them frozen (7 of 7), equiv, rtl, bench 15 of 15, gatesim 22 of 22,
mutants, coverage, crossings and goals 6 of 6. Open: routing (11,542
violations, 4 of 37 items), drc (12 rules, 1,299 markers), lvs (481
shorts), ir (3.01% and 3.09%), slack (-348.3 ps setup at SS, -28.8 ps hold
at FF), clocks (port skew 185.1 ps, clock slew 286.1 ps), electrical
(2,892 slew pins) and levels (the ECO lane has not passed a whole run).
These are the tenth pass's base top's misses; the recorded figures in
``runs/signoff.csv`` are unchanged from the eleventh pass's run. The six
via spacing rules that the eleventh pass's run found in the ECO lane's GDS
of that pass (V3 to V6) are gone with the registered term's lane.
Change order B was not run on this pass's base top.

Sign-off of the base top
------------------------

A whole ``signoff run --record`` of ``signoff/rxc_top.toml`` on this pass's
final top (-j 5, 1 h 13 min, 15.6 GB peak): SIGNOFF OPEN, 21 checks pass,
among them equiv, rtl, bench 14 of 14, gatesim 20 of 20, mutants,
coverage, crossings and power. Against the tenth pass's run:

====================== ================================ ================================
check                  tenth pass                       thirteenth pass
====================== ================================ ================================
slack, setup           -348.3 ps SS (1,139 endpoints,   -314.4 ps SS (1,383 endpoints,
                       -109.5 ns), -196.0 TT, -111.2 FF -118.2 ns), -154.2 TT, -53.9 FF
slack, hold            -29.4 ps FF (72 endpoints),      -48.1 ps FF (129 endpoints),
                       -4.8 ps SS                       -28.3 ps SS
clocks, port skew      185.7 ps SS (309 of 576)         175.0 ps SS (170 of 576)
clocks, clock slew     286.1 ps TT at 5 pins            passes
electrical, slew       2,861 pins SS, worst 1.515 ns    274 pins SS, worst 885.1 ps
electrical, load       1 pin                            2 pins (hold buffers)
routing                14,307 violations, 4 of 37       17,027 violations, 4 of 38
lvs                    455 shorts                       441 shorts
drc                    12 rules, 1,289 markers          12 rules, 1,876 markers
ir                     3.01% VDD, 3.09% VSS             3.01% VDD, 3.09% VSS
====================== ================================ ================================

The two tree settings closed the clock slew miss on the routed top, and
the repair's ``repair_design`` took nine tenths of the slew misses away;
what remains is on the trunks' inputs and on nets of the full route.
Setup, hold, the router's violations and with them DRC are set by the
repair's full route (above). The recorded figures in ``runs/signoff.csv``
now come from this run. ``make check-levels`` on this top with the lane's
last whole run: the top's SLVT share is 4.7% (7.3% on the tenth pass), its
outline and pins pass, and the drop of both levels together is still 3.65%
against 3%.

The final stage's report of the ``host_clk`` path group reads +69.9 ps of
setup at SS (``line_last[17]``); the same report's ``core_clk`` worst,
-314.4 ps, equals sign-off's, which reports only the worst of both clocks.

Not run
-------

- The lane was not built to the end. ``make`` rebuilds it from its tree
  stage (the tree, global route and repair scripts changed), about five
  hours at 8 threads with its two detailed routes. At the end of this pass
  its tree stage and global route ran in the build (8 threads): the tree
  stage (550 s) moved the one flop, inserted 1,837 hold buffers and read
  -50.0 ps setup and +4.8 ps hold, as on the ninth pass; the global route
  (1,827 s) has no overflow and reads -79.3 ps setup (TNS -33.2 ns) and
  -6.1 ps hold, against -77.1 and +1.0 ps on the ninth pass. Its detailed
  route, repair and final stages were not run, so the lane's final
  database, views and sign-off figures stay the ninth pass's.
- Change order B was not run on this pass's base top; the ECO revision's
  top is change order B on the tenth pass's top.
- No ``--release`` run, and ``make signoff`` was not run end to end; with
  the lane to build again it would not fit in a session.
- The band tree was not changed beyond the tap spacing trial, and the
  repair's wire estimate was not changed.
- A CI dry run from a fresh clone with an empty HOME (10 threads) passed 8
  of 8 steps in 630 s on commit ``fe261c3``; the commits after it change
  only the run records, the README and the documents.
