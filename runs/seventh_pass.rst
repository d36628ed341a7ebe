Seventh pass: both levels rebuilt from an empty build folder
==============================================================

This pass started from an empty build folder: nothing of the earlier
passes' databases was left on the machine, so every result below was made
by ``make`` from the committed files of 577bb67 and the commits of this
pass. Setup is at SS and hold at FF throughout, and every figure rests on
the register files' typical-only views, so all are estimates. The machine
was shared between the runs named here (15 cores, 48 GiB); their stage
times are wall times under that load.

Lane, to global routing
-----------------------

``make lane-grt THREADS=8``, with the sixth pass's settings and the
synthesis that proves every register (``SYNTH_FSM=0 SYNTH_KEEPDC=1``):

=========== ============ ============== ============ ========== ===========================================
stage       setup (ps)   TNS (ps)       hold (ps)    time       notes
=========== ============ ============== ============ ========== ===========================================
synthesis                                            64 s       59,805 cells, 15,299 flops, 447 clock
                                                                gates, 12.7% SLVT, 8,967.9 um2
gpl                                                  386 s
place       -15.7        -834.6         -7.4         462 s      46% utilization (sixth pass run B: -24.5)
cts         -50.0        -9,140.9       +4.8         623 s      1,839 hold buffers (run B: 1,623),
                                                                50% utilization
grt         -75.9        -30,878.9      -1.2         1,288 s    no overflow, 769,279 um; after the full
                                                                reroute (run B: -237.6)
=========== ============ ============== ============ ========== ===========================================

The sixth pass's worst loss, 160 ps in the full reroute after the repair on
the routes, did not come back on this netlist: the repair ended at -75.9 ps
and the reroute kept it.

Port registers at the pins, a trial
-----------------------------------

The plan has the lane launch each output from a flop at its pin and capture
each input in one (Constraints, lane budgets). ``flow/port_setout.tcl`` sets
out, before global placement, each register that drives an output within
two cells and each register that alone loads an input, in the four rows
nearest its pin, held through global placement and then released. It was
run in a build folder of its own (``build/lane_port``, 4 threads, the same
synthesized netlist), sourced as the lane's placement hook: 297 registers
set out, 59 ports left to the placer (the configuration bus, ``in_sof``,
``in_valid``, ``rel_hold`` and ``stg_free``, whose pins each load several
cells).

=========== ==================== ==================== =====================================
stage       flow as committed    port set-out         notes
=========== ==================== ==================== =====================================
place       -15.7 / -7.4         -11.1 / -6.5         setup / hold, ps
cts         -50.0 / +4.8         -45.8 / +8.0         1,839 against 2,095 hold buffers
grt         -75.9 / -1.2         -72.5 / -37.2        TNS -30,879 against -20,841
=========== ==================== ==================== =====================================

From each ``7_grt.odb`` a slow view was written as ``flow/abstract.tcl``
does (``ABSTRACT_STAGE=7_grt``). Against the lane's own output budget,
943 - 300 = 643 ps from its clock pin:

=========================== ==================== ====================
clock to output at 1.44 fF  flow as committed    port set-out
=========================== ==================== ====================
worst of 177 outputs        672.2 ps (in_ready)  607.2 ps (scan_out[7])
mean                        540.9 ps             505.7 ps
``out_valid``               571.3 ps             602.7 ps
=========================== ==================== ====================

The set-out brings every output inside the budget, but ``out_valid``, the
top's worst path in the sixth pass, came out later: its register also loads
the output queue's own logic, 75 um away, and the buffer that repair put in
for those loads sits on the pin's net. Hold at the global route is worse
by 36 ps. It is kept out of the flow for now (the file is not sourced), and
the lane's detailed route below is of the flow as committed.

Top on the lane's early views
-----------------------------

