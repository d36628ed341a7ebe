Implementation flow
===================

The lane (``rxc_lane``) and the top (``rxc_top``) are built by the same stage
scripts in ``flow/``, each a short sequence of Yosys or OpenROAD commands, and
``mk/flow.mk`` runs one tool session per stage. The lane is hardened first.
The top then takes its LEF and its Liberty at each corner and places the four
copies as fixed blocks. Everything a stage needs comes from the checkout, the
installed tools and the ASAP7 kit in ``$FLOW_HOME/platforms/asap7``. Gunzipped
copies of the kit's Liberty are made under ``build/kit``.

Stages
------

========================= ================================================ =============================================== ==================================================
target                    scripts                                          result in ``build/LEVEL/``                      stops on
========================= ================================================ =============================================== ==================================================
``lane-synth``            ``synth.tcl``, ``abc_speed.script``              ``1_synth.v``, ``reports/synth_stat.txt``       an unmapped cell
``lane-floorplan``        ``floorplan.tcl``, ``floorplan_rxc_lane.tcl``,   ``2_floorplan.odb``                             an illegal macro, a flop without a scan twin
                          ``scan_swap.tcl``
``lane-pdn``              ``pdn.tcl``, ``pdn_rxc_lane.tcl``                ``3_pdn.odb``                                   an open supply pin, a grid that does not connect
``lane-gpl``              ``gpl.tcl``, ``scan_stitch.tcl``, ``timing.tcl`` ``4_gpl.odb``, ``reports/scan_chains.txt``      an SDC name that matches nothing, an unconstrained
                                                                                                                           endpoint, an illegal macro, a flop off the chains
``lane-place``            ``dpl.tcl``                                      ``5_place.odb``, ``reports/place_*``            an illegal placement, an unconstrained endpoint
``lane-cts``              ``cts.tcl``                                      ``6_cts.odb``, ``reports/cts_*``                an illegal placement, a register file clock pin with
                                                                                                                           no flop on its net
``lane-grt``              ``grt.tcl``                                      ``7_grt.odb``, ``reports/grt_*``,               an illegal placement
                                                                           ``reports/congestion*.rpt``
``lane-route``            ``drt.tcl``                                      ``8_route.odb``, ``reports/route_*``            an unrouted net, an illegal fill
``lane-repair``           ``route_repair.tcl``, ``eco_route.tcl``          ``8_repair.odb``, ``8_route.spef``,             an illegal placement, an unrouted net, a route
                                                                           ``reports/repair_timing.txt``                   error other than a pin without access
``lane-final``            ``final.tcl``, ``gds.py``, ``image.py``          ``final.odb``, ``final.def``,                   a cell without layout (register files aside)
                                                                           ``final.v``, ``final.spef``, ``final.gds``,
                                                                           ``final.png``, ``reports/final_*``
``lane-abstract``         ``abstract.tcl``                                 ``abstract/rxc_lane.lef``,
                                                                           ``abstract/rxc_lane_{slow,fast,typical}.lib``
``lane-image``            ``write_def.tcl``, ``image.py``                  ``5_place.png``
========================= ================================================ =============================================== ==================================================

The top has the same targets with the prefix ``top-``, except the abstract.
``make`` builds both levels to GDS, the lane first and its views from its
routed layout. CI runs ``make lane-gpl``.
Every stage is redone when the content of its inputs changes, not their
dates. Before a stage, ``flow/stamp.sh`` writes the sha256 of its scripts,
inputs, settings and tool versions to ``build/LEVEL/stamps/STAGE.hash``, and
touches that file only when the hash differs, so make compares contents. A
stage whose result comes out byte for byte the same stops the rebuild there.
The GDS and the pictures are stamped the same way, and the final stage and
the GDS rule write checksum lists of their files (``final.sha256``,
``final.gds.sha256``), which the hand-off checks.
Each run appends its wall time to ``build/LEVEL/logs/times.txt``.

Settings live in ``mk/flow.mk`` by level and by stage. The thread count is
pinned at 8, so that runs repeat exactly.

Synthesis
---------

``synth.tcl`` reads ``rtl/rxc_pkg.sv`` and the level's top file with
``read_slang``, which finds every other module in ``rtl/`` by its file name.
The register files are black boxes from their Liberty, the ICG cells that
``rxc_clock_gate`` instantiates stay as they are, and at the top ``rxc_lane``
is a box with its RTL ports, so the top needs none of the lane's layout to be
synthesized. The level is flattened below its top.

Mapping is at the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT
Liberty, LVT first, so that the flops are LVT. There is no adder map, and
Yosys's own ``synth`` runs without ABC. The one ABC pass maps for delay to
the 943 ps period with ``flow/abc_speed.script``. Registers are renamed after
their RTL wires before ``dfflibmap``, so flop names carry the register names
into the scan lists and timing reports. ``DFFHQx4`` is not used, because it
has no scan twin, so every flop maps to ``DFFHQN``. The fractional drives
(``*x1p*``, ``*xp*``), scan flops and ICG cells are not used either.
``reports/synth_stat.txt`` counts cells with and without buffers and ties,
flops, clock gates, macros and the SLVT share (at most 28%).

Lane floorplan
--------------

Outline
^^^^^^^

The lane is 244 x 122 um (2:1), the outline that the plan's floorplan section
derives from the measured area at 46% utilization. It is a setting
(``rxc_lane_DIE``), set again from the placed area at RTL freeze. The core is
inset by 2.16 um on every side, which is a whole number of both the 0.27 um row
height and the 0.048 um M4 pitch, so a macro flush with the core edge has its
M4 pins on M4 tracks. The core then holds 435 rows of 4438 sites (239.65 x
117.45 um, 28,147 um2).

The outline of 184 x 92 um that the flow started from could not hold either
trial synthesis. The lane with three columns (86,866 cells) was placed at
270 x 135 um in a scratch build (``runs/lane_outline.rst``), and one of the
later three-column netlists stopped global placement at 184 x 92 um with
``GPL-0301 Utilization 113.667 % exceeds 100%`` (``runs/synth_counts.txt``).

Macros
^^^^^^

The eight reorder macros (``fakeregfile_128x64``, 8.36 x 33.6 um) stand in a
row along the south edge, flush with the west and south core edges. Their
pins are all on the left edge, on M4. The two macros of a bank share their
write enable, which is how ``floorplan_rxc_lane.tcl`` pairs them. In each
bank the first macro is mirrored (``MY``), so that both face one routing
channel, and the banks stand back to back::

    | MY | channel | R0 | MY | channel | R0 | MY | channel | R0 | MY | channel | R0 |
      bank 0               bank 1               bank 2               bank 3

A channel carries the pins of two macros, 2 x 146 signals (data in and out,
both addresses, enables and clocks) plus a tie net for each write mask. They
leave the channel vertically on M3 (0.036 um pitch) and M5 (0.048 um), which
give 47 tracks per um after the M5 straps. At 60% track use that is 10.4 um,
so the channel is 10 um wide. The row ends at x = 109.0 um.

