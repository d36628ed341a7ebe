Receive coalescer integration
=============================

The chip places ``rxc_top`` as one hard block, a strip of 1,044 x 174 um
that contains the four lanes (``rxc_lane``, already placed inside it), the
eight staging macros and the top's own logic. The chip never places a lane
by itself. The receive pipeline connects on the north edge and the host DMA
engine on the south edge, and the short edges carry no pins. The block takes
its supplies from the chip's bumps on its own M9 straps.

The design is not signed off (README, Targets and results). The views below
come from the routed databases that the flow last made, the lane's of the
ninth pass and the top's of the thirteenth pass (runs/ninth_pass.rst,
runs/thirteenth_pass.rst), and
``make handoff`` writes them again from whatever final databases the flow has
made since.

Outline and pins
----------------

============ ============== ======== ==========================================================
level        outline (um)   pins     edges
============ ============== ======== ==========================================================
``rxc_top``  1,044 x 174    1,237    566 north (366 on M5, 200 on M7), 671 south (450 on M5, 221 on M7)
``rxc_lane`` 244 x 122      373      223 north, 150 south, all on M5
============ ============== ======== ==========================================================

The pin counts and positions are read from the pin order files of the
hand-off run (``make handoff`` on the thirteenth pass's top and the ninth
pass's lane). Each level has its own file,
``build/handoff/LEVEL/LEVEL.pins.txt``, written by ``scripts/pin_order.tcl``
from the final database. It has a header line and then one line a signal
pin with its name, direction, edge, layer and the x and y of the pin's
center in um, sorted by edge (north, east, south, west) and then along the
edge. For example::

  pin                      direction edge   layer        x_um       y_um
  scan_in[0]               input     north  M5         55.308    173.958

The supply pins are left out of these files and described under Power. The
script stops on a pin that touches no edge or stands on a corner, and on a
database without signal pins (``make pin-order-selftest`` runs its bad
cases in ``tests/cases/pin_order_bad``).

The top's pins stand close to the center of each long edge, where the
ingress register and the egress packer sit. On the thirteenth pass's layout
they lie here:

=========== ========================================================= ==============
edge        pins                                                      x (um)
=========== ========================================================= ==============
north       ``rx_*``, ``core_rst_n``                                  504.0 to 535.9
north       ``core_clk``, ``scan_en``                                 631.9 to 632.0
north       ``scan_in[8k+7:8k]`` above lane k, ``scan_in[35:32]``     55.3 to 824.0
south       ``tx_*``, ``host_rst_n``                                  500.0 to 544.7
south       ``host_clk``                                              372.0
south       ``irq_*``, ``sts_*``                                      672.0 to 673.2
south       ``scan_out[8k+7:8k]`` below lane k, ``scan_out[35:32]``   55.3 to 824.0
=========== ========================================================= ==============

The 512 bits of ``rx_data`` and of ``tx_data`` are split over M5 and M7, so
the chip's wires to them should arrive on both layers. The regions that the
floorplan allows each group are wider (doc/flow.rst, Top floorplan), so a
later layout can move a pin inside its region. The pin order file of the
layout that is handed off is the one to use.

Clocks and resets
-----------------

=============== ======= ========================= =====================================================
port            edge    functional                notes
=============== ======= ========================= =====================================================
``core_clk``    north   943 ps                    ingress, lanes, configuration decoder, staging write side
``host_clk``    south   1000 ps                   staging read side, egress, host registers
``core_rst_n``  north   asynchronous, active low  two-flop synchronizer on ``core_clk`` inside the block
``host_rst_n``  south   asynchronous, active low  two-flop synchronizer on ``host_clk`` inside the block
``scan_en``     north   held at 0                 1 while the chains shift
=============== ======= ========================= =====================================================

The two clocks are asynchronous, and the block needs no phase relation
between them. Every crossing is inside the block and bounded there. The chip
must hold both resets asserted together for at least 16 cycles of each clock
at power-on, and it must count the two or three cycles after a reset rises
as reset too (doc/interface.rst, Clocks and resets).

The block's clock trees start at the pins. The Liberty views give each clock
pin the least and the greatest insertion delay of its registers
(``min_clock_tree_path`` and ``max_clock_tree_path``), so that the chip's
tree can balance the pin against the registers that talk to the
block. The hand-off run gives these rising-edge figures on the thirteenth
pass's layout, which are estimates:

=============== ==================== ====================
clock pin       SS (ps)              FF (ps)
=============== ==================== ====================
``core_clk``    685.8 to 964.1       467.5 to 665.6
``host_clk``    269.0 to 474.5       171.8 to 335.3
=============== ==================== ====================

The top's clock items that are still open, among them its port skew, stand
under ``rxc_top:clocks`` in ``signoff/pending``.

Port budgets
------------

The budgets are those of ``constraints/rxc_top.func.sdc``, tabled in
doc/constraints.rst (Top port budgets). Each counts from the mean clock
arrival at the block's registers of the port's clock, not from the clock
pin. For example, ``rx_data`` must change no earlier than 20 ps and settle
no later than 360 ps after the mean arrival of ``core_clk`` at the block's
registers. On the egress the DMA engine's side has 450 ps of each
``host_clk`` cycle, so ``tx_data`` must be at the pin by 550 ps after the
mean arrival of ``host_clk``, and it holds until that edge at least. The
chip must therefore time its side against the block's insertion delay, as it
does for any hard block with its own tree.

The SDC finds the mean arrival with ``at_mean_arrival`` from the sign-off
command's ``/opt/signoff/sdc.tcl``, which needs parasitics and
``clock_tree_built`` set to refer to the registers. A tool without that file
must give the budgets the same reference in its own way, for example as a
clock latency equal to the mean arrival. The Liberty views were written with
these budgets in place.

Scan
----

Every chain stays in one clock domain and shifts at 10 ns. The lanes'
chains run to the top's own ports, so the chip sees 36 chains.

======== ========================================= ========== ============ ==========
chain    ports                                     clock      flops        tail cell
======== ========================================= ========== ============ ==========
0 to 31  ``scan_in[8k+j]``, ``scan_out[8k+j]``     core_clk   1,912 or     buffer or
         of lane k                                            1,913        inverter
32, 33   ``scan_in[33:32]``, ``scan_out[33:32]``   core_clk   3,327 each   inverter
34       ``scan_in[34]``, ``scan_out[34]``         host_clk   1,753        inverter
35       ``scan_in[35]``, ``scan_out[35]``         host_clk   1,754        buffer
======== ========================================= ========== ============ ==========

The figures are read from the chain listings of the layouts that are handed
off, ``build/rxc_lane/reports/scan_chains.txt`` (ninth pass: chains 2, 5 and
7 of 1,913 flops with an inverter at the tail, the other five of 1,912 with a
buffer) and ``build/rxc_top/reports/scan_chains.txt`` (thirteenth pass, as on the
tenth: 10,161 flops of the top's own, as in ``reports/final_cells.txt``). ``make scan-sim``
passed on the final netlists handed off (thirteenth pass, 309 s): each of
the lane's 8 chains and each of the top's 36, its lanes' included, shifted
1,024 bits with no mismatch, each netlist with a chain listing traced from
the same database (runs/thirteenth_pass.rst). Every stage inverts, and the tail cell restores the polarity, so
every chain delivers its input unchanged N cycles later for N flops. A full
load therefore takes 3,327 shift cycles of ``core_clk`` and 1,754 of
``host_clk``. Change order A puts one flop into the lane chain that holds
``rel_data[104]``, between it and ``asm_hold``, so in the ECO revision that
chain is one flop longer in each lane.

Power
-----

The block has one VDD and one VSS pin, each a set of straps on M9 (194
rectangles each in the thirteenth pass's LEF view). The chip's bumps feed those
straps at the bump sites that the pdn stage derives (doc/flow.rst, Top power
grid): rows 36 um apart at y = 18, 54, 90, 126 and 162 um, a bump every 21.6
um along a row with VDD and VSS alternating, 118 VDD and 117 VSS bumps. The
block was judged with three feed points under each 16 um pad, 1,062 for VDD
and 1,053 for VSS, listed in ``signoff/rxc_top.power.toml``. The chip's bump
map must put a bump of the right net on each of those sites, or the drop
figures do not hold.

The static drop limit is 3% of 0.70 V per rail in all. The plan gives 0.5%
to a lane and 2.5% to the top's grid, which carries the lanes' current as
well (doc/plan.rst, Power). The two levels share the whole 3%, so the drop
in the chip's bumps and package is not part of it. The plan expects about
50 mW a lane and 55 mW for the top's own logic. The measured power and drop
are listed in ``signoff/pending`` (keys ``rxc_lane:ir`` and ``rxc_top:ir``),
and neither level meets its share.

Inside the top, each lane's supply pins are its own M5 straps (45 shapes a
net), which the top's M8 mesh joins through V5 to V7 stacks.

Layers
------

============ ========================================= =====================================
level        uses                                      free over the block
============ ========================================= =====================================
``rxc_lane`` M1 to M5 (signals M2 to M5, pins and      M6 and above, which the top uses for
             supply straps on M5)                      its buses and trunks
``rxc_top``  M1 to M9 (signals M2 to M7, pins on M5    no metal layer; only V9 and Pad
             and M7, mesh on M8 and M9)                remain for the bumps
============ ========================================= =====================================

The top's abstract obstructs every layer from M1 to M9 from x = 1.36 to
1,042.46 um over the full height, so the chip can route nothing across the
strip and must run its wires around it.

Views
-----

``make handoff`` writes every view into ``build/handoff/LEVEL/``, from the
level's ``final.odb`` and the files that the final stage wrote with it. Each
view depends on a content stamp of the level's final files, so a view is
made again when their content changes, not their dates. The final stage
lists its files' checksums in ``final.sha256`` and the GDS rule names the
DEF it streamed in ``final.gds.sha256``; a file that does not match them is
stale and stops the run (``make handoff-stale-selftest`` runs a GDS from
another DEF and a changed SPEF, and sees both refused). ``manifest.txt`` holds
the checksum of every view and of the database. The run reads the databases
where the flow left them and never reruns the flow.

====================== ============================================ ==============================
file                   content                                      made by
====================== ============================================ ==============================
``LEVEL.gds``          layout, the kit's cells and for the top the  copy of ``final.gds``
                       lane's layout merged in
``LEVEL.lef``          abstract with every used layer obstructed    ``write_abstract_lef``
``LEVEL_slow.lib``     timing model at SS, 0.63 V, 100 C            ``write_timing_model``
``LEVEL_fast.lib``     timing model at FF                           ``write_timing_model``
``LEVEL_typical.lib``  timing model at TT                           ``write_timing_model``
``LEVEL.v``            netlist without taps, fill and decap         ``write_verilog``
``LEVEL.spef``         OpenRCX extraction with the kit's rules      copy of ``final.spef``
``LEVEL.func.sdc``,    constraints of both modes                    copy of ``constraints/``
``LEVEL.shift.sdc``
``LEVEL.pins.txt``     pin order                                    ``scripts/pin_order.tcl``
====================== ============================================ ==============================

Each timing model is written in an openroad session with only its own corner
loaded, from the extracted parasitics and the functional SDC without its
driving cells (``scripts/handoff_abstract.tcl``). The top's models read the
lane's hand-off models of the same corner. There is no timing model of shift
mode, so scan timing at the chip uses the shift SDC with the netlist. The
kit gives the register files no layout, so their cells in the GDS are empty
and the chip must merge the register files' own layout. The register files
also have only a typical timing view, which serves every corner with 10% of
derate. Every timing model of both levels therefore rests on it, and so does
every figure taken from these models: they are estimates.

The hand-off run (1 thread) took about four minutes for both levels. Its
lane LEF and Liberty came out identical to the lane's own abstract in
``build/rxc_lane/abstract``, which the top was built with.

Revisions
---------

Two revisions are built. The base revision is the frozen RTL's layout
(``build/rxc_lane``, ``build/rxc_top``). The ECO revision carries both
change orders, each put into the base's routed database by a script:
change order A into the lane (``flow/eco_rxc_lane.tcl``, ``make
eco-a-layout``, in ``build/eco_a``) and change order B into the top
(``flow/eco_rxc_top.tcl``, ``make eco-top``, in ``build/eco_b``). The ECO
top holds four copies of the ECO lane and times against the ECO lane's
views. The outline, the pins, the pin order, the clock tree and the
placement of every cell that the change does not add are those of the base
(the ``[frozen]`` tables of ``signoff/rxc_lane_eco.toml`` and
``signoff/rxc_top_eco.toml``), so the chip's floorplan and its connections
are the same for both revisions.

``make eco-a-views`` and ``make eco-b-views`` gather each routed ECO
database's files as ``final.*`` with their checksums (``build/eco_a/final``,
``build/eco_b/final``), stream its GDS (the ECO top's with the ECO lane's
layout merged in), and write the same views as for the base into
``build/handoff/rxc_lane_eco/`` and ``build/handoff/rxc_top_eco/``, by the
same rules and checks as ``make handoff``. The view names inside are those
of the design (``rxc_lane.*``, ``rxc_top.*``).

Both ECO databases are routed in detail and their views are built. The ECO
lane is the twelfth pass's, with change order A's registered term
(runs/eco_a_registered.rst), and its views were written again from it. The
ECO top is change order B on the tenth pass's base top, built again in the
thirteenth pass on the registered term's lane views (runs/thirteenth_pass.rst).
The base top of the build has since moved to the thirteenth pass, on which
change order B has not been run, so the two revisions' tops come from
different base layouts until it is. Sign-off's register proof and
gate-level runs pass on both ECO netlists. A whole sign-off run of the ECO
lane (runs/twelfth_pass.rst) leaves only the base lane's misses open, and a
whole run of the ECO top (runs/thirteenth_pass.rst) leaves the tenth pass's
base top's misses open: routing (11,542 router violations), DRC, LVS (481
shorts), drop, timing, clocks and slew.