The lane's views were written from its ``7_grt.odb`` (``ABSTRACT_STAGE=7_grt``,
one session a corner), and the top was taken to global routing on them
(``make top-grt THREADS=4``, the lane's view rules held with ``-o``). The
lane's slow view gives its clock pin 299.8 to 403.5 ps of insertion and
``out_valid`` 571.3 ps from clock to output (644 ps in the sixth pass, from
the first pass's lane).

=========== ============ ============ ============ ========== ==========================================
stage       setup (ps)   TNS (ps)     hold (ps)    time       notes
=========== ============ ============ ============ ========== ==========================================
place       -93.7        -13,064.5    -83.3        668 s      3,014 slew violators before the tree
cts         -81.9        -6,479.4     +8.3         483 s      1,935 hold buffers (sixth pass: -127.5 ps,
                                                              4,556)
grt         -57.6        -6,083.7     +8.3         861 s      overflow 952 (M6 515, M2 206, M4 200);
                                                              placement estimate
=========== ============ ============ ============ ========== ==========================================

The stage's own report had hold at -72.9 ps, on the ``tx_`` outputs of
``host_clk``. Port budgets count from the registers' mean clock arrival,
which the SDC computes as it is read, and ``grt.tcl`` read it at the start
of the stage, before any parasitics. Read again after the estimate on the
same database, the worst hold is +8.3 ps and ``tx_data[258]`` has +44.6 ps
against -72.9 ps. ``grt.tcl`` now reads the SDC again once the routes'
estimate is in, for its repair and its reports, and so does the new repair
stage after its extraction. The lane's global route above was made before
that change, with the budgets of the start of the stage.

The worst setup paths after the tree ran from ``rx_beat_valid`` and
``rx_lane`` to the registered entry loads of the outer holding buffers
(``u_buffer3.g_entry[3].g_slice[0].u_gate.enable``, -81.9 ps), 400 um from
their pins. Those registers were clocked at 674.8 ps, on their taps' free
branch, while the input budget counts from the mean, 794.8 ps. A trial
gave each input-port register that missed setup a later clock, up to
150 ps in chains of delay buffers at its clock pin, as far as its own
output paths allowed (23 of 25 registers, 138 buffers; ``build/top_skew``,
4 threads). Setup after the tree was -81.0 ps, now on ``rx_lane[0]`` to
``u_buffer2``'s loads, hold repair stopped short (RSZ-0064: 337 buffers,
-38.2 ps left against +8.3), and the global route read -56.8 ps against
-57.6. It was not kept, and the code is not in the flow.

Global-route overflow at the top
--------------------------------

Of the 952 overflow (812 in the congestion report's 713 cells), 466 is
horizontal in the north band and 336 horizontal over the lanes, and 84% of
both lies between x = 400 and 600 um, around the die center. There the
placement put 3,702 cells into the 12 um channel between the inner lanes,
and 7,143 into the 200 um of north band around it, most of them the
ingress's unnamed rotation logic. The trunks of the rotated word leave the
same place. The lanes stood 12 um apart in all three channels, with 16 um
at each end of the strip.

A wider center channel was tried: the lanes at x = 4, 260, 540 and
796 um, so that the channel between the inner lanes is 36 um and each end
keeps 4 um (``CENTER_GAP=24``, ``LANE_X=4``; ``build/top_gap``, 4 threads,
same netlist and lane views):

=========== ======================== ======================== =================================
stage       12 um channels           36 um center channel     notes
=========== ======================== ======================== =================================
place       -93.7 / -13,064.5        -118.3 / -71,044.3       setup worst / TNS, ps
cts         -81.9, 1,935 hold bufs   -181.8, 5,893 hold bufs  worst ``u_ingress.tail[0]`` to
                                                              ``u_buffer0`` entries and
                                                              ``u_lane0`` to its staging macro
grt         overflow 952             overflow 729             M6 515 / 331, M2 206 / 190,
                                                              M4 200 / 189
=========== ======================== ======================== =================================

The overflow fell by a quarter, but what is left still lies around the
center (205 of 642 in the north band between x = 400 and 500 um), and the
tree and setup came out far worse, so the lanes stay where they were. The
floorplan keeps the setting (``CENTER_GAP``, 0 by default). The overflow is
left open: the ingress's rotation of the 524-bit word stands in a 12 um
band and channel, and a cure has to change where that logic stands or how
much of it there is.

Lane, detailed route
--------------------

The converging route of the flow as committed (``make lane-route
THREADS=8``, from 03:35) ran beside the top's trials and the CI trial:

=========== ============ ============ ================================================
pass        violations   time         first pass's lane (``runs/first_pass.rst``)
=========== ============ ============ ================================================
0           35,589       38 min       38,239 in 30 min
1           6,453        61 min       7,610 in 45 min
=========== ============ ============ ================================================

Pass 0's markers were still mostly on M2 (7,269 end-of-line keep-outs,
5,461 rechecks, 3,074 shorts) and M3 (2,524 spacing, 3,640 rechecks), so
holding back 45% of M2 in global routing took only 7% off the first pass.
After pass 1, M3 spacing (1,093) and M2 end-of-line keep-outs (1,209)
led. At that rate the first pass's tail (passes 3 to 14, 1 h 50 min)
would have ended after the time this pass had, and the router keeps no
database until it ends, so the run was stopped in pass 2 and the lane was
routed again with one pass (``rxc_lane_DRT_ENV=ROUTE_END_ITERATION=0`` on
make's command line, 12 threads), to reach the repair stage, the final
stage and sign-off on this netlist.

The one-pass route (12 threads) gave the same 35,589 violations as pass 0
of the converging one, in 32.6 min (2,182 s for the stage).

Repair on the route
-------------------

The new stage (``flow/route_repair.tcl``, ``make lane-repair``) took four
tries on this route, each stopped by the tool, before the form now in the
flow: the incremental global route beside the repair (GRT-0183 in a trial
from the global route, RSZ-0074 here), buffer removal without global routes
(a crash in ``grt::GlobalRouter::getPinGridPositions``), and a threshold
swap before the router had run (a crash in
``grt::GlobalRouter::addDirtyNet``). The form that ran routes the level
globally before and after the repair and repairs setup without buffer
removal or rebuffering (``doc/flow.rst``, Repair on the route):

=============================== ============ ============ =================
parasitics                      setup (ps)   TNS (ps)     hold (ps)
=============================== ============ ============ =================
extracted route, before         -87.8        -22,467.6    -2.4
after the repair, changed nets  -6.0         -28.9        +10.0
on the placement estimate
=============================== ============ ============ =================

It resized 660 cells (535 of them threshold swaps), swapped pins on 183,
cloned 18 and added 206 hold buffers: 982 cells added or resized, and
2,463 nets routed again.

The detailed route after the repair then stopped at the end of its pass on
three pins of cells that the repair had not touched, left without access
by their neighbours' standing wires (DRT-1231 on
``u_front.u_slots.bad_q[45]``, ``count_drop_duplicate[31]`` and
``u_back.base[213]``, 32 min). The router printed the pins but gave the
script only the message's code, so ``flow/eco_route.tcl`` now goes
straight to its last step, every signal wire destroyed and the guides
kept, and the stage was run again from the start.

The stage's second run repeated the repair to the same figures, stopped on
the same three pins after 11 min, destroyed every signal wire and routed
the lane again in one pass (23.5 min, 35,136 violations, 34.2 GB at its
peak): 2,790 s for the stage. The final stage then extracted the layout
(``runs/lane_final_seventh.txt``):

=============================== ============ ============ =================
final stage, extracted          setup (ps)   TNS (ps)     hold (ps)
=============================== ============ ============ =================
before the repair (its own      -87.8        -22,467.6    -2.4
extraction)
after the repair and reroute    -26.3        -2,093.7     +7.6
=============================== ============ ============ =================

The worst path after the repair runs from ``u_back.u_assembler.bit_offset[3]``
to ``write_validity_data[115]``, as at the global route. 116 pins break
the slew limit. The lane has 67,062 cells (10,839 buffers, 8.5% SLVT) and
11,240.7 um2 of cells, 50% of its core. Its GDS, netlist, parasitics and
views (``make lane-abstract``, one session a corner, 40 to 46 s each) are
those of a route with 35,136 router violations, so its routing, DRC and
LVS are not judged here.

Sign-off checks on the final lane
---------------------------------

``signoff run signoff/rxc_lane.toml --only rtl,equiv,structure -j 4``
(``build/so7/lane_logic``) on this final database: ``rtl`` proves 15,314 of
15,314 registers' next states, 15,299 clocks and edges and resets, 169 of
169 outputs and 1,456 of 1,456 macro inputs equal to the RTL (106 s); its
one failed item was the pending row ``rxc_lane:rtl``, under which nothing
failed any more, and the row is removed (finding L3). ``equiv`` (6 of 6)
and ``structure`` (7 of 7) pass. These were run with ``scan_en`` at 0 and
leave the scan outputs uncompared, as the check notes.

The final views (``make lane-abstract``) give the clock pin 297.4 to
411.7 ps of insertion at SS, and the outputs 540.8 ps from clock to output
on average, worst 661.9 ps at ``in_ready`` against the lane's 643 ps;
``out_valid`` leaves at 558.0 ps. The top was not run again on them.

``signoff run signoff/rxc_lane.toml --only
slack,clocks,electrical,placement,parasitics,corners -j 8``
(``build/so7/lane_timing``, 466 s): placement, parasitics and corners pass.
Setup misses by 26.3 ps at SS in func mode (240 of 31,796 endpoints,
2.094 ns in all), the same path as the flow's final report; hold passes in
both modes at every corner. The clock slew limit now holds; the port skew
misses by 0.2 ps (47.3 ps against 47.15 ps, one of 368 port registers,
``u_front.beat_write_data[55]``). Slew exceeds 320 ps at 108 pins at SS,
82 at TT and 110 at FF (worst 376.5 ps at FF). The pending rows of the
lane's slack, clocks and electrical items now give these figures. Routing,
DRC, LVS, drop, power, gate-level simulation and the rest were not run on
this layout.