The window and descriptor macros (``fakeregfile_64x64``, 8.36 x 28 um) stand
as one more facing pair at the north edge, at x = 60 um, below the ``in_``
pins. Their y is the highest multiple of 0.048 um that keeps them inside the
core. No macro is turned by 90 degrees, because their M4 pins would then face
M4's own direction.

Each macro has a halo of 1.08 um (4 rows), in which no row is left. Each
channel, widened by the halo to whole rows, is cut out of the rows and gets a
hard placement blockage, so the channels hold wires only and no end cap
stands in one. The hold buffers that
the macro inputs need are placed at the channel mouths. Each macro's write
mask, tied high in the RTL, gets a tie cell of its own, so that no tie net
crosses the lane.

The strip behind the back of the last reorder macro, 12 um wide and as tall
as the row (``POCKET_WIDTH``), is cut out of the rows like a channel. The
placer had filled it with the bank-select gates of that macro's read data,
whose wires then ran round the whole macro to pins 10 um away
(``runs/sixth_pass_lane.rst``). The rest of the area east of the reorder row
and south of the north pair is left to the placer. Note that the release
engine does not land by the reorder row: its queue rows were placed in the
northwest (mean position x = 35 um, y = 99 um in the third pass).

Taps and rows
^^^^^^^^^^^^^

ASAP7 needs a tap within 30 um of every cell along both wells. ``tapcell``
puts ``TAPCELL_ASAP7_75t_L`` every 25 um in each row and, as the end cap,
at both ends of every row segment, so a row cut short beside a macro still
ends on a tap.

Pins
^^^^

The lane has pins on its north and south edges only, on M5, at least two
tracks apart and 4 um from the corners. The regions scale with the outline
(22% to 76% and 76% of the width to 4 um short of the east edge on the north
side, 2 um past the reorder row to the same point on the south side). The sides follow the top's data flow:
the holding buffers and the configuration decoder lie in the top's north band,
the staging macros and status flops in its south band.

=========== ============== ================================================================ ================================================
edge        x (um)         pins                                                             from or to
=========== ============== ================================================================ ================================================
north       53 to 185      ``in_*``, ``core_clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]`` holding buffer, reset synchronizer, scan inputs
north       185 to 240     ``cfg_*``, ``sts_error``                                         configuration decoder
south       112 to 240     ``out_*``, ``stg_free``, ``rel_hold``, ``batch_written``,        staging write side, status flops, scan outputs
                           ``batch_lost``, ``sts_drop``, ``sts_stall``, ``scan_out[7:0]``
=========== ============== ================================================================ ================================================

``sts_error`` goes to the decoder's ``ERROR_CAUSE`` register, so it leaves
north with the register bus. The south pins start 2 um east of the reorder
row, so no record wire runs over the macros. Signals route on M2 to M5 (M1
inside cells), and no signal or supply shape of the lane lies above M5, which
leaves M6 and M7 over the lane to the top's buses.

Lane power grid
^^^^^^^^^^^^^^^

=========== ============================== ===========================================
layer       shape                          role
=========== ============================== ===========================================
M1, M2      0.018 um followpin rails       cell supplies, every 0.54 um per net
M5          0.12 um straps, 5.4 um pitch   supply pins of the lane, offset 1.2 um, VDD
                                           and VSS 0.072 um apart
M5          0.12 um straps between the     over the window and descriptor macros only,
            main ones, 1.8 um apart        full height, supply pins like the others
M4          the macros' own stripes        joined to the M5 straps above them
=========== ============================== ===========================================

The M5 straps are the lane's supply pins, and the top joins them from its M8
mesh. Sign-off judges the drop at the typical corner (0.70 V), so the lane's
budget of 0.5% is 3.5 mV. At the plan's 50 mW a lane draws 71 mA, 28 mW of it
in its ten macros. The M5 pins are fed along their whole length, so the drop
is that of the vias and rails below them:

- A VDD rail carries about 0.8 uA per um of the standard cells' 43 mA (218
  VDD rails of 239.65 um). Between straps 5.4 um apart it drops 0.8 uA/um x
  (2.7 um)^2 / 2 x 28 ohm/um (M1 and M2 in parallel) = 0.08 mV.
- Each strap crossing feeds 4.4 uA through a V2, V3 and V4 stack of about
  46 ohm, which is 0.2 mV.
- A 128x64 macro draws 4.3 mA through about 33 V4 cuts of 12 ohm where its
  22 VDD stripes meet the straps, which is 1.6 mV.

The worst point, at a macro, is then about 1.9 mV (0.27%). Sign-off's
``ir`` check on the first pass's routed lane found 7.54 mV (1.08%) on VDD at
the descriptor macro and 5.47 mV (0.78%) on VSS at the window macro. Two
things were off in the estimate. A macro draws 7.8 to 8.8 mW, not 2 to 3 mW,
because sign-off adds the specification's macro power to the Liberty's own
(doc/plan.rst, Power), and the check feeds each macro's current in at its
centre. Every macro is 8.36 um wide, so one or two strap pairs cross it, and the
64x64 macros, at 28 um, meet them with fewer stripes than the 33.6 um tall
128x64 ones.

The grid therefore puts two more strap pairs between each pair of main
straps over the two north macros (``NORTH_STRAP_PITCH``), which gives each of
them four or five pairs. They are core straps, so they are supply pins and
join the rails below the macros. A macro grid with M5 stripes of its own was
tried first: pdngen then cut the core straps over the macro, and
``check_power_grid`` found every M4 stripe of the macro unconnected. The
extra straps add 600 via stacks to the 8,260 of the main grid. OpenROAD's
``analyze_power_grid`` on the placed lane (TT, straps as sources, Liberty
power only) gives 5.64 mV on VDD at the descriptor macro's centre before
and 1.97 mV after, and 4.10 and 1.38 mV on VSS at the window macro. Scaled by the power
that sign-off adds, that is 2.6 mV (0.38%) at the descriptor. Sign-off's
``ir`` check has not run on a lane with this grid.

Top floorplan
-------------

The top is a 1,044 x 174 um strip (6:1) with the same 2.16 um core inset.
The lanes are placed by name order at x = 16 + 256k um and y = 38 um (k = 0 to
3), which leaves 12 um channels between them, a 38 um south band and a 14 um
north band. Each lane's two staging macros (``u_stagingK``) stand in the south band
under the lane's ``out_`` pins, from x = 118 um of the lane, flush with the
south core edge. They face the die center, each with its own 10 um channel in
front of its pins, so lanes 0 and 1 have ``MY`` macros and lanes 2 and 3
``R0`` macros.

=========== ================================ =====================================================
edge        x (um)                           pins
=========== ================================ =====================================================
north       412 to 632                       ``rx_*``, ``core_clk``, ``core_rst_n``, ``scan_en``
north       632 to 652                       ``scan_in[35:32]``
north       36 + 256k to 56 + 256k           ``scan_in[8k+7:8k]``, above lane k
south       372 to 672                       ``tx_*``, ``host_clk``, ``host_rst_n``
south       672 to 722                       ``irq_*``, ``sts_*``
south       352 to 372                       ``scan_out[35:32]``
south       36 + 256k to 56 + 256k           ``scan_out[8k+7:8k]``, below lane k
=========== ================================ =====================================================