Change order A
--------------

Change order A replaces the release threshold of 8 staging entries by the
next fragment's beat count, so it changes the release engine's throttle
(``rxc_release``) and, through the release, the one-cycle column update
(``rxc_assembler``). The plan asks the base lane to keep 60 ps of setup
slack there. ``make eco-a-provision`` reads the lane's final database and
SPEF at the slow corner with the flow's timing setup and writes
``build/handoff/rxc_lane/eco_a_provision.txt``. It fails when it finds no
such path (``make eco-a-provision-selftest`` runs the bad case in
``tests/cases/eco_a_provision_bad``) and when either slack is under 60 ps.

On the ninth pass's lane (``make eco-a-provision``, runs/ninth_pass.rst):

====================== ==================================================== ============= ========
path                   objects                                              slack (ps)    result
====================== ==================================================== ============= ========
column-update enable   the enables of both columns' count clock gates       +61.3         pass
release stall term     from ``stg_space``, ``asm_hold``, the registered     +62.4         pass
                       ``rel_hold`` and ``r_beats`` (11 flops)
====================== ==================================================== ============= ========

The change registers the stall term. The output queue hands on the value
that ``stg_space`` would load, and the release engine loads ``short_space``
from that value and the next ``r_beats`` one cycle ahead, so the throttle
reads a flop. The ECO (``flow/eco_rxc_lane.tcl``, runs/eco_a_registered.rst)
maps the space's subtraction again beside ``stg_space[3]`` and the compare
and the register beside the release engine, 85 cells in all with one flop,
and moves none. After its detailed route the term has +125.4 ps of setup at
SS on the ECO layout's extraction and the register's input +124.6 ps, and
the ECO lane's worst path is the base's own (-33.5 ps against -33.4 ps);
hold stays at +8.2 ps. The ``stg_space[7:3]`` flops and the old threshold
gate stay in the layout unread, so that no base cell or clock sink moves.

Open items
----------

Every open item of both levels stands in ``signoff/pending`` with its figure
and the run that made it. Those that bear on integration are the top's
timing (``rxc_top:slack``, ``rxc_top:clocks``, ``flat_timing``), its routing,
DRC and LVS (``rxc_top:routing``, ``rxc_top:drc``, ``rxc_top:lvs``), since
the top's GDS and SPEF come from a route with rule violations and shorts,
and the drop of both levels (``rxc_lane:ir``, ``rxc_top:ir``, ``check_levels``). The ECO
revision's misses stand under ``rxc_lane_eco`` and ``rxc_top_eco``, among
them change order A's router violations.
