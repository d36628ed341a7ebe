Tenth pass: change order A rebuilt and routed, the top repaired on its route
============================================================================

This pass started from the ninth pass's build folder (``runs/ninth_pass.rst``)
at commit 08aa8b7. Setup is at SS and hold at FF throughout, and every
figure rests on the register files' typical-only views, so all are
estimates. The machine (15 cores, 48 GiB) was shared between the runs named
here; their stage times are wall times under that load.

Change order A, rebuilt
-----------------------

On the ninth pass the change's compare cost 187 ps on the release-stall
term (-110.2 ps on the global routes). The path report
(``reports/eco_timing_global_route.txt``) showed where: the three new flops
stood beside ``stg_space[3]`` near the output queue, and the compare 66 um
away beside the release engine's loads, so each new flop's QN drove the
long wire itself (15 fF, 149 ps of slew) and the first compare gate took
100 ps on that slew. Trials at global route, each ``ECO_DETAILED_ROUTE=0``
on the same start, with the term's setup slack at SS:

=============================================================== =============
trial                                                           release-stall
                                                                term (ps)
=============================================================== =============
ninth pass's script                                             -110.2
new flops SDFHx3 in place of SDFHx1                             -83.1
compare halfway between the flops and the loads, SDFHx3         -156.1
compare beside the flops, SDFHx1                                -325.7
compare beside the flops with a BUFx6f on its output            -259.8
compare and new flops beside the loads, threshold gate kept     -188.6
  as ``zero_high``, one cone
as above, the new flops on the nearest scan flop's leaf and     -86.2
  chain (their scan wire had been 66 um long)
as above, ``stg_space[7:3]``'s share a cone of its own beside   -39.2
  those flops behind a BUFx4f
as above, the leaf chosen among ungated ones (kept)             -39.7
=============================================================== =============

A compare beside the flops lost, because ``r_beats`` is no earlier than
``stg_space`` (its QN carries 10 to 25 fF in the release engine). What
served is to keep every flop of the term on short wires: the new flops
stand beside the release engine's loads, the standing threshold gate
(``stg_space[7:3] == 0``) and its buffer stay in place and carry
``zero_high`` across as they did before, and the only new long wire is the
buffered ``high_eight`` (``stg_space`` from 8 to 15), which the compare
needs to be exact for every value of both registers. ``flow/eco_rxc_lane.tcl``
states the logic and the placement rule.