The pins stand on M5 and M7 and the top routes signals on M2 to M7. M8 and M9
carry power only. ``INGRESS_HALF_SPAN`` (110 um) sets how far the ingress pins
reach either side of the center. At 60 um the global route's overflow fell
from 919 to 864 and setup after the tree went from -80.4 to -97.2 ps, so the
span stays (``runs/sixteenth_pass.rst``).

Top power grid
^^^^^^^^^^^^^^

=========== ============================== ===========================================
layer       shape                          role
=========== ============================== ===========================================
M1, M2      0.018 um followpin rails       the top's own cells
M5          0.12 um straps, 5.4 um pitch   the bands and channels, stopped at the lanes
M8, M9      1.6 um straps, 5.4 um pitch    mesh over the whole die, VDD and VSS 1.1 um
                                           apart, M9 straps as supply pins
=========== ============================== ===========================================

The mesh joins the lanes' M5 straps through V5 to V7 stacks where its M8
straps cross them, and the band straps the same way. Cut pitches of 0.078 um
(V5 to V7) and 0.114 um (V8) keep the stacks inside the kit's via spacing.
Each stack has at most four rows and four columns of cuts (``VIA_ROWS``). In
the first pass a stack filled the whole crossing, so its M6 and M7 pads were
as tall as the 1.6 um M8 strap, on M6, the only horizontal layer that the top
has over the lanes. With four rows the pads are 0.288 um tall
(``3_pdn.odb``, largest M6 supply shape 1.536 um before and 0.288 um after).
That gave M6 4.7% more resources in the global router's count (2,290,763 to
2,399,177) but left its overflow nearly as it was (171,498 to 170,881), so
the pads were not what overflowed it; the holding buffers' wiring is (see
Placement).

The top's budget is 2.5% of 0.70 V, 17.5 mV, and it carries the lanes' current
as well as its own. At the plan's 255 mW the die draws 2.0 uA per um2 on
average and 2.4 uA per um2 over a lane. The top is fed at bump sites that
stand for the chip's flip-chip array:

- rows at y = 18, 54, 90, 126 and 162 um (36 um apart);
- along a row a bump every 21.6 um, VDD and VSS alternating, and swapped from
  row to row, so each net has a bump every 43.2 um along a row and its nearest
  bump in the next row 42 um away;
- each bump is a 16 um pad centred on an M9 strap of its net, and it feeds the
  three M9 straps of its net under the pad at three points each (at the pad
  centre and 5.3 um above and below).

One bump then feeds about 43 x 36 um of die, 3.7 mA over a lane. The mesh's
sheet resistance for one net is 0.4 ohm/sq x 5.4 / 1.6 = 1.35 ohm/sq on M9,
and about the same on M8. For a pad of radius a = 8 um in a cell of pitch
P = 42 um the drop is I Rs / 2 pi x ln(0.56 P / a) = 3.7 mA x 1.35 / 6.28 x
1.08 = 0.9 mV. The stacks down to a lane's straps add about 0.2 mV (70 uA
through some 3 ohm at each of about 1,000 crossings a lane). That is 0.16%
against the 2.5% budget. The kit's M9 is thin (0.4 ohm/sq), so the feed
points are spread over the pad rather than put at its centre, and the margin
is kept for the measured power, which will be higher than planned with the
present lane. These are estimates until sign-off's ``ir`` check has run on
the routed top.

The pdn stage writes the bump centres to ``reports/bump_sites.txt`` and the
feed points, in the form of the sign-off configuration's ``power.sources``,
to ``reports/power_sources.toml``. No pad crosses the die edge. On the
1,044 x 174 um strip that is 118 VDD and 117 VSS bumps, with 1,062 and 1,053
feed points. The bump centres, in um, are:

=========== ============================== ==============================
net         rows at y = 18, 90 and 162     rows at y = 54 and 126
=========== ============================== ==============================
VDD         x = 21.06 + 43.2n, n = 0..23   x = 42.66 + 43.2n, n = 0..22
VSS         x = 45.36 + 43.2n, n = 0..22   x = 23.76 + 43.2n, n = 0..23
=========== ============================== ==============================

Scan
----

After the floorplan, ``scan_swap.tcl`` replaces every ``DFFHQNxN`` with the
``SDFHxN`` of the same drive and threshold, under the same name, and ties its
``SE`` to ``scan_en``. After global placement ``scan_stitch.tcl`` sorts the
scan flops of each clock domain (traced from each flop's clock pin through the
clock gates to a port) into as many strips by x as the domain has chains, and
runs each chain from the north edge to the south edge of its strip in bands of
20 rows, alternating east and west.

============ ============ ================ ===================================
level        clock        chains           ports
============ ============ ================ ===================================
lane         core_clk     8                ``scan_in[7:0]``, ``scan_out[7:0]``
top          core_clk     2                ``scan_in[33:32]``, ``scan_out[33:32]``
top          host_clk     2                ``scan_in[35:34]``, ``scan_out[35:34]``
============ ============ ================ ===================================

The lanes' chains stay on the lane ports, which the top's RTL ties to
``scan_in[8k+j]`` and ``scan_out[8k+j]``. ``SDFH`` has only ``QN``, which in
shift mode is the inverse of ``SI``, so every stage inverts. A chain of odd
length ends on an inverter and one of even length on a buffer, so every
chain delivers its input unchanged, N cycles later for N flops, and
``scan_out`` never shares a functional net. The RTL's ``scan_out`` tie is
removed and the tie cell deleted once it drives nothing. No chain ends on a
synchronizer's first stage (a flop whose name holds ``meta``): such a flop is
moved ahead of the nearest other flop of its chain.

``reports/scan_chains.txt`` lists, for each chain, its ports, clock, length
and tail cell, and then its flops in shift order from ``scan_in``. It is
written at the stitch and describes that placement alone, so a later
placement overwrites it while the routed database stays as it was. The shift
benches therefore never read it. They take a listing that is traced from the
database their netlist is written from (``tb/scan/README.rst``).

Placement
---------

``gpl.tcl`` reads the level's functional SDC, whose derates are 5% on cells
and nets and 10% on the register files, and runs timing-driven and
routability-driven global placement at a target density of 0.55. The
placement parasitics are the kit's layer RC, averaged over the signal layers
(M2 to M5 in the lane, M2 to M7 at the top), with the clock on M5. The chains
are then stitched. ``dpl.tcl`` buffers the ports, repairs slew and
capacitance with 10% to spare for the moves of legalization, repairs setup
without threshold swaps (so the SLVT share stays near the synthesized one),
and legalizes. Legalization can carry a cell tens of um in the top's full
north band, so the repair runs once more on the legal placement and its few
new buffers are legalized. The stage then reports with both the slow and the
fast corner loaded. The
functional SDC holds ``scan_en`` at 0 by case analysis, and both port buffering
and repair pass over nets held constant, so ``scan_en`` is freed while they
run and the SDC is read again after. Without that, the enable stayed
unbuffered on every scan flop (``runs/lane_outline.rst``). The reports are:

================================= ==========================================================
report                            content
================================= ==========================================================
``place_timing.txt``              setup WNS and TNS at SS, hold at FF
``place_setup_paths.rpt``         the worst setup paths at SS
``place_hold_paths.rpt``          the worst hold paths at FF
``place_electrical.rpt``          slew, capacitance and fanout violators
``place_area.txt``                design area and utilization
``place_cells.txt``               cells, flops, buffers and the SLVT share
``check_placement.rpt``           the legality check
================================= ==========================================================

Until the second pass the placer gathered all four holding buffers at the
die center, since each took the whole 655-bit ingress word there and fed
only 133 bits into its lane. Their wiring crowded the 14 um north band and
spilled over the lanes, where M6 is the only horizontal layer: 186,298 of the
first pass's global-route overflow lay between y = 140 and 150 um over lanes
1 and 2. Set out above their lanes, those buffers missed setup by 725 ps
after the tree, because each buffer's write pointer reached the ingress at
the center and came back as the rotated word in the same cycle
(``runs/top_setout.rst``). The RTL of the third pass removes that and every
other return trip (``doc/top.rst``), and ``gpl_rxc_top.tcl``, sourced by the
gpl stage, sets out each buffer before global placement: bit ``b`` of every
entry in column ``b`` of 131 across its lane's width, entry ``e`` in row
``e`` of eight in the middle of the north band, and the buffer's pointers,
credit count and head flags in three rows under them at the lane's middle.
They stay fixed while the placer runs and are released for legalization; the
script stops when it finds another number of registers than it sets out.
Without the control registers, the write pointer went toward the ingress,
whose word count it adds, and its empty test crossed back to the read
multiplexer (-409.5 ps after placement, ``runs/third_pass.rst``).

The same script gives the ingress word its trunks. Each of the ingress
register's 512 data bits drives the rotation cells of its column in every
buffer, across the whole strip (up to the seventh pass the rotated word's
524 bits did, from the one rotation at the center); left to repair, each
became a chain of buffers in the north band, and the third pass's global
route overflowed by 353,695 under it. Synthesis shares one cell of each
bit's polarity (an inverter, or a buffer) among the four buffers'
rotations; the script first splits each such cell into one copy a buffer,
by the holding-buffer registers that each load reaches, so that every load
of a trunk serves one buffer (2,048 copies; 140 shared cells that also
drive other registers are left). The 12 flag bits of the beats get no
trunk. Each bit now gets
a height of its own between 40 and 158 um (``TRUNK_MARGIN`` inside the lanes'
edges), in the order of the bit column:
two buffers in the center channel, one driving west and one east, and one
in each channel between an inner and an outer lane. The heights are the
cell rows that lie wholly inside a global routing cell (``TRUNK_GCELL``,
0.57 um) without an M6 pad of the stacks from the mesh to the lanes' supply
pins; the router gives such a cell almost no M6 capacity, so a trunk at a
pad's height had to step aside at every stack. Of the 207 routing cell rows
between 40 and 158 um, 107 hold pads, and 164 cell rows are left, four
buffers side by side in each (``runs/fifth_pass.rst``). Each buffer's net runs
on M6 at that height from channel to channel and rises on M7 to the entries.
The placement estimate takes the mean resistance of the six signal layers,
twice that of M6, so repair would buffer the trunks again into the band:
their nets are held (``dont_touch``) through placement and the tree's setup
repair, and ``cts.tcl`` releases every held net before hold repair; while
nets are held, the setup repair of ``dpl.tcl`` and ``cts.tcl`` swaps no pins
and clones no gates, which would move a load's pin on a held net (ODB-0372),
and the scan stitch releases a held net for the moment that it joins a scan
input to it
(``runs/fourth_pass.rst``). A chain that leaves a held net for a flop more
than 20 um away starts that hop at a ``BUFx2`` beside the net's driver, so
that repair can buffer the hop and the trunk's start carries only the
buffer's pin (``runs/eighteenth_pass.rst``).

Clock tree
----------

``cts.tcl`` builds the tree on M5 from LVT ``BUFx12`` buffers. The register
files' clock pins are taken off their nets first, because the tree builder
would put them on a macro tree of their own that runs well ahead of the
flops. After the tree each pin joins the leaf net of the nearest flop that
shared its clock net. A macro whose data inputs come straight from a
lane's outputs joins that lane's clock pin instead, since the lane's output
registers run early on its own tree and the write data would otherwise miss
hold by up to 320 ps. At the top each macro pin also gets a clock buffer of
its own, placed at the pin (``MACRO_CLOCK_BUFFERS``), because the wire from a
leaf to a staging macro alone took 211 ps with 477 ps of slew. The builder treats the 447 clock gates of the lane as
macro sinks and delays the free registers' branch by a chain of buffers to
meet the gated branches. A hardened lane's clock pin is a sink whose view
gives the least and the greatest insertion delay of the lane's registers
(``min_clock_tree_path`` and ``max_clock_tree_path``), and the builder
balances the pin to the greatest, so that in the first pass the lanes'
registers ran 99 to 171 ps ahead of the top's (flat timing on the global
routes). The stage therefore reads a run-time copy of each block view in
which both values are their midpoint (``mean_insertion_view`` in
``setup.tcl``; 368.3 ps rise at SS for 292.7 and 443.9), and the builder
balances the pin to the middle of the lane's spread. No later stage reads
the copy, and timing uses no clock-tree-path arc. The stage then compares the mean arrival of the free
and the gated flops and removes buffers from that chain while the free flops
arrive later by more than half a buffer's delay. The SDC is read again with
``clock_tree_built`` set, so that the port budgets count from the built tree,
and slew, capacitance, setup and then hold are repaired. Hold is repaired
with 10 ps to spare, the few ps that a block loses when it is timed flat with
the level above, and the delay cells named in ``HOLD_CELLS`` are allowed for
that repair alone: ``HB1xp67`` in the lane, ``HB1xp67`` to ``HB4xp67`` at the
top, whose input ports' hold otherwise took up to four ``HB1xp67`` a bit at
the north band's center (``runs/eighteenth_pass.rst``).

In the lane two settings of ``rxc_lane_CTS_ENV`` change where clock pins
hang. With ``MACRO_CLOCK_BUFFERS=parent`` each register file clock pin gets
a ``BUFx12`` of its own at the pin, fed from the net above the leaf of the
nearest flop. Hung on the leaf itself, a macro's two 25 fF pins slowed that
leaf by about 14 ps at FF and the wire to the pin added 27 ps, so the macro
and the leaf's flops ran late and their hold repair took several buffers a
bit. With ``PORT_CLOCK_LIFT=5`` the flops that capture an input port within
two cells, and whose clock arrives more than 5 ps after the mean of all
flops at FF, move to a leaf buffer of their own fed two levels higher.
Input hold is counted from that mean, and the ``in_data`` flops under the
tree's north branch arrived well after it. A leaf whose driver is a clock
gate is never stepped over. Together the two took the hold buffers after
the tree from 2,184 to 1,623 (``runs/sixth_pass_lane.rst``).

