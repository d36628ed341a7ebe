Eighth pass: the top's rotation at each holding buffer, the lane's bounded route
================================================================================

This pass started from the seventh pass's build folder (``runs/seventh_pass.rst``)
at commit 911a139. Setup is at SS and hold at FF throughout, and every
figure rests on the register files' typical-only views, so all are
estimates. The machine (15 cores, 48 GiB) was shared between the runs named
here; their stage times are wall times under that load.

Lane, global route with the budgets read again
----------------------------------------------

The lane's global route was the only lane stage whose script had changed
since the seventh pass (finding L5: the SDC is read again once the routes'
estimate is in, for the repair and the reports). ``make lane-final
lane-abstract THREADS=8`` redid it from the seventh pass's ``6_cts.odb``:

=========== ============ ============== ============ ========== ======================================
stage       setup (ps)   TNS (ps)       hold (ps)    time       notes
=========== ============ ============== ============ ========== ======================================
grt         -77.1        -30,744.3      +1.0         about      no overflow; seventh pass -75.9 /
                                                     20 min     -1.2 with the budgets of the stage's
                                                                start
=========== ============ ============== ============ ========== ======================================

Finding L5 is closed for the lane by this run.

Cell padding in detailed placement, a trial
-------------------------------------------

The lane's route starts from about 35,000 violations, most of them on M2
(end-of-line keep-outs, rechecks, shorts) at the cells' pins. One site of
padding on each side of every cell in detailed placement
(``set_placement_padding -global -left 1 -right 1`` after each stage's
``read_db`` in ``dpl.tcl``, ``cts.tcl`` and ``grt.tcl``; a worktree of its
own, 4 threads, the same synthesized netlist) was run to the first pass of
the detailed route:

=========== ======================== ========================
stage       flow as committed        padding of one site
=========== ======================== ========================
place                                -18.3 / -7.4 ps
cts         -50.0 / +4.8 ps          -51.8 / +7.2 ps, 50%
grt         -77.1 / +1.0 ps          -72.7 / -1.7 ps
drt pass 0  7,822 at 30%,            7,729 at 30%,
            15,453 at 60%            15,184 at 60%
=========== ======================== ========================

The router's running counts at the same points of its first pass differ by
under 2%, so the pin-access violations do not come from neighbouring cells
standing too close, and the padding is not in the flow. The trial was
stopped at 70% of its first pass.

Lane, detailed route
--------------------

The converging route of the flow as committed (8 threads) ended its first
pass at 35,119 violations in 34 min; 25 min into its second pass it was
killed by the kernel for memory (29.3 GB resident), since the padding
trial's route ran beside it. Two detailed routes of this lane do not fit in
the machine's memory together.

The route of the second pass alone, at 30% in 14 min, was on course for the
seventh pass's 61 min, and the third pass's converged route took 3 h 52 min
(``runs/third_pass.rst``). The lane's route is now bounded to four passes
(``rxc_lane_DRT_ENV := ROUTE_END_ITERATION=3`` in ``mk/flow.mk``), which
bounds the repair stage's route too, so that the route, the repair and
sign-off fit in a session. It ran with 14 threads, alone on the machine:

=========== ============ ============ ====================================
pass        violations   time         seventh pass, 8 threads
=========== ============ ============ ====================================
0           35,119       22 min 41 s  35,589 in 38 min
1           6,363        33 min 30 s  6,453 in 61 min
2           4,804        27 min 20 s
3           739          20 min 1 s
=========== ============ ============ ====================================

The stage took 6,408 s with 33.1 GB at its peak. Of the 739 violations
left, 132 are M3 spacing, 94 M4 and 87 M2 end-of-line keep-outs, 87 M4 and
58 M2 spacing, 58 M4, 44 M2 and 37 M3 shorts, and 38 cut spacing on V3 and
V4. The fourth pass does most of the work (4,804 to 739), so a fifth would
likely take the rest; it was not run for time.

Lane, repair on the route
-------------------------

``make lane-final`` went on to the repair stage (14 threads). On the
extracted route, setup was -88.8 ps (TNS -29,034 ps) and hold -2.4 ps; with
the provision's tighter paths in, the repair resized or added 893 cells
(292 hold buffers) and read -8.3 / +10.0 ps on the placement estimate of
the 2,269 changed nets. Its detailed route then went wrong: the stage routes
the whole level globally again after the repair, and the router found
11,537 nets whose standing wires left their new guides ("pin not visited"),
and its first pass stood at 1,197,976 violations at 30%. The stage was
stopped after 15 min of routing (finding L6 of the design review). In the
seventh pass the same route had met DRT-1231 first and routed every net
again, which hid this.

So the final stage ran on the route without the repair: ``8_repair.odb``
was a copy of ``8_route.odb``, and ``make lane-final lane-abstract
build/rxc_lane/final.gds THREADS=14 -o build/rxc_lane/8_repair.odb``
wrote the final database, views, GDS and picture from it. Final, extracted:
setup -88.8 ps (TNS -29,034 ps), hold -2.4 ps, 135 slew violators; 66,671
cells, 15,299 flops, 7.7% SLVT, 50% utilization.

Top: rotation at each holding buffer (finding L4)
-------------------------------------------------

