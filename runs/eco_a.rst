Change order A: release stall on the next fragment's beat count
===============================================================

Change order A lets a lane release its next fragment while staging space is
at least that fragment's beat count, where the base design waits for 8
entries (doc/interface.rst, Change order A). The change is carried by
``eco/change_a.patch`` on the frozen tree, and ``make eco-a-tree`` copies
``rtl/``, ``tb/`` and ``designs/`` to ``build/eco_a/tree`` and applies it
without fuzz. The frozen RTL, scripts and databases are unchanged. Setup is
at SS and hold at FF. Every path through a register file rests on its
typical-only view, so every timing figure here is an estimate.

RTL, model and bench
--------------------

In ``rxc_release`` the threshold ``stg_space < RELEASE_THRESHOLD`` becomes
``stg_space < {4'd0, r_beats}``, both for the release decision and for
``sts_stall``. ``r_beats`` already sits in a flop at the decision, so the
term compares two flops. ``RELEASE_THRESHOLD`` leaves ``rxc_pkg``. The
reference model gained ``release_floor`` (in the base tree it returns 8,
and the patch makes it return the beat count, capped at the 128 staging
entries).

The bench run ``stall`` was added to ``tb/rxc_top_tb.sv`` in the base tree,
with ``release_floor`` in ``tb/rxc_ref_pkg.sv``. Nothing else in the bench
changed, and the base sign-off list in ``designs/rxc_lane.json`` does not
name the run. It fills lane 2's staging to 4 entries of space with the
egress off and then sends a 4-beat fragment and, in a second pass, a 5-beat
fragment. ``make eco-a-sim`` builds three benches on Verilator and judges
each run by its verdict and both figures.

========================================== ========= ============== ============ ==========
bench                                      verdict   4 beats at 4   5 beats at 4 outcome
========================================== ========= ============== ============ ==========
base RTL, base model                       PASS      held           held         expected
changed RTL, changed model                 PASS      released       held         expected
changed RTL, base model (bad case)         FAIL      released       held         expected
ECO netlist, changed model                 PASS      released       held         expected
========================================== ========= ============== ============ ==========

In every held case ``sts_stall[2]`` was high in 64 of 64 cycles, and in the
released case in 0. The ECO netlist is ``build/eco_a/eco.v`` of the
global-routed database below, four copies of it in the patched top's RTL
with cell models from the kit's Liberty (``make eco-a-gates``, about 20
minutes to build at one thread). The other ten runs pass on it as well,
each started by hand on that build. Verilator starts every flop at zero
there, and the random starts of sign-off's gate-level check were not run.

The bad case is ``tests/cases/eco_a_base_floor.patch``, which puts the
threshold of 8 back into the changed model. It fails with ``lane 2 released
the 4-beat fragment at 4 entries of staging space``. The patch check of
``make eco-a-tree`` fails on ``tests/cases/eco_a_stale_context.patch``, whose
``rxc_release`` hunk has one context line that the RTL does not hold
(``make eco-a-tree ECO_A=build/eco_a/stale_check
ECO_A_PATCH=tests/cases/eco_a_stale_context.patch`` exits with ``does not
apply cleanly``).

``signoff run signoff/rxc_lane_eco.toml --only design,bench --out
build/eco_a/so_bench -j 1`` on the patched tree (11 runs):

::

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        14 of 14 items passed, 132 s
    figures: bench_lane_frags_per_kcycle=1000 bench_credit_return_cycles=8 bench_column_rotation_frags_per_kcycle=999 bench_stall_between_released=1 bench_stall_short_released=0
    SIGNOFF PARTIAL rxc_lane-eco_a (not signed off): 2 passed

``make eco-a-synth`` synthesized the patched tree with ``flow/synth.tcl``:
59,806 cells and 15,302 flops, against 59,301 and 15,264 for the base RTL
with the same script (``build/eco_a/base_synth``). Three of the 38 new flops
are ``stg_space[2:0]``. The other 35 are registers that the base synthesis
removed and this one keeps (``close_column[1]``, ``s1_column[1]`` to
``s3_column[1]`` of the window, 16 ``emit_next_line`` and
``emit_spill_line`` bits and others), which was not looked into.

ECO on the routed lane
----------------------

``flow/eco_rxc_lane.tcl`` (``make eco-a-layout``) starts from
``build/rxc_lane/final.odb`` and its ``final.spef``, the first pass's
layout. It only reads them and writes into ``build/eco_a``. The old
database's names match the present RTL on every net the change touches
(``stg_space``, ``r_beats``, ``free_entries``, ``held``, ``presented``,
``out_valid``, ``reset_n``). It lacks ``stg_space[2:0]`` because the base
compares ``stg_space`` with 8 and synthesis dropped the low bits. Its
netlist also comes from the synthesis that recoded the output queue's state
machine, so it differs from today's base synthesis elsewhere.

The script maps the ECO logic on its own with Yosys (the low three bits of
the output queue's space subtraction, and the compare against the beat
count) and adds it to the database.

================================ =====================================================
change                           cells
================================ =====================================================
added                            72 logic cells and 3 flops (``stg_space[0]$_SDFF_PP0_``
                                 to ``[2]``), 75 in all
removed                          ``_69508_`` (the AND5 that compared stg_space[7:3]
                                 with zero) and ``place5717`` (its buffer)
moved                            none; every other cell is LOCKED while
                                 ``detailed_placement`` legalizes the new ones