The top's tree is built with ``-apply_ndr none`` (``rxc_top_CTS_ENV``), so
that global routing no longer begins its iterations again each time it drops
the non-default rules of a few more gate clock nets. The fourth pass also
gave ``-balance_levels``, but this OpenROAD reports it obsolete
(CTS-0132) and it changed nothing; it is gone from the options. The fourth
pass's first trunk run, in which the entries ran 187 ps ahead of the
ingress registers and hold repair put in 7,884 buffers, and the next one,
with none, differ also in the registered rotation amount, so what took the
hold buffers away was not separated (``runs/fourth_pass.rst``,
``runs/fifth_pass.rst``). The fifth pass's tree, with the same options,
put in 6,590.

At the top the lanes and the bands now get trees of their own. We found
that balancing the lanes' pins to their midpoint delayed every register of
the top behind a chain of about 218 delay buffers, and that the builder's
own H-tree repeated some of its long branches only, so that registers along
a band arrived up to 254 ps apart (``runs/sixth_pass.rst``). With
``LANE_CLOCK_TREE`` the four lane pins leave the builder and hang on a tree
of ``BUFx24`` repeaters from the port (a tap midway between the outer pins,
one between each pair, a repeater every ``LANE_CLOCK_SPACING`` of 130 um),
which brings them to 359 to 363 ps at SS, about 420 ps ahead of the top's
registers, enough for the 159 ps of hold that the lane's fast view asks at
its inputs. With ``CLOCK_TAPS`` each band gets a binary tree of repeaters
from a root in the center channel, ending in 16 equally spaced taps, every
register and clock gate moves to its nearest tap, and the builder makes
only the trees under the taps and behind the gates (``-clk_nets``). Each tap
then gets a chain of ``CLOCK_DELAY_STEP`` buffers to meet the latest tap,
and each gate whose registers arrive before its tap's free registers gets
one too. ``host_clk`` keeps the builder's tree.

Two more settings place clock sinks after the builder has run. With
``MACRO_CLOCK_LEAF=nearest`` each staging macro's clock buffer hangs on
the leaf whose buffer stands nearest, among the leaves of every flop
within ``MACRO_LEAF_RADIUS`` (150 um) of the macro pin, where before it
took the leaf of the flop nearest to the macro, whose buffer could stand
200 um away. With ``CLOCK_FAR_SINK`` a flop that lies more than that many
um from its leaf buffer moves to the nearest leaf of the same tree whose
buffer is at most half as far (60 um at the top, 30 um in the lane). The
tenth pass's top failed sign-off's clock slew limit at one synchronizer
flop on a leaf 196 um away, and the lane's one miss was a flop on a leaf
31 um away with another 6 um off; the top's routed thirteenth pass passes
the clock slew check (``runs/twelfth_pass.rst``,
``runs/thirteenth_pass.rst``).

Routing
-------

``grt.tcl`` routes globally on M2 to M5 in the lane and M2 to M7 at the top,
with the clock on M4 and above and 20% of every layer held back
(``ROUTE_ADJUSTMENT``). At the top, ``ROUTE_ADJUSTMENT_UPPER=0.0`` holds
nothing back on M6 and M7, which carry the trunks over the lanes, where they
have no pins: from the fourth pass's tree, that took the overflow of a
two-iteration route from 33,180 to 11,481, and of six iterations from 8,809
to 1,515 (``runs/fifth_pass.rst``). Setup and hold are repaired on the routed estimates
and the changed nets are routed again incrementally. The port budgets count
from the registers' mean clock arrival, which the SDC computes as it is
read, so the stage reads the SDC again once the routes' estimate is in,
for the repair and for its reports: read at the start of the stage, before
any parasitics, it put the top's ``tx_`` outputs 81 ps out in hold
(``runs/seventh_pass.rst``). ``repair_design`` is
left out at this stage, because on the first lane it stopped inside the
router (GRT-0183, heap underflow in the 3D maze) on one of its new nets, and
slew and capacitance were already repaired with the tree. The kit's
technology LEF has no antenna rules, so ``repair_antennas`` and
``check_antennas`` find nothing; they stay in so that a rule added to the LEF
is repaired. ``drt.tcl`` fills every gap in the rows with decap and filler
cells first, so that the router sees their metal, and then routes in detail.

A level that overflows in global routing stops there, unless
``ROUTE_ALLOW_CONGESTION`` is set. With it, ``ROUTE_REPAIR=0`` leaves out the
repair on the global routes and ``ROUTE_END_ITERATION`` bounds the detailed
router's passes; the top sets the last in ``rxc_top_DRT_ENV``, which only the
detailed route reads, so that a change of it does not route globally again.
The top uses all three, with six congestion iterations and three detailed
passes; its global route then overflows by 1,233 (``runs/fifth_pass.rst``). The fourth pass ran 20 iterations: the overflow fell to 12,854, but
the iterations moved the trunks off their heights into the north band, on M2
and M3, and their guides grew from a median of 320 um to 573 um
(``runs/fourth_pass.rst``, ``runs/fifth_pass.rst``; 353,695 of overflow
without trunks in the third pass). After a route with overflow the router keeps no
estimate for the parasitics (EST-0005), so the stage's report then uses the
placement estimate and says so. The lane routes without them, with 100
congestion iterations, and its detailed route runs until it leaves no
violation or for the router's 64 passes (``rxc_lane_DRT_ENV`` is empty).
Bounded to four passes it left hundreds of violations in the final layout,
which had M1 to M3 gaps under 18 nm; the flow's DRC deck does not report
such gaps, since it reads those rules only between long edges, and
``make spacing-check`` measures them (Own checks, below). The route run to
no violation has none (``runs/twentieth_pass.rst``).

The lane holds back 45% of M2, 30% of M3, 20% of M4 and 10% of M5
(``ROUTE_LAYER_ADJUSTMENTS`` on top of ``ROUTE_ADJUSTMENT``), since M2
carries the cells' pin access and most of the detailed router's end-of-line
markers were there, while M5 was 15% used. That took the first route's M2
demand from 307,621 to 240,240 for 2% more wire. After the repair on the
routes the lane routes every net again (``ROUTE_REROUTE=full``) instead of
the moved ones only. Neither keeps the repair's slack: the router does not
look at timing and gives detours to nets that the repair has just made
critical. In the third pass the incremental reroute took the lane from
-60.1 to -320.5 ps, and in the sixth the full one from -77.3 to -237.6 ps
(``runs/sixth_pass_lane.rst``). ``global_route -critical_nets_percentage
10`` gave the same first route to the last um of wire, so it is not used.

A detailed route cannot be continued from its own database: run again on the
lane's ``8_route.odb`` of one pass, ``detailed_route`` started its pass 0
over every net and stopped on pins whose access the old wires blocked
(DRT-1231 on six flop pins after 6 minutes). A stopped route is therefore
run again from ``7_grt.odb``.