The first try of the kept layout took the nearest scan flop's leaf, which
was a beat buffer entry's gated clock. ``signoff run signoff/rxc_lane_eco.toml
-D layout=eco_grt --only equiv,frozen`` then failed equiv: ``stg_space[2:0]``
differed from the patched tree's synthesis, since the gate would hold them
with the entries. The same check on the ninth pass's ECO passed, which
placed the cause. The script now takes the nearest flop whose clock reaches
``core_clk`` through buffers alone (``rel_data[104]``, 3.8 um from the
compare's spot), and equiv (6 of 6) and frozen (7 of 7) pass at global
route.

=================================== ============= ============== ==============
setup at SS (ps)                    start, SPEF   start, global  ECO, global
                                                  routes         routes
=================================== ============= ============== ==============
through the release-stall term      +62.4         +76.9          -39.7
into the column-update enables      +61.3         +53.5          +53.5
lane worst                          -33.4         -37.6          -39.7
hold at FF, worst                   +8.2          -28.3          -28.3
=================================== ============= ============== ==============

78 cells added (74 logic, one buffer, 3 flops ``stg_space[2:0]`` on
``rel_data[104]``'s leaf and chain, between it and ``asm_hold``), none
removed or moved, 40 routed nets changed, 585 fill cells taken out: 0.12%
of the lane's 66,988 instances. ``make eco-a-gates`` (the stall run on the
ECO netlist with the changed model): PASS, released at 4 entries of space
for a 4-beat fragment, held for a 5-beat one (sts_stall in 64 of 64 cycles).

Change order A routed
~~~~~~~~~~~~~~~~~~~~~

``make eco-a-layout ECO_A_THREADS=12`` with the machine's memory to itself
apart from the top's sign-off checks that ran beside it (3 cores): 3,399 s
for the stage, 34.3 GB peak, of which the detailed route took 50 min for
its two passes (``ECO_A_ROUTE_ITERATIONS=1``: passes 0 and 1). The router
re-examines the whole lane in its first pass and so meets the base route's
own violations again: 2,301 after the first pass and 1,945 after the second
(Metal Spacing 1,537, EOL keep-out 189, shorts 129, cut spacing 48,
end-of-line spacing 40, cut shorts 2), against the base route's 689. The
timing after the route, on the ECO layout's own extraction (``eco.spef``):

=================================== ============= ==============
setup at SS (ps)                    start, SPEF   ECO, SPEF
=================================== ============= ==============
through the release-stall term      +62.4         -75.3
into the column-update enables      +61.3         +61.8
lane worst                          -33.4         -75.3
lane total                          -3,030.1      -3,619.0
hold at FF, worst                   +8.2          +8.2
=================================== ============= ==============

The extraction takes 36 ps more from the term than the global routes
estimated. Its worst path runs from ``u_front.u_release.r_beats[0]``
(QN at 10.8 fF, 119 ps) through five compare cells (``INV``, ``AND2``,
two ``MAJ``, ``AO22``: 157 ps) into the throttle and the 32-bit
``count_released`` increment, whose twelve-gate OR chain is the base's and
takes most of the cycle. So the change order's term is 75 ps short of its
clock on this layout; closing it needs either a shallower compare (the
count has four bits and the space three, so a decoded form could take two
gate levels) or the increment's enable applied at its end rather than at its
start, which rewrites base logic. Neither was tried in this pass.

Top: the repair stage on its route
----------------------------------

The ninth pass had written the top's final database from its route without
the repair stage. ``make top-repair`` (8 threads, with make's ``-o`` on
``8_route.odb`` so that the eighth pass's lane views in the earlier stamps
did not send the top back to placement) now ran on it, with the parasitics
from a session of their own (``flow/route_extract.tcl``, 46 s):

=================================== ============= ============== ==============
figure                              route,        after repair,  final stage,
                                    extracted     estimate       extracted
=================================== ============= ============== ==============
setup at SS, worst (ps)             -313.5        -131.8         -348.3
setup at SS, total (ps)             -216,276.2    -46,020.1      -109,456.6
hold at FF, worst (ps)              -78.8         -1.3           -29.4
hold at FF, total (ps)              -11,202.4     -1.9           -585.5
slew violators                      3,094                        2,881
=================================== ============= ============== ==============

The repair sized or added 2,615 cells (101 clones, 6 hold buffers, 90
hold resizes) and changed 4,919 nets; the 48,203 untouched nets kept the
route's guides. The detailed route then stopped at once on a pin without
access (DRT-1231 on ``line_data[702]``'s scan enable). The router printed
the pin but returned only the code, so ``eco_detailed_route``
(``flow/eco_route.tcl``) took its fallback and destroyed every signal wire:
the top was routed again from its guides in four passes (50,501 / 21,547 /
20,583 / 14,307 violations; 17.7 GB peak), 5,213 s for the stage. Reading
the pin names from the router's log rather than from the returned message
would have kept all other wires; that change is open. The stage's final
report (``make top-final``, 128 s) gives the extracted figures above. The
worst setup path runs from ``u_buffer0.word_beat[420]`` through
``trunk_center_west_27_cell`` (79 fF) and ``trunk_west_27_cell``, whose net
takes 626 ps, so the trunk's wire, not its logic, sets it; the worst slews
(up to 1.51 ns) are on the inputs of the trunk cells. The trunks' wires
(findings L1 and L4 of doc/design_review.rst) remain the cause to work on.

The router's pins without access
--------------------------------

Both the top's repair route and change order B's first try stopped at once
on one pin without access (DRT-1231: ``line_data[702]``'s and
``u_buffer0.word_beat[257]``'s scan enable). ``eco_detailed_route``
(``flow/eco_route.tcl``) read the pin's name only from the message that the
router returns, which carries the code alone, and so fell back to
destroying every signal wire. It now keeps the router's printed output of
each try (``utl::teeStringBegin``/``teeStringEnd``) and reads every named
pin from it; only those pins' nets lose their wires. Change order B's run
below is the first to use it: the log names the scan-enable net
(``net16065``), destroys its wires alone, and the route goes on. The top's
repair stage and change order A ran before the change (change order A met
no such pin, so its run is the same either way); the top's repair stage
would take the new path on its next run, since the script is in its stamp.

Change order B on the repaired top
----------------------------------

``make eco-top THREADS=8`` on the repaired top (``build/rxc_top/final.odb``
and its SPEF) with change order A's lane views (``make eco-a-views``,
``build/handoff/rxc_lane_eco``): 146 cells added (9 scan flops after
``u_egress.u_arbiter.above_last[1]`` on its host_clk chain), none of the
52,044 moved, within 4.2 um of the pointer, 219 nets rerouted; 146 of the
1,040 that 2% allows. The detailed route (two passes, 8 threads) stopped
once on DRT-1231 as above and went on with one net's wires destroyed:
12,730 and 12,187 violations after its two passes (EOL keep-out 6,146,
shorts 2,471, Metal Spacing 1,300, cut spacing 1,164, end-of-line spacing
1,001, cut shorts 81), against the base's 14,307; the router's first pass
re-examines the whole top, as on the lane. 35 min 35 s, 16.7 GB peak. The
arbiter's paths, setup at SS and hold at FF, on the start's extraction and
on the ECO layout's (``reports/eco_timing.txt``):

=================================== ============ ============
path                                before (ps)  after (ps)
=================================== ============ ============
setup from the pointer              +170.5       +112.1
setup into the pointer              +249.1       +202.2
hold from the pointer               +12.7        +14.6
setup from the new flops                         +5.3
setup into the new flops                         +86.9
hold into the new flops                          +3.1
=================================== ============ ============

Sign-off runs
-------------

Each run had its own ``--out`` under ``build/so10``. Memory decided their
shape: ``signoff run``'s own process held 8 to 12.5 GB on these layouts,
and three runs were killed by the memory groups that kept them beside the
routes (the top's whole run at 13 GB after 4 min and at 20 GB after 17 min,
change order A's at 10 GB after 3.5 min). The top's runs were therefore
split into the checks without the layout rules (``top_light``,
``top_eco_light``) and ``--only routing,lvs,drc`` (``top_heavy``,
``top_eco_heavy``), so neither top has a whole run or a record in this
pass.

======================== ======= ========= =====================================================
configuration            cores   time      result
======================== ======= ========= =====================================================
``rxc_lane-eco_a``,      4       about     SIGNOFF FAIL, 22 passed (among them equiv, rtl,
whole, ``--record``              40 min    bench 14 of 14, gatesim 22 of 22, frozen 7 of 7,
                                           mutants, goals 4 of 4); failed: routing (4 of 25),
                                           ir (0.554%), drc (the base's 6 rules), lvs (60
                                           shorts), slack (-75.3 ps), clocks (63.3 ps at one
                                           pin), electrical (121 slew pins). 18 figures written
                                           to ``runs/signoff.csv``
``rxc_top``, all but     3       2,063 s   21 passed (equiv, rtl, bench 14 of 14, gatesim 20
routing, lvs, drc                          of 20, crossings, mutants, coverage, power, ...);
                                           open: slack (-348.3 ps SS, -29.4 ps hold FF), clocks
                                           (port skew 185.7 ps on core_clk, clock slew 286.1
                                           ps at 5 pins), electrical (2,861 slew pins), ir
                                           (3.01% and 3.09%), levels
``rxc_top``, routing,    3       6,078 s   routing open (4 of 37 items), lvs open (455
lvs, drc                                   shorts, among them VDD to VSS), drc open (3 of 21
                                           items; 12 rules beyond a stock block's, 1,289
                                           markers on 378 of 1,890 windows: M6.S.2 428,
                                           M4.S.2 318, M4.S.1 148, M4.AUX.3 147, M5.S.2 134,
                                           M6.S.1 68 and six more; the markers listed first
                                           lie near the ingress at the north center)
``rxc_top_eco``, all but 3       1,770 s   failed: rtl (691 of 10,316 registers differ from the
routing, lvs, drc                          patched RTL, from ``response_pending`` and
                                           ``tx_addr``; the four ``read_pointer[7]`` have no
                                           partner), gatesim (the priority run fails on the ECO
                                           netlist and the final one: with lane 0 above mark 1
                                           the lanes are granted 1011122320233033 where the rule
                                           gives 0001020300010203, and again after the mark is
                                           written in mid-traffic; the round robin at mark 0 is
                                           right), parasitics (19 nets without or with partial
                                           parasitics, among them ``eco_b_000``, ``eco_b_001``
                                           and a host_clk leaf), power and ir (both stopped:
                                           the SPEF's pin
                                           ``u_egress.above_mark\[0\]$_SDFF_PP0_:SI`` is not
                                           found), slack (-348.3 ps, the base's path), clocks
                                           and electrical as the base, levels; 17 passed, among
                                           them equiv, bench 15 of 15, mutants and goals 6 of
                                           6; frozen
                                           failed on three ``except`` names that matched no
                                           change, which were then taken out of
                                           ``signoff/rxc_top_eco.toml`` (it passes 7 of 7 in
                                           ``top_eco_heavy``)
======================== ======= ========= =====================================================

The first run of change order B was therefore wrong, and the record of it
stands above. Its RTL passed the priority run, and its ECO netlist gave the
round robin at mark 0 and read the mark back, so the register of the mark
worked; the lane above the mark never won. Reading the cone against the
frozen netlist found the cause: bit 0 of the arbiter's pointer is constant
0 in that netlist, so its grant logic has no ``start[0]``, and the cone
drove only ``start[4:1]``. A priority search that starts at lane 0
(``jump_start`` all ones) thus became a search from lane 1, and lanes 1 to 4
won ahead of lane 0. ``eco/change_b_cone.sv`` now drives ``start[4:1] = 0``
in that case, which falls back to the lowest requester as a start of all
ones does in the RTL. The 19 nets without full parasitics, and the stops of
power and ir, came from the new flops' names: ``flow/eco_rxc_top.tcl`` gave
them plain brackets (``u_egress.above_mark[0]$_SDFF_PP0_``) while every
name from the netlist carries escaped ones, as change order A's script
writes them, so the SPEF named pins that its reader did not find. The
script now escapes them.

Change order B, mended
~~~~~~~~~~~~~~~~~~~~~~

``make eco-top THREADS=7`` again on the same start, then ``make
eco-b-views``: 145 cells added (9 flops on the same leaf and chain), none of
52,044 moved, within 4.3 um of the pointer, 218 nets rerouted; the route
stopped once on the same pin (DRT-1231, one net's wires destroyed) and left
12,707 and 12,197 violations after its two passes (EOL keep-out 6,152,
shorts 2,477, Metal Spacing 1,301, cut spacing 1,166, end-of-line spacing
1,006, cut shorts 79); 37 min 31 s, 16.4 GB peak.

=================================== ============ ============
path                                before (ps)  after (ps)
=================================== ============ ============
setup from the pointer              +170.5       +129.5
setup into the pointer              +249.1       +188.6
hold from the pointer               +12.7        +15.6
setup from the new flops                         +8.9
setup into the new flops                         +86.3
hold into the new flops                          +0.1
=================================== ============ ============

``signoff run signoff/rxc_top_eco.toml -j 6 --only
rtl,gatesim,equiv,frozen,parasitics,power,ir,slack,goals`` (``build/so10/top_eco_b2``):
the register proof against the patched RTL, the gate-level runs (the
priority run among them, on the ECO netlist and the final one), the
parasitics and power pass; they were reported as failing only because the
pending rows of the first run still stood, and those rows were taken out.
equiv (6 of 6) and frozen (7 of 7) pass; slack is the base's (-348.3 ps
setup at SS, -28.8 ps hold at FF); ir is open at 3.59% on VDD (at
``u_lane2``, each ECO lane counted at the 101.4 mW of its own run) and 3.10%
on VSS. goals stopped on the bench and outline figures, which this partial
run does not measure; its one goal with a figure, the cells added and moved
(145 of 1,040), passes. The checks of the first run that the
change cannot touch (design, bench, crossings, coverage, mutants, clocks,
electrical, sdc, constrained and the rest) were not run again, and no
routing, LVS or DRC check has run on the ECO top.