fill                             611 fill and decap cells taken out beside the two
                                 spots, 558 put back (``ECO_A_FILL_*``)
nets changed                     38 (their wires destroyed before
                                 ``global_route -end_incremental``)
================================ =====================================================

The 77 cells added or removed are 0.12% of the lane's 66,673 cells (fill
and taps aside), against 2% (1,333). The new flops take
``clknet_leaf_292_core_clk_regs``, the leaf of ``stg_space[3]``, and its
scan enable, and sit in its chain between ``stg_space[3]`` and
``u_back.u_assembler.write_validity_to[8]``. Their reset comes from
``net7028``, the nearest buffer of ``reset_n``'s tree, 53 um away. The
legalizer moved no new cell more than 3.4 um from its spot.

Timing
^^^^^^

The start was timed twice, on its extracted parasitics and on the
estimate from its global routes, because the changed nets have global
routes only (next section). Only the last two columns compare like with
like.

================================== =============== =============== ===============
setup at SS (ps)                   start, SPEF     start, global   ECO, global
                                                   routes          routes
================================== =============== =============== ===============
through the release-stall term     +39.6           +29.1           -172.0
into the column-update enables     +5.2            -20.4           -20.4
lane worst                         -78.3           -70.1           -172.0
lane total                         -13,713.4       -17,168.8       -20,117.4
hold at FF, worst                  -11.1           -9.5            -9.5
================================== =============== =============== ===============

The base design has +39.6 ps on the path through the release-stall term,
where the plan asks for at least 60 ps. That path runs from
``stg_space[5]`` through the AND5, the release decision and the increment
of ``count_released`` to ``count_released[30]``. The column-update enables
have +5.2 ps on a path from ``u_back.head_data[43]``, which the release
term does not reach.

Three placements of the compare were tried at global routing:

- beside the stg_space flops, driving the old buffer, with the r_beats
  bits running 110 um unbuffered: the first try, taken to the detailed
  route below and not timed at global routing;
- beside the release engine's load of the term, with the old buffer
  removed: -172.0 ps through the term, the lane's worst path;
- beside the stg_space flops with a BUFx4 a bit at the r_beats flops:
  -249.1 ps. There the compare itself takes 155 ps in five levels (OA211,
  AO21, OA21, AO221, AND4), and r_beats is clocked 50 ps after stg_space.

The second is kept, and its figures are in the table. Its worst path now
starts at the new ``stg_space[0]``, whose SDFHx1 output drives 16.8 fF of
wire to the compare (133.5 ps, 167 ps slew), and the compare adds five
levels before ``_69509_``. Buffers at the stg_space flops would take back
part of the wire, but any compare of more than the old single gate costs
the term its 29 to 40 ps of slack. The change order cannot close on this
layout without restructuring the term, for example with a one-hot copy of
the beat count registered beside ``r_beats``.

Routing
^^^^^^^

The first try ran ``detailed_route -droute_end_iter 1`` at one thread. Pin
access and track assignment took the whole design (5,657 pins, 690 unique
instance patterns, 795,311 guides), and the first iteration reported 10%
with 0 violations. The router then stopped on an untouched net:

::

    [ERROR DRT-1231] Pin out_data\[107\]$_SDFFCE_PN0P_/D does not have access point

The run was stopped at 1 h 10 min, at 19.9 GB, with 9 GB left free on the
machine. The database kept here is therefore the one at global routing
(``build/eco_a/eco_grt.odb``, ``eco_grt.def`` and ``eco.v``, with
``ECO_A_DETAILED_ROUTE=0``). The next try should destroy the wires of the
nets that DRT-1231 names and route again, with more threads and memory.

Sign-off of the global-routed database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/rxc_lane_eco.toml --only
design,bench,frozen,placement,goals -D layout=eco_grt --out
build/eco_a/so_eco_grt -j 1`` judged ``eco_grt.odb`` against the start:

::

    PASS  placement    4 of 4 items passed, 37 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  frozen       7 of 7 items passed, 132 s
            note: clock_tree: frozen.except allows 3 changes
            note: placement: frozen.except allows 2 changes
    PASS  bench        14 of 14 items passed, 188 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... bench_stall_between_released=1 bench_stall_short_released=0 die_area_um2=29768 core_area_um2=28147 cell_area_um2=11219 eco_changed_pct=0.11249
    SIGNOFF PARTIAL rxc_lane-eco_a (not signed off): 5 passed

The frozen check counted 75 cells added, 2 removed, none resized or moved
and 33 nets rerouted. An earlier run of it failed on an exception for the
fill cells (``FILLER_*``) that matched no change, since fill is not counted,
and the exception was taken out.

Not run
-------

- The detailed route of the changed nets (above), extraction after the
  change, and therefore ``eco.odb``, ``eco.def``, ``eco.spef`` and a GDS.
- The other sign-off checks on the ECO (equiv, rtl, gatesim, coverage,
  mutants, timing, routing and the rest of layout, decks).
- The scan listing: the chain that holds ``stg_space[3]`` grows by three
  flops and the lane's listing was not written again.
- The stall run on the resynthesized netlist of the patched tree.

Tenth pass
----------

``runs/tenth_pass.rst`` rebuilds this ECO beside the release engine (78
cells, the threshold gate kept), routes it in detail and runs sign-off on it
in full: equivalence, the register proof, the stall run at gate level and
frozen pass; the release-stall term misses setup by 75.3 ps.