Repair on the route
-------------------

``route_repair.tcl`` fixes the last setup and hold misses on the routed
database, as an ECO round, since the global route's estimate is not what
sign-off reads. The route is extracted with OpenRCX in a session of its
own (``route_extract.tcl``, ``8_route.spef``), which writes only the SPEF:
the extraction reorders every net's wires in the database, and a detailed
route in the same session then read the standing wires wrongly, with
1,269,154 violations at 30% of its first pass on the lane's route where the
route as read had 950 (finding L6 of the design review,
``runs/ninth_pass.rst``). Both sessions first rename the instances that
share a net's name, as the final stage does, so that the parasitics of the
floorplan's tie nets can be read. The repair session reads the parasitics
once for each corner, with the SDC read again so that the port budgets
follow them. It also keeps every net's guides from the routed database. With no miss at either
corner it writes the database unchanged. Otherwise it takes the fill out
and routes the level globally with its own adjustments: the router's
database callbacks stay registered from the routed database, and a
threshold swap before the router had run crashed the stage (in
``grt::GlobalRouter::addDirtyNet``). It first repairs slew and load with
``repair_design`` (10% margins) on the extracted parasitics, which the
flow otherwise last did at the tree stage on the placement estimate
(finding L7; on the thirteenth pass's top 2,185 misses to 14,
``runs/thirteenth_pass.rst``). It then repairs setup by sizing,
threshold swaps (which need no new wires), pin swaps and cloning, hold
(``HB1xp67`` freed, a margin of ``REPAIR_HOLD_MARGIN``, 10 ps, and at most
``REPAIR_HOLD_BUFFERS`` percent new buffers, 2% on the lane and 5% on the
top; a repair that reaches that share is reported in
``reports/repair_timing.txt`` and the stage goes on), and setup once more
for what the hold buffers cost. The repair reads the extracted
parasitics, with the placement estimate for the nets that it changes.
Three other ways stopped it on the lane: with the global routes' estimate
the router stopped on a signal net (GRT-0183, heap underflow in the 3D
maze, on a trial from the lane's global route); with the incremental route
started on the routed database, the repair could not build a net's tree
from the global routes (RSZ-0074); and buffer removal, which estimates its
nets from the global routes, crashed the stage without them (in
``grt::GlobalRouter::getPinGridPositions``), so setup repair here leaves
buffer removal and rebuffering out. The stage then legalizes with every
unchanged cell locked, so that only new and resized cells move (up to 30 um
sideways and 65 um up or down, since ``repair_design`` puts a long wire's
buffers where the wire runs, which can be over a lane), destroys
the wires of every net whose pins changed or moved, routes the level
globally once more for the changed nets' guides, gives every untouched net
its own guides back (so that they cover its standing wires), and fills
again. The
detailed route that follows (``eco_detailed_route`` in ``eco_route.tcl``,
shared with the change orders) can stop on a pin of an untouched net that
its neighbours' wires have left without access (DRT-1231). That net then
loses its wires too and the route runs again, up to ``REPAIR_ROUTE_TRIES``
times (6 by default), and then once more with every signal wire destroyed
and the guides kept. A stopped try leaves its partial wires in the
database, so each start begins from more violations than the one before;
on the twelfth pass's top the third start diverged, and on the fourteenth
pass's lane two starts stopped, 5 and 20 minutes into their first pass, so
the top routes from its guides at once (``REPAIR_ROUTE_TRIES=0``). On the
ninth pass's repaired lane the router printed three such pins at once but gave
the script only the message's code, so the stage went straight to the last
step. Among the pins that stop the router are those whose standing wires
the level's own route left in violation: run again on its own routed database,
unchanged, the lane's route stopped on six flop pins whose access the old
wires blocked (above). With ``REPAIR_ROUTE_TRIES`` above 0 the stage
therefore also destroys the wires of every net that the route's violation
report names (``destroy_violation_nets`` in ``eco_route.tcl``, from
``reports/route_drc.rpt``), keeping their guides, before its first try.
A route with no violation can still stop so, on a pin of a cell beside a
changed one: the router works out a pin's access with the cells on either
side of it, and a new or resized neighbour under the standing wires can
leave none (on the twentieth pass's lane, the SE pin of an untouched scan
flop, 8 minutes into the first pass). So the stage also destroys the wires
of every signal net of a cell within 0.3 um of a changed cell, in its row
or the rows above and below (``destroy_neighbour_nets``), keeping their
guides; ``reports/repair_timing.txt`` counts them. On the twenty-first
pass's lane that took the first pass through without a stop, but each of
two tries then stopped in its third pass on the scan input pins of two
untouched flops, about 1 h 10 min in (``runs/twenty_first_pass.rst``);
its passes had taken as long as a full route's, and its first pass had
left 30,890 violations. Both levels therefore route in full from the guides at
once (``REPAIR_ROUTE_TRIES=0``), which takes about as long as the level's
own route. ``ROUTE_END_ITERATION`` bounds this route as it bounds the
level's own route, on the top only.
``reports/repair_timing.txt`` gives the slack before, on the extracted
route, and after, with the changed nets on the placement estimate; the
final stage extracts again.

The placement estimate is kind to the nets that the repair changes. On
the thirteenth pass's top it read -56.0 ps, where the same nets on the
stage's own global route read -496.8 ps and the routed top -314.4 ps
(finding L6, ``runs/fourteenth_pass.rst``). With ``REPAIR_GLOBAL_ROUNDS``
set (1 on the top), ``repair_rounds.tcl`` repairs again once the changed
nets have their guides. Each round writes the level to a copy, and a
session of its own (``repair_estimate.tcl``) routes it globally and writes
the global route's estimate of every net (``estimate_parasitics
-global_routing -spef_file``). A global route run again in the repair's
own session left routes short of their pins (EST-0026) and the
incremental route left nets unrouted, so neither serves. ``merge_spef.py``
puts the changed nets' estimates in place of their entries in the route's
extraction, and stops on a changed net without an estimate. The round
reads that file for each corner, reports the slack, repairs setup
(rebuffering allowed) and hold, and legalizes. The estimate is read after
the placement estimate, since ``read_spef`` clears the parasitics of every
net that its file does not hold, and the placement estimate then serves
only for the cells that the round changes. The round after the last
reports only, and the stage then routes globally once more for the
changed nets' guides and gives the untouched nets their own back.

Final stage
-----------

``final.tcl`` first renames every instance whose name a net shares, with the
suffix ``_cell``: Verilog keeps instances and nets in one name space, and the
tie cells that the floorplan adds for the register files' write masks were
named like their nets, which made the lane's netlist unreadable to Yosys
(12 tie cells in the lane). It then writes ``final.odb`` and ``final.def`` ahead of extraction,
which drops the router's patches, then the netlist without taps and fill
(``final.v``) and the parasitics that OpenRCX extracts with the kit's
``rcx_patterns.rules`` (``final.spef``, one file, since the kit has one set
of rules). Each corner reads the parasitics on its own, or the fast corner
would keep the slow one's. ``gds.py`` streams the DEF with KLayout and merges
the kit's cell layouts, and the lane's GDS at the top. The LEFs are given by
absolute path, because the technology file's own paths count from the DEF's
folder and a wrong one only warns. The register files have no layout in the
kit, so their cells stay empty, and any other empty cell stops the stage.

