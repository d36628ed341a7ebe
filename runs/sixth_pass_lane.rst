Sixth pass: the lane's tree, global route and grid
==================================================

This pass worked the lane from its floorplan to global routing on the
netlist of ``build/rxc_lane/1_synth.v`` as it stood at the start
(synthesized with ``SYNTH_FSM=0``, 59,301 cells, sha256 ``0b195c21``), in
its own build folder with ``make BUILD=build/lanepnr lane-grt THREADS=8 -o
build/lanepnr/rxc_lane/1_synth.v``. The baseline is the third pass's lane
(``runs/third_pass.rst``), whose databases were read for the causes below.
Three runs were made. Run A had the grid, clock and routing changes and
was stopped in its repair on the routes. Run B added the strip behind the
reorder row and the port clock lift, and is the one that the settings in
``mk/flow.mk`` now give. Run C repeated run B's global route with
``-critical_nets_percentage 10`` and was stopped when its first route came
out identical to run B's (790,521 um, -136.566 ps). The machine was shared with other runs, so the stage times are
longer than the known ones. Setup is at SS and hold at FF, and every figure
rests on the register files' typical-only views, so all are estimates.

Slack lost after the repair on the routes
-----------------------------------------

In the third pass the repair on the global routes reached -60.1 ps, and the
incremental reroute and legalization after it left -320.5 ps. Legalization
moved no cell more than 5.6 um (``max displacement 5.6 u``, HPWL +2%), so
the loss came from the routes themselves. The worst path runs
from ``u_front.u_reorder.read_bank[0]`` through an ``AO21x1`` whose output
net has 64.9 um of pin spread and 201.8 um of guides, 34.8 fF in all::

     1   34.77  571.84  386.33 1300.42 ^ _77287_/Y (AO21x1_ASAP7_75t_R)
     1    4.07   54.66  292.52 1592.94 ^ _77288_/Y (OR2x2_ASAP7_75t_R)
                               -320.48   slack (VIOLATED)

That gate and nine like it stand at x = 110 to 118 um, y = 2 to 11 um,
behind the back of the last reorder macro (``g_bank[3].g_half[1]``), where
the placer had put 1,673 cells in a 16 um strip. They read that macro's
pins on its far edge, 10 um away through the macro, so each wire goes up the
channel, over the row and back down. Of the 11,274 nets with more than
10 um of pin spread, 186 had guides more than three times that long, and
the worst 30 were all that macro's read data, at 7 to 15 times. The first
route already had to go round the macro (-125.6 ps on ``rel_data[123]``
before the repair), and after the reroute the same paths were the worst.

Two changes followed. The strip behind the last macro, 12 um wide and as
tall as the row, is cut out of the rows like a channel
(``POCKET_WIDTH=12``, ``flow/floorplan_rxc_lane.tcl``), and the lane routes
every net again after the repair instead of incrementally
(``ROUTE_REROUTE=full``, ``flow/grt.tcl``). Run A had the reroute change but
not the strip, and its first route began the repair at -425.5 ps on
``rel_data[10]``. It was stopped after 30 minutes in that repair. Run B,
with the strip, began it at -136.6 ps on ``out_data[124]``, and no
``rel_data`` path was among the worst after that.

The full reroute did not keep the repair's slack either. Run B's repair
ended at -77.3 ps, and after the full reroute the stage reported
-237.6 ps, with the worst path through a buffer at x = 230 um driving a
single load at x = 125 um::

     1   47.84   21.36   32.84 1251.63 ^ place4515/Y (BUFx10_ASAP7_75t_L)
     1    0.84  101.24  283.19 1534.82 v _94111_/Y (OAI22x1_ASAP7_75t_R)
                               -237.59   slack (VIOLATED)

That net spans 135 um and has 273.6 um of guides. Legalization after the
repair moved no cell more than 2.6 um, and the total wire length fell
slightly (790,521 to 787,855 um), so the reroute did not lengthen wires in
general. It handed the detours that clear congestion to other nets, among
them the ones that the repair had just made critical, because the router
does not look at timing. The estimate is not at fault either: the 47.84 fF
is what 273.6 um of wire on the signal layers' mean capacitance gives.
The full reroute lost 160 ps against the incremental one's 260 ps, so it is
kept, but the cause is not removed.

The strip itself helped only in part. In run B's global route 129 nets
have guides more than three times their pin spread (186 in the third
pass), and the worst ratio fell from 15.5 to 6.4, but the worst nets are
still the read data of ``g_bank[3].g_half[1]``: their readers now stand
just east of the strip. Keeping the bank-select gates above the row, for
example by a region for them at the channel mouths, is the next step.