The seventh pass's top overflowed global routing by 952 around the die
center, where the ingress's rotation of the 524-bit word stood (3,702 cells
in the 12 um channel between the inner lanes). The RTL now gives each
holding buffer its own rotation, by the low bits of its own write pointer,
above its lane; the ingress sends the flagged beats unrotated, and its
registered rotation amount and that amount's assertion are gone
(``rtl/rxc_ingress.sv``, ``rtl/rxc_holding_buffer.sv``, ``rtl/rxc_top.sv``).
The function is unchanged: the ingress's copy of each write pointer equals
the buffer's own, which the buffers' load assertions check, and an entry
loads only for its own lane's word. On the changed RTL, ``make sim`` passes
all ten runs and ``make xcheck`` passes, and ``signoff run --only
lock,design,bench,coverage,mutants`` on the top passes design (14 of 14),
bench (14 of 14), coverage (3 of 3) and mutants (2 of 2), in 24 min at 2
threads.

Synthesis shares one cell of each bit, mostly an inverter of the register's
inverted output, among the four buffers' rotations (a trace of the
synthesized netlist from each of the 512 registers to the holding buffers'
registers that its loads reach). ``gpl_rxc_top.tcl``
now takes each of the ingress register's 512 data bits as a trunk, splits
each such shared cell into one copy a buffer (2,048 copies; 140 shared
cells that also drive other registers are left), and sets out the trunk
buffers at the same heights as before. Two tool stops came on the way: the
scan stitch joins a held trunk net to a scan input (ODB-0373), and the
placement's setup repair swapped pins of a rotation cell on a held trunk
net (ODB-0372). The stitch now releases a held net while it connects, and
while nets are held the setup repair of ``dpl.tcl`` and ``cts.tcl`` swaps
no pins and clones no gates.

Both tops ran on the seventh pass's final lane views (copied to a folder of
their own, so that the lane's runs of this pass could not change them under
the top), 3 threads each, with the scripts of this pass otherwise alike:

=========== ============================== ==============================
stage       rotation at the center         rotation at each buffer
            (911a139)                      (this pass)
=========== ============================== ==============================
synthesis   32,088 cells                   39,108 cells
place       -107.6 / -50,581.7 ps          -130.0 / -1,334.8 ps
            (hold -75.4)                   (hold -75.4)
cts         -98.1 / -9,785.9 ps, +8.6 ps,  -122.9 / -2,889.8 ps, +7.0 ps,
            4,111 hold buffers, 37,049     2,050 hold buffers, 46,462
            cells, 73%                     cells, 74%
grt         overflow 983 (M6 552, M4 213,  overflow 865 (M6 335, M4 257,
            M2 197)                        M2 229)
=========== ============================== ==============================

(setup worst / TNS; the global routes' timing reads the placement
estimate, since a route let through with overflow keeps none.)

By the congestion report, the overflow over the inner lanes at the die
center fell from 278 to 62 units, while the north band around the center
kept most of its own (220 against 198 units between x = 500 and 600 um):
there the ingress register's 512 bits leave the band for their trunk
heights in the 12 um center channel, where the 1,024 center trunk buffers
also stand. The worst setup path after the tree starts at an ingress
register (``u_buffer0.word_beat[268]``, a scan flop of one drive strength)
whose output takes 213 ps to reach its trunk's first buffers, and runs
through the west trunk (322 ps) to ``u_buffer0``'s rotation (-122.9 ps).
The change is kept: the hold buffers halve and TNS falls to a third, and
what is left of the overflow now stands where the trunks start. L4 stays
open. The top was not routed in detail in this pass: the lane's route took
the machine's memory.

Change order A provision
------------------------

``make eco-a-provision`` on the seventh pass's final lane: the
column-update enable has 9.7 ps of setup slack
(``u_back.u_assembler.g_count[1].u_count_gate.u_icg/ENA``), the release
stall's inputs 63.4 ps, against 60 ps each. The repair stage on the route
now holds the paths through the column-update enables 60 ps tighter, with a
maximum delay of the period less 60 ps through those nets (which keeps the
clock latencies: the slack read 9.7 ps before and -50.3 ps with it, on the
same database). The SDC is read again before the stage's reports, so that
they do not carry it.

On the route above without the repair, ``make eco-a-provision`` reads
-8.8 ps into the column-update enable and 62.2 ps from the release stall's
inputs: the margin was not applied, since the repair did not land.

Sign-off of the lane
--------------------

``signoff run -j 13 signoff/rxc_lane.toml`` on the final lane above (12 min):
21 checks pass, among them rtl, equiv, structure, bench, coverage,
mutants, power, parasitics, corners and constrained. Open: setup -88.8 ps
at SS (1,129 of 31,796 endpoints), hold -2.4 ps at FF (3 endpoints, scan
inputs of ``rel_data``); slew over 320 ps at 121 pins at SS; clock slew
64.2 ps against 60 at TT at one pin; routing 4 of 25 rule items (the
route's 739 violations); DRC 5 rules with 2 to 8 markers each beyond a
stock block's (M4.S.1, M4.S.2, M4.AUX.3, V3.S.2, V4.S.1-2-3, on 65 of 325
windows); LVS 56 shorts; drop 0.554% on VDD against 0.5%. gatesim failed
0 of 20: the holding buffer's load assertion fired at time 0 of the runs
that start from random states, before the reset; the RTL of 911a139 fails
the same way in the same harness, so it predates this pass. The
assertion now waits for the reset, as the slot assertions of
``rxc_slots`` do, and ``signoff run --only gatesim`` then passes 20 of 20
(3.6 min); the top's bench, coverage and mutants pass again on that RTL.
