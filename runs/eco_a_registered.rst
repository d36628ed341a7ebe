Change order A: the release-stall term registered
=================================================

On the tenth pass's routed ECO the release-stall term missed setup at SS by
75.3 ps. Its compare read ``stg_space`` and ``r_beats`` straight from their
flops, whose outputs arrive at 470 to 591 ps, and took five gate levels
where about 50 to 80 ps were left before the throttle needed the term
(eleventh pass record, "Change order A's term"). This run loads the term
into a register one cycle early, from the next values of both operands, so
that it leaves a flop at the clock edge. Setup is at SS and hold at FF, and
every path through a register file rests on its typical-only view, so all
timing figures here are estimates. Every run below was made with
``ECO_A=`` set to a build folder outside the repository.

RTL and bench
-------------

``eco/change_a.patch`` now changes four more files. The output queue hands
on the space's next value in place of its register, and the release engine
keeps the compare as a register of its own.

========================= ===================== ===============================================
name                      module                change
========================= ===================== ===============================================
``stg_space_next[7:0]``   ``rxc_output_queue``  new output, the value ``stg_space`` would load:
                                                0 in reset or for a negative space; carried
                                                through ``rxc_lane_back``, ``rxc_lane`` and
                                                ``rxc_lane_front`` in place of ``stg_space``
``stg_space``             ``rxc_output_queue``  register and port removed, nothing reads them
``r_beats_next[3:0]``     ``rxc_release``       next value of ``r_beats``, 0 in reset
``short_space``           ``rxc_release``       register, loads ``stg_space_next <
                                                {4'd0, r_beats_next}``; no reset of its own
========================= ===================== ===============================================

Both next values are 0 in reset, so the register clears with them and
holds the tenth pass's combinational term in every cycle after the first
reset edge. ``throttle`` and ``sts_stall`` read it as before.

``make eco-a-sim`` on the new patch:

::

    eco-a: base RTL and model             PASS, released between 0, short 0 (expected)
    eco-a: changed RTL and model          PASS, released between 1, short 0 (expected)
    eco-a: changed RTL with the base model FAIL, released between 1, short 0 (expected)
      ERROR 731297: lane 2 released the 4-beat fragment at 4 entries of staging space

The other ten runs of the bench (``workload`` to ``flush``) were started by
hand on the changed RTL's build, and each ends with ``BENCH PASS``.
Synthesis of the patched tree (``make eco-a-synth``) gives 59,859 cells and
15,295 flops, among them ``u_front.u_release.short_space$_DFF_P_`` and no
``stg_space`` flop. The ``r_beats`` flops come out as ``$_DFF_P_`` where
the base netlist has ``$_SDFFE_PN0P_``, and sign-off's register proof
matches them all the same (below).

ECO
---

The first registered trial kept the compare beside ``stg_space[3]`` and fed
it the D nets of the base's ``stg_space[7:3]`` flops. Those nets come at
1,234 ps on the global routes, and the two gates after them (``OR4x1``,
``AOI211x1``) brought the register's D to 1,306 ps against 1,279 ps
required: -26.4 ps. The base maps the subtraction in 19 gate levels from
the output queue's flops to those nets.

So ``flow/eco_rxc_lane.tcl`` now maps the space again from the output
queue's flops, with abc given a 250 ps target so that it maps for speed.
That cone stands beside ``stg_space[3]`` and hands six nets to the compare
behind a ``BUFx4f`` each: the low four bits of the next space, whether the
bits above them are zero, and whether the next space is cleared. The
compare reads the D nets of ``r_beats`` beside the release engine, where
the register and an ``INVx3`` for its QN stand too.

=============================== ===================================================
change                          cells
=============================== ===================================================
added beside ``stg_space[3]``   67 logic cells of the subtraction and 6 ``BUFx4f``
added beside the release        10 logic cells of the compare, the register
engine                          (``SDFHx1``) and its inverter
added in all                    85, of them 1 flop (78 and 3 on the tenth pass)
removed, moved                  none
register's clock and scan       ``rel_data[104]``'s leaf and scan enable, 3.8 um
                                away; the chain runs ``rel_data[104]``,
                                ``short_space``, ``asm_hold``
routed nets changed             29
fill taken out                  585 near the two spots
=============================== ===================================================

The 85 cells are 0.13% of the lane's 66,988 instances (fill and taps
aside). The legalizer moved no new cell more than 3.3 um from its spot. The
release engine's two loads of the old term (``_069640_/C``, ``_098546_/B``)
moved to the inverter's net. The threshold gate ``_069639_``, its buffer
and the ``stg_space[7:3]`` flops stay in place, unread, so that no base
cell or clock sink moves.

Timing
^^^^^^