Run B's placement is in ``runs/sixth_pass_lane_place.png`` (written by
``flow/image.py`` from ``5_place.odb``): the strip is the blockage east of
the reorder row, and the extra straps are the denser M5 lines over the two
north macros.

Hold buffers
------------

With the 2,184 hold buffers of the third pass removed, 777 endpoints miss
hold at FF (-10,566 ps in all). By endpoint:

================================== ========= ========== ============
endpoints                          count     worst (ps) total (ps)
================================== ========= ========== ============
``beat_write_data`` (``in_data``)  127       -56.4      -5,380
``u_back`` flops                   380       -14.5      -1,170
window macro ``wdata_in``          56        -51.1      -1,443
scan inputs (``SI``)               117       -37.1      -908
descriptor macro ``wdata_in``      29        -44.7      -871
================================== ========= ========== ============

Two causes stand behind the largest groups. The window macro's clock pins
were hung on the leaf of the nearest flop, ``clkbuf_leaf_106``, and their
2 x 25 fF made that leaf take 33.7 ps, with 27 ps more of wire to the pin.
The macro was clocked at 286 ps against 216 ps for the flops that write it,
with 50 ps of hold to meet. The same leaf clocks the ``in_data`` capture
flops, and input hold counts from the mean clock arrival of the registers.
Those flops sit under the north branch of the tree, which arrives later at
every level, so they were clocked at 269.7 ps (late, at FF) against the
209.0 ps from which the input is launched, and each bit took four to six
hold buffers.

The fixes are in ``flow/cts.tcl``, behind settings that only the lane
gives. ``MACRO_CLOCK_BUFFERS=parent`` gives each macro clock pin a
``BUFx12`` of its own at the pin, fed from the net above the leaf, so no
flop shares the macro's load. ``PORT_CLOCK_LIFT=5`` puts the flops that
capture an input port within two cells on a leaf buffer of their own fed
two levels higher, when their clock is more than 5 ps after the mean at FF
(129 of 171 such flops in run B, on 19 new leaves). The macro buffers alone
(run A) took the hold buffers to 2,046 and the window macro's misses to
-31.5 ps. Both together (run B) took them to 1,623. The largest group left
is the scan chains: 697 hold buffers serve ``SI`` pins, where a chain steps
between leaves of different arrival.

Lane grid
---------

Sign-off's ``ir`` check had found 1.08% on VDD at the descriptor macro and
0.78% on VSS at the window macro. The check feeds each macro's current in
at its centre, and the two 64x64 macros had one or two strap pairs over
them. ``flow/pdn_rxc_lane.tcl`` now adds two strap pairs between each pair
of main straps over the window and descriptor macros
(``NORTH_STRAP_PITCH=1.8``), six pairs in all, as core straps, so they are
supply pins. A macro grid with M5 stripes of its own made pdngen cut the
core straps over the macros and left the macros' M4 stripes unconnected
(``check_power_grid``: PSM-0038 on every stripe of both macros, PSM-0069).

``analyze_power_grid`` on the placed lane at TT, with the straps as sources
and the macros' Liberty power (not sign-off's added 2 to 3 mW):

================================ ========== ==========
node                             before     after
================================ ========== ==========
descriptor macro, VDD            5.64 mV    1.97 mV
window macro, VSS                4.10 mV    1.38 mV
================================ ========== ==========

The before figure at the descriptor, scaled by sign-off's added power
(7.85 against 5.85 mW), is 7.56 mV, which matches sign-off's 7.54 mV. The
after figure scales to 2.6 mV (0.38%). In the same sign-off run the third
worst VDD node was a cluster of clock leaf buffers at x = 22.7 um,
y = 53.7 um at 3.97 mV (0.57%), which the north straps do not reach. It is
still open. Sign-off's ``ir`` check has not run on the new grid, since no
final database was made.

Routing
-------

The lane holds back 45% of M2 and 30% of M3 and only 10% of M5 in global
routing (``ROUTE_LAYER_ADJUSTMENTS``, 20% on M4 as before). Most of the
first pass's detailed-route markers were on M2 (7,638 end-of-line
keep-outs, 4,010 shorts and 4,591 rechecks of 38,239), spread over the
core rather than at the macros (106 of them at the north macros and 506 in
the reorder row's band).

================ ============ ============ ============
layer            third pass   run A        run B
================ ============ ============ ============
M2               307,621      233,638      240,240
M3               448,777      440,212      445,350
M4               241,144      313,027      295,593
M5               104,459      160,562      137,109
wire length      772,689 um   804,448 um   790,521 um
overflow         0            0            0
================ ============ ============ ============

The figures are the first route's demand from the stage log (``GRT-0018``
and the usage table).

Change order A path
-------------------