Abstracts
---------

``abstract.tcl`` writes the lane's LEF (``write_abstract_lef`` with every used
layer obstructed) and one Liberty for each corner, each in its own session with
only that corner loaded, from the routed layout and its extracted parasitics.
With several corners loaded the fast view would get the slow clock-to-output
and hide hold misses at the top. ``write_timing_model`` would count the clock
port's driving cell into every arc, so the views are written from a copy of
the SDC without ``set_driving_cell``. The clock pin carries the lane's
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
which the top's tree builder balances against its own registers.
With ``ABSTRACT_STAGE=7_grt`` the views are written from the lane's global
routes with estimated parasitics, so that the top can be placed and routed
while the lane is still in detailed routing. The top's final stage and
sign-off then read the views of the routed lane.

Hard errors
-----------

Each check below stops its stage with a ``FLOW-ERROR`` line and a non-zero
exit. Each was seen to fail once on a bad input, by running the stage script
by hand in a scratch build of the first synthesized lane (270 x 135 um, see
``runs/lane_outline.rst``) on a copy of its database or SDC. The unconstrained
check runs twice in the gpl stage, once before placement with the open scan
inputs passed over and once after stitching, so a missing constraint stops
the stage within a minute.

======================================= ============================= ======================================================================
check                                   stage                         bad input and what was printed
======================================= ============================= ======================================================================
an SDC name that matches nothing        gpl, place, abstract          the lane SDC plus ``set_false_path -from [get_ports cfg_strobe]``:
                                                                      ``port 'cfg_strobe' not found``, ``1 names ... match nothing``
an unconstrained endpoint               gpl, place                    the lane SDC without the output delay of ``sts_drop``:
                                                                      ``sts_drop``, ``check_setup found unconstrained or unclocked logic``
an illegal macro placement              floorplan, gpl, place         ``u_front.u_descriptors.u_macro`` moved 12 um east in ``3_pdn.odb``:
                                                                      ``macro u_front.u_window.u_entries.u_macro overlaps
                                                                      u_front.u_descriptors.u_macro``
an unconnected supply pin               pdn                           a tap cell of ``2_floorplan.odb`` moved into the channel of bank 0:
                                                                      ``Unconnected instance PHY_EDGE_ROW_376_1_Right_0/VDD`` (PSM-0039),
                                                                      ``supply VDD: PSM-0069``
a view without one pair of clock-tree   cts (top)                     the first lines of the lane's fast view, run through
path arcs                                                             ``mean_insertion_view`` in tclsh: ``expected one min_ and one
                                                                      max_clock_tree_path arc, found 0``
======================================= ============================= ======================================================================

Own checks
----------

Sign-off times the top with the lanes as their Liberty views, so it never
sees a path inside a lane together with the top's clock tree, and its clock
figures at the top count only the top's own registers. Two checks of ours
cover that and the plan's targets that sign-off does not judge, and a third
measures the metal spacing that sign-off's DRC deck leaves out. Each prints
a ``PASS`` or ``FAIL`` line for every item and exits non-zero on any
``FAIL``. A missing or unset input, a message that is not understood, a
crash and a time-out (30 minutes a session) all fail.

Flat timing
^^^^^^^^^^^

``make flat-timing`` runs ``scripts/flat_timing.tcl`` in ``sta``, once for
each mode and corner (func and shift, slow and fast), each in a session of
its own with 3 threads. A session reads the kit's Liberty of its corner and
the register files' typical view, links ``rxc_top`` flat from the lane's and
the top's netlists, reads the top's SPEF and then the lane's SPEF once for
each ``rxc_lane`` instance (``read_spef -path u_laneK``), and reads the
mode's top SDC with the clocks propagated. The SDC's ``at_mean_arrival``
needs parasitics, and a load set after a SPEF is only timed once the SPEF is
read again, so the top's SPEF is read a second time after the SDC. A session
took 2.5 to 3.5 minutes on the placed stand-ins below (270,000 instances).

=================================== ================================ ==========================================
variable                            default                          content
=================================== ================================ ==========================================
``FLAT_LANE_NETLIST``               ``build/rxc_lane/final.v``       the lane's routed netlist
``FLAT_TOP_NETLIST``                ``build/rxc_top/final.v``        the top's, with four ``rxc_lane`` instances
``FLAT_LANE_SPEF``                  ``build/rxc_lane/final.spef``    the lane's extraction
``FLAT_TOP_SPEF``                   ``build/rxc_top/final.spef``     the top's extraction
``FLAT_SDC``                        ``constraints/rxc_top.%.sdc``    ``%`` is the mode
``FLAT_MODES``, ``FLAT_CORNERS``    ``func shift``, ``slow fast``
=================================== ================================ ==========================================

ASAP7 has one set of extraction rules, so one SPEF serves both corners.
Reports go to ``build/checks/flat/MODE_CORNER/``.

==================== ====================================================================================
item                 fails when
==================== ====================================================================================
``inputs``           a netlist, SPEF or SDC is missing
``libraries``        a Liberty file is missing or gives a message other than 1212
``link``             linking gives any message, or the top holds no ``rxc_lane``
``spef``             a SPEF cannot be parsed or names a pin that does not exist
``parasitics``       a driver with a load is not annotated, fully or in part
``sdc``              reading the SDC gives any message
``scan_enable``      in shift mode, no scan flop is found to take the case on ``scan_en``
``setup``, ``hold``  the worst slack of the session is negative
``clock_arrival``    a register of a clock has no clock arrival, so its paths are not timed
``port_registers``   a register on a path across a lane's edge lies more than 30 ps from its clock's
                     mean arrival, has no clock arrival, or no such register is found
==================== ====================================================================================

In shift mode the case on ``scan_en`` is moved from the port to the SE pins
of the scan flops. OpenSTA passes no clock edge through a clock gate whose
SE is held at 1, so with the case on the port every register behind a gate
would be left untimed (53,572 of them on the placed stand-ins). The gates'
SE pins are then free, and OpenSTA times the gated clocks as if open, which
is what shift mode does.

Two kinds of message are passed over, and counted in the ``spef`` and
``parasitics`` lines. OpenSTA takes the inner nodes of a net that has its
tie cell's name (``u_macro_tiehi:3``) for pins of that cell, and unused
register file outputs drive no net. Both are constant or unloaded.

The port-register item applies sign-off's clock rule for ASAP7 (registers on
port paths within 5% of the period or 30 ps of the mean arrival) to the
lane's edge. We take the tighter bound, which is 30 ps at 943 ps, because
the lane's output hold budget allows exactly 30 ps of skew between the top's
flops and the lane's. The registers are found by tracing every lane pin
other than its clock to its startpoints and endpoints, in the top and in
the lane. A register's arrival is midway between its early and late
arrival, and the mean is taken over every register of the clock in the flat
design, as the port budgets count it. Register files are not judged, since
the rule is for registers, and their count is printed.