Trials at global route, each ``ECO_DETAILED_ROUTE=0`` on the same start
(``build/rxc_lane/final.odb``, the ninth pass's lane):

=============================================================== ========== ==========
trial                                                           term (ps)  register's
                                                                           D (ps)
=============================================================== ========== ==========
tenth pass, compare of the flops' outputs (78 cells)            -39.7
register beside ``stg_space[3]`` on the base's D nets (76)      +104.4     -26.4
subtraction mapped again, compare and register beside the       +147.9     +125.5
release engine (85, kept)
as above with ``ECO_A_LATE_ENABLE=1`` (114)                     +151.3     +132.7
=============================================================== ========== ==========

The late enable still builds on the new term, but it gains nothing that is
needed, so it stays off. The routed run of the kept layout (``make
eco-a-layout ECO_A_THREADS=4``), timed on its own extraction, against the
tenth pass's ECO:

=================================== =========== =========== =========== ===========
setup at SS (ps)                    tenth pass, tenth pass, registered, registered,
                                    global      extracted   global      extracted
                                    routes                  routes
=================================== =========== =========== =========== ===========
through the release-stall term      -39.7       -75.3       +147.9      +125.4
into the release-stall register                             +125.5      +124.6
into the column-update enables      +53.5       +61.8       +53.5       +61.4
lane worst                          -39.7       -75.3       -37.6       -33.5
lane total                          -5,832.4    -3,619.0    -5,597.7    -3,052.4
hold at FF, worst                   -28.3       +8.2        -28.3       +8.2
hold into the release-stall                                 +83.4       +81.6
register
=================================== =========== =========== =========== ===========

The start itself gives -37.6 ps on its global routes and -33.4 ps on its
SPEF, so after the route the lane's worst path is the base's again:
``u_back.u_assembler.bit_offset[3]`` to ``write_validity_data[26]`` at
-33.5 ps. The term's worst path now runs from the register into
``count_released[26]``:

::

    403.32 ^ u_front.u_release.short_space$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    486.02 ^ u_front.u_release.short_space$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    497.47 v eco_a_short_space_inv/Y (INVx3_ASAP7_75t_L)
    530.66 v _069640_/Y (OR3x1_ASAP7_75t_SL)
    ...
    125.41 slack (MET)

So the term reaches the throttle at 497 ps, where the tenth pass's compare
had to be done by about 622 ps. The register's D path starts at
``out_valid``, runs 11 levels of the new subtraction to ``high_zero``, its
buffer and two compare gates, and arrives at 1,149 ps against 1,274 ps
required. As a side gain the D nets of ``r_beats`` now arrive at 938 to
950 ps (slack +325 to +336 ps), since the release decision no longer waits
for a compare; on the tenth pass's layout they came at 1,042 to 1,080 ps.

Routing
^^^^^^^

The stage took 8,442 s at four threads, of which the detailed route's two
passes (``ECO_A_ROUTE_ITERATIONS=1``) took 2 h 10 min. The router reported
a peak of 29.6 GB. It did not stop on a pin without access this time. As on
the tenth pass it re-examines the whole lane in its first pass and meets the
base route's violations again:

=========================== ============== ==============
router violations           tenth pass     registered
=========================== ============== ==============
after pass 0                2,301          2,285
after pass 1                1,945          1,961
metal spacing               1,537          1,537
end-of-line keep-out        189            201
shorts                      129            130
cut spacing                 48             48
end-of-line spacing         40             42
cut shorts                  2              3
=========================== ============== ==============

The base route itself has 689. Sign-off's frozen check counts 28 nets
rerouted on the global-routed database and 747 on the routed one. The ECO
changed 29 nets, so most of the 747 are nets whose wires the router's two
passes reworked although the ECO did not touch them.

Checks on the new layout
^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/rxc_lane_eco.toml -D eco=FOLDER``, where FOLDER is
the build folder (the configuration now takes it as a variable, with
``build/eco_a`` as before by default):

=============================================== ======================================
checks, database                                result
=============================================== ======================================
``--only equiv,frozen -D layout=eco_grt``       equiv 6 of 6 (15,295 of 15,295
                                                registers' next states), frozen 7 of 7
``--only rtl,design -D layout=eco_grt``         rtl 6 of 6, design 14 of 14
``--only placement,equiv,frozen,goals``         placement 4 of 4, equiv 6 of 6, frozen
                                                7 of 7; goals failed for want of the
                                                bench's figures, which the run left out
``--only bench,placement,frozen,goals``         bench 14 of 14, placement 4 of 4,
                                                frozen 7 of 7, goals 4 of 4
                                                (``eco_changed_pct`` 0.127)
=============================================== ======================================

Both proofs list ``stg_space[3]`` to ``stg_space[7]`` as only in the final
netlist. Those are the unread base flops named above, and the proofs pass
with them.

``make eco-a-gates`` built the stall run on this run's ECO netlist (1,030 s
at one thread) and gives ``PASS, released between 1, short 0``; the 4-beat
fragment went at 4 entries of space with ``sts_stall[2]`` low in 0 of 64
cycles, and the 5-beat one was held in 64 of 64. The other ten runs,
started by hand on that build, each end with ``BENCH PASS``.

Not run
-------

- The other sign-off checks on the routed ECO, among them routing, drc,
  lvs, slack, clocks and ir, and gatesim's random starts. The pending row
  ``rxc_lane_eco:slack`` still gives the tenth pass's -75.3 ps until a whole
  run is recorded. A whole run followed on this layout, recorded in the
  twelfth pass's record (``runs/twelfth_pass.rst``).
- A detailed route confined to the changed nets. The change order asks
  for incremental routing of the touched nets only, and this route, like
  the tenth pass's, reworked 747 nets.
- A routed run with ``ECO_A_LATE_ENABLE=1``.
- The scan listing: the chain that holds ``rel_data[104]`` grows by one
  flop, and the lane's listing was not written again.
- The lane views for the top and a GDS of this layout.
- ``build/eco_a`` still holds the tenth pass's ECO. It no longer matches the
  patch or the script, so sign-off with the default folder judges an old
  build until ``make eco-a-layout`` runs there again.