The plan wants at least 60 ps of setup slack into the column-update enable
(``u_back.u_assembler.g_count*.u_count_gate.enable``). It was measured at
each stage with the selection of ``scripts/eco_a_provision.tcl`` on the
stage's database and estimate, slow corner.

=========== ============== ============== ================================
stage       third pass     run B          worst path
=========== ============== ============== ================================
place       +174.7 ps      +120.5 ps      ``u_back.head_data[42]`` to the
                                          count gate's ``ENA``
cts         -3.7 ps        -17.6 ps       ``head_data[42]`` or ``[43]``
grt         -32.1 ps       -7.0 ps        ``head_data[42]`` or ``[43]``
=========== ============== ============== ================================

The enable loses about 180 ps between placement and the tree, because the
count gate's clock pin stands high in the tree: in the third pass it is
reached at 268.3 ps against 424.5 ps at the ``head_data[43]`` flop that
feeds it, and the gate needs 78.8 ps of setup. The release-stall term (from
``stg_space``, ``asm_hold``, ``rel_hold`` and ``r_beats``) had +5.5 ps
placed, -2.3 ps after the tree and -27.1 ps after global routing in the
third pass, and +17.9, -6.9 and +1.7 ps in run B; its worst path ends at
``count_released[31]``. Neither path has
its 60 ps after the tree, and nothing in this pass aimed at them.

Results by stage
----------------

Utilization is cells, taps and macros over the core, as the level targets
count it. Hold buffers are counted by name (``hold*``) in each database.

========== ===== ======== ========= ========= ======== ======= ============ =================== ===============================
run        stage WNS (ps) TNS (ps)  hold (ps) overflow util.   hold buffers router violations   wall time
========== ===== ======== ========= ========= ======== ======= ============ =================== ===============================
third pass place -9.9     -256.1    -6.3      not run  46%     0            not run             75 s
third pass cts   -36.4    -4,575.8  +7.3      not run  50%     2,184        not run             330 s
third pass grt   -320.5   -30,269.3 -73.8     0        50%     3,029        not run             1,082 s
first pass route                                                            38,239 after pass 0 2,161 s a pass, 3 h 52 min to 0
run A      place -9.9     -256.1    -6.3      not run  46%     0            not run             307 s
run A      cts   -36.4    -4,520.7  +7.3      not run  49%     2,046        not run             1,209 s
run A      grt   stopped  not run   not run   0        not run not run      not run             30 min
run B      place -24.5    -1,741.3  -6.2      not run  46%     0            not run             269 s
run B      cts   -56.7    -14,022.3 +8.4      not run  49%     1,623        not run             658 s
run B      grt   -237.6   -26,163.2 -12.1     0        50%     2,313        not run             2,051 s
========== ===== ======== ========= ========= ======== ======= ============ =================== ===============================

Run A's global route was stopped in its repair on the routes, which had
begun at -425.5 ps; its overflow is that of the first route.

The wall times of runs A to C are from ``logs/times.txt`` on a machine
shared with three to five other OpenROAD and Yosys runs, so they are not
comparable with the third pass's.

What was not done
-----------------

- No detailed route was started. Setup at global routing missed by far more
  than the 20 ps that the flow asks for, so the first detailed pass's
  violation count and time, and the whole route's time, were not measured
  on the new layer settings. Finding 3 is judged at global routing only.
- The utilization target (46% +/- 2) is still missed: 49% after the tree
  and 50% after global routing. The hold buffers fell by 561 after the tree
  and 716 after global routing, but setup repair grew by about as much.
- Sign-off did not run on this pass: there is no final database, so the
  ``ir``, ``drc`` and ``routing`` checks of the new grid and layer settings
  are open. The drop figures above are OpenROAD's ``analyze_power_grid``,
  not sign-off's.
- The strip made placement 15 ps worse (-24.5 against -9.9 ps) and the
  tree 20 ps worse, on assembler and output-queue paths away from the
  strip. Whether that is the strip or the placer's variation from one
  floorplan to the next was not separated.
- Run C (``-critical_nets_percentage 10``) was stopped after its first
  route, which equalled run B's, so it has no row in the table.
- The strip behind the reorder row halved the worst detours but did not
  remove them, and the slack lost after the repair on the routes is still
  lost (-77.3 to -237.6 ps in run B).
- The scan chains' hold (697 hold buffers on ``SI`` in run B), the clock
  leaf hotspot at 0.57% drop and the column-update enable's slack after the
  tree were found and not worked.
- ``make lane-final`` with these settings was not run. It starts from the
  current ``rxc_lane_SYNTH_ENV``, which has changed during this pass
  (``SYNTH_KEEPDC=1``), so its netlist differs from the one used here.