================================ ==================================================================
report                           content
================================ ==================================================================
``summary.txt``                  the items above
``setup_paths.rpt``              the 10 worst setup paths of each group, with the clock expanded
``hold_paths.rpt``               the same for hold
``insertion.txt``                mean clock arrival of each clock over all registers, the top's own
                                 and each lane's, and each against the top's
``port_registers.txt``           every register on a boundary path, its arrival and distance
                                 from the mean
``boundary_paths.txt``           the 20 worst setup and hold paths across each lane's edge, with
                                 the clock arrival at both registers
================================ ==================================================================

Level targets
^^^^^^^^^^^^^

``make check-levels`` runs ``scripts/check_levels.tcl`` in three
``openroad`` sessions: the lane's database, the top's, and the two sign-off
reports. Fill and decap cells are left out of every count, since they only
fill free rows. Utilization is counted as ``check_targets.tcl`` counts it
at placement: cells, taps and macros over the core.

=============== ========== ============================================ =====================================
item            level      rule                                         input
=============== ========== ============================================ =====================================
``slvt``        both       SLVT cells at most 28% of the level's own    ``build/LEVEL/final.odb``
                           standard cells, taps left out
``utilization`` lane       46% within 2 points
``outline``     top        a die of 1,044 x 174 um
``pins``        top        every pin on the edge and x range of the top
                           floorplan's pin table, and no pin outside it
``ir_drop``     both       the lane's and the top's ``ir_drop_pct``     ``build/signoff/LEVEL/report.json``
                           added, at most 3%
=============== ========== ============================================ =====================================

A report without ``ir_drop_pct`` (ir not run) fails, and so does a report
of another design. The inputs are ``LEVELS_LANE_DB``, ``LEVELS_TOP_DB``,
``LEVELS_LANE_REPORT`` and ``LEVELS_TOP_REPORT``.

Metal spacing at short edges
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off's ``drc`` runs the flow's KLayout deck on 36 windows of 10 um, or
a fifth of the die's windows, whichever is more, and that deck reports the
kit's minimum spacing of M1, M2 and M3 (18 nm, ``M1.S.1`` to ``M3.S.1``)
only where neither edge of the gap is 36 nm long or shorter, and that of M8
and M9 (40 nm) only between edges of 80 nm and longer. A gap at a line end
or at a via's landing is therefore not reported, although the kit's rules
ask more space there, not less. ``make spacing-check`` runs
``scripts/spacing_check.drc`` in KLayout on the whole final layout of each
of the four configurations (``SPACING_LEVELS``: ``rxc_lane`` and
``rxc_top``, each ``final.gds``, and ``rxc_lane_eco`` and ``rxc_top_eco``,
``build/eco_a/eco.gds`` and ``build/eco_b/eco.gds``) and marks every gap
under 18 nm on M1 to M3 and under 40 nm on M8 and M9, whatever the edges'
length, corner to corner as well. It prints a line a rule, with the count
and the first places, and fails on any marker, on a layout without M1, M2
or M3 shapes (not read with the kit's layer map), and on a run that ends
before its summary line, a missing layout among them. ``make signoff``
measures the two levels with ``make spacing-check-base`` and the two
revisions with ``make spacing-check-eco`` once their layouts are built.
Markers go to ``build/checks/spacing/LEVEL.lyrdb``, for KLayout's marker
browser. The
stock gcd of the flow's own examples, routed without violations, passes it.

Selftests
^^^^^^^^^

``make spacing-check-selftest`` writes three layouts with
``scripts/spacing_case.py``: one with a line-end gap 6 nm short on each of
the five layers, one more on M1 between two instances of a cell and a
corner-to-corner gap on M3; the same with every gap at the minimum; and one
without M1. The first must fail on all five rules, the second pass, the
third fail on M1, and a missing layout fail. The flow's deck, run on the
first, reports none of its five line-end gaps. It is a step of ``make ci``.

``make flat-timing-selftest`` runs a session on
``tests/cases/flat_timing_bad``, a top flop into a lane whose clock comes
through 8 buffers and a return path of 60 buffers, written by
``make_case.py`` there. It must fail on ``parasitics`` (the lane's SPEF
lacks a loaded net), ``setup``, ``hold``, ``clock_arrival`` (a flop behind
a clock gate with ``SE`` tied high) and ``port_registers`` (the lane's flops
are 108 ps from the mean). Two more runs must fail on ``inputs`` with
the lane's SPEF missing and on ``spef`` with a broken resistor line.
``make check-levels-selftest`` runs ``tests/cases/check_levels_bad``, whose
databases break every target of both levels and whose reports add to 3.3%,
and then a top report without the drop figure. Both selftests pass, that is,
every bad input fails for the expected reason.

Runs so far
^^^^^^^^^^^

Both checks have run on the final databases of both levels; their figures
are in ``runs/second_pass.rst`` and ``runs/flat_final.txt``. Before that,
``make flat-timing-placed`` and ``make check-levels-placed`` ran the same
scripts on stand-ins from ``build/LEVEL/5_place.odb``: the netlist written
by ``scripts/checks_fixture.tcl`` and placement parasitics in place of an
extraction; the figures below are from those runs at f45a311.

=========== ======== ================ ================ =====================================
mode        corner   setup WNS (ps)   hold WNS (ps)    port registers
=========== ======== ================ ================ =====================================
func        slow     -21,373.6        -14,715.8        2,230, worst -3,401.5 ps from the mean
func        fast     -10,094.5        -4,612.5         2,230, worst -634.7 ps
shift       slow     -21,054.0        -10,879.2        2,186, worst 0.0 ps
shift       fast     -10,094.5        -3,762.9         2,186, worst 0.0 ps
=========== ======== ================ ================ =====================================

Every session read its inputs clean and failed on slack and on the port
registers, as it must, because the placed databases have no clock tree
(``core_clk`` drives about 18,000 pins from its port). These figures say
nothing about the design.

In shift mode 53,572 registers had no clock arrival in both sessions, which
the ``clock_arrival`` item (added after these runs) reports. OpenSTA passes
no edge through a clock gate whose ``SE`` is held at 1, and the shift SDC
holds ``scan_en`` at 1, so every register behind a clock gate drops out of
the shift sessions' slack. This stays open. Freeing ``scan_en`` in the
session and holding the scan flops' ``SE`` pins at 1 instead is the likely
remedy, but it has not been tried.

The level targets on the placed databases:

=============== ========== ==================================================== ========
item            level      figure                                               result
=============== ========== ==================================================== ========
``slvt``        lane       4,025 of 59,322 cells, 6.8%                          PASS
``utilization`` lane       46.1% of 28,147 um2                                  PASS
``slvt``        top        1,664 of 31,792 cells, 5.2%                          PASS
``outline``     top        1,044 x 174 um                                       PASS
``pins``        top        1,237 pin shapes, none off its region                PASS
``ir_drop``     both       no sign-off report yet                               FAIL
=============== ========== ==================================================== ========
