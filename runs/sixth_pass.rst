Sixth pass: the top's clock tree from the data flow
===================================================

The fifth pass's tree put 6,590 hold buffers into the top and clocked the
holding buffers' entries 175 ps ahead of the ingress. This pass finds why,
builds the top's tree in three parts that follow the data flow, and runs
the top again from global placement to global routing (``make top-grt``,
8 threads, on the first pass's lane views taken as they are). It also sets
the interrupt and status registers out under their pins. Setup is at SS and
hold at FF, with the placement estimate, so every figure here is an
estimate, and every path through a register file rests on its typical-only
view. No detailed route was started, since global routing still overflows.

Why the fifth pass's tree was slow and skewed
---------------------------------------------

We read the clock arrival of every register of ``build/rxc_top/6_cts.odb``
by group, and the hold misses before hold repair on trial trees
(``find_timing_paths -path_delay min`` at FF, grouped by start and end).
Three causes came out.

- The lanes were sinks of the tree, balanced to the midpoint of their
  registers' insertion (368 ps at SS). The builder met that by a chain of
  about 218 delay buffers ahead of the top's registers, which then arrived
  at 766 to 1,175 ps, while the four lane pins arrived 511 to 672 ps, so
  the lanes were 160 ps apart and the entries above lane 0 were early.
- The builder's own H-tree put repeaters into some long branches only
  (``-repair_clock_nets`` after balancing), so registers of one kind along
  the north band arrived 659 to 912 ps (``in_data``, the lanes' input
  registers, on a trial with the lanes taken out of the tree). Port
  registers were up to 228 ps from the mean.
- The clock gates are a tree of their own for the builder (its macro tree,
  here with clusters up to 488 um across), and the free registers were
  delayed to meet them, coarsely.

On a trial with the lanes on a tree of their own, 119 lane inputs of
``u_lane2`` missed hold by up to 108.9 ps at FF: the lane's view asks for
159 ps of hold at its pins, while the top's register that drives
``in_data`` was clocked only 17 ps after the lane pin.

The tree now
------------

``flow/cts.tcl``, switched on for the top by ``rxc_top_CTS_ENV``:

- Lanes (``LANE_CLOCK_TREE``). The four lane pins leave the builder and
  hang on a tree of BUFx24 repeaters from the port: one tap midway between
  the outer pins, one midway between each pair, and a repeater every 130
  um. The pins arrive at 359.2 to 362.5 ps with 19.8 ps of slew, about 420
  ps ahead of the top's registers, which covers the lanes' hold at their
  inputs.
- Bands (``CLOCK_TAPS``). The top's registers sit in the north and south
  bands, so each band gets a binary tree of BUFx24 repeaters (one every 80
  um) from a root in the center channel, ending in 16 equally spaced taps.
  Every register and clock gate is moved to its nearest tap, and the
  builder makes only the local trees under the taps and behind the gates
  (``-clk_nets``).
- Balance. The taps arrived 660 to 790 ps. Each tap gets a chain of
  buffers to meet the latest tap, then each gate whose registers arrive
  before its tap's free registers gets one too (98 buffers, 10 gates).

=========================== ============ ============ ============= ==============================
trial (from 5_place)        setup (ps)   TNS (ps)     hold buffers  notes
=========================== ============ ============ ============= ==============================
fifth pass, as committed    -257.4       -152,788     6,590         lanes in the builder's tree
lanes apart, no repeaters   -212.3       -51,724      7,824         lane pins at 363 ps, no taps
lanes apart, builder with   failed                    9,729         hold repair stopped at its
60 um buffer spacing                                                20% limit (RSZ-0060)
the same, lanes in the tree failed                    9,766         RSZ-0060
taps and lane tree,         -232.0       -18,750      4,003         the tree adopted
4 threads
=========================== ============ ============ ============= ==============================

The flow's run (8 threads, with the status registers set out as below):

=========== ============ ============ ============ ============ =========================
stage       setup (ps)   TNS (ps)     hold (ps)    time         notes
=========== ============ ============ ============ ============ =========================
place       -104.9       -37,974      -74.1        731 + 201 s  fifth pass -102.2 ps
cts         -127.5       -16,473      +5.5         372 s        4,556 hold buffers
grt         -127.5       -16,340      +2.0         515 s        overflow 913 (M6 477, M4
                                                                203, M2 182); placement
                                                                estimate
=========== ============ ============ ============ ============ =========================

Clock arrivals after the tree (SS, placement estimate, from
``build/rxc_top/6_cts.odb``):

=============================== ========= ============== ==============================
registers                       count     arrival (ps)   fifth pass (ps)
=============================== ========= ============== ==============================
``u_ingress.word_beat`` (ports) 384       770.0 - 802.0  796.0 - 980.8
``in_data`` (lane inputs)       512       771.1 - 797.9  836.3 - 1,090.0
``u_buffer0`` to ``3`` entries  4 x 1,048 779.2 - 896.6  766.3 - 1,174.7
lane clock pins                 4         363.8 - 364.4  510.9 - 671.9
``tx_data`` (ports, host_clk)   512       431.4 - 472.1  472.1 - 524.4
=============================== ========= ============== ==============================

The entries come out 55 to 90 ps after the ingress, since their gates were
brought to their taps' registers. That favors the long trunk paths from the
ingress, which were the fifth pass's worst.

Hold misses before repair on the adopted trial, worst groups: ``line_data``
to ``tx_data`` (506 endpoints, -39.8 ps; the egress line registers behind
their gates against the free port registers of ``host_clk``, whose tree is
still the builder's own), ``rx_data`` to ``u_ingress.word_beat`` (352,
-49.9 ps) and to ``u_buffer0.word_head`` (91, -48.0 ps), the input ports'
hold against the mean arrival. No lane input is among them.

What limits setup now
---------------------

The worst paths after the tree run from a lane's ``out_valid`` to the
write enable of its staging register file (-127.5 ps): the lane's view
gives ``out_valid`` a clock-to-output of 644 ps, far over the lane's own
output budget of 300 ps, and the register file is clocked with the lane.
The next are ``rx_beat_valid[0]`` from its port (-86.2 ps) and the rotation
amount ``u_ingress.tail[0]`` to the entries (-74.0 ps). The first is the
lane's to fix (its outputs must leave flops near its pins); the lane in
``build/`` is the first pass's layout.

Status registers
----------------

``sts_stall[1]`` had missed its 520 ps output budget by 245 ps on the
fourth pass's route, because the placer drew its register 400 um toward its
lane. ``flow/gpl_rxc_top.tcl`` now sets each register that drives an
``irq_`` or ``sts_`` pin, with the inverter of its QN output, into the
lowest rows under its pin before global placement (13 registers, in the
channel between ``u_staging2``'s two macros), and releases them for
legalization. Their output slack is measured only after the next detailed
route.

Gathered supply stacks, a global-route probe
--------------------------------------------

The M6 pads of the supply stacks over the lanes stand at every M8 strap,
one pair every 5.4 um. We tried gathering them: M8 straps of 2.0 um at a
16.2 um pitch (the widest the kit allows) in place of 1.6 um at 5.4 um, and
16 rows of cuts a stack in place of 4, so that the cuts per um of height
rise from 1.48 to 1.98 (``MESH_M8_PITCH``, ``MESH_M8_WIDTH``, ``VIA_ROWS``
on the same flow, 8 threads, its own build folder). The trunk set-out then
found 190 cell rows clear of the pads against 164, and the tree stage came
out at -101.1 ps (TNS -9,952), but global routing overflowed more:

================= ========== ========= ======== ======== ============================
grid              M6 over-   total     north    over     notes
                  flow       overflow  band H   lanes H
================= ========== ========= ======== ======== ============================
as committed      477        913       457      334      the flow's run above
gathered stacks   596        1,264     768      401      not kept
================= ========== ========= ======== ======== ============================

Most of the overflow is horizontal in the north band, where the entries,
the band's clock taps and the trunks' rises meet, and not at the pads, so
the grid was left as it was. Its drop was not measured: sign-off's ``ir``
check needs a routed layout (it stopped with "extraction found no routed
net" on the global route).

What was not run
----------------

No detailed route, final stage or sign-off on this tree: global routing
overflows (913) and setup is -127.5 ps. ``host_clk`` keeps the builder's
tree. The port-register skew in sign-off's sense (against the mean of all
registers, at every corner) was not measured; the arrivals above are at SS
only.
