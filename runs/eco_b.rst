Change order B on the routed top
================================

Change order B lets a lane whose staging fill reaches a 4-bit high-water mark
win the next grant of the egress arbiter. The rule is in doc/interface.rst
(section Change order B) and in the model (``egress_order`` in the patched
``tb/rxc_ref_pkg.sv``). The mark is ``EGRESS_CONTROL[7:4]``, reset 0, which
keeps the base round robin. A lane is above a mark M when its published and
started record counts, each divided by 4, differ by M or more. While a lane
is above it, every other grant searches from the lowest lane above the mark
and leaves the round-robin pointer alone, so a requester waits at most 10
grants (5 in the base).

The RTL change (``eco/change_b.patch``) adds the mark, four registered
comparisons and the alternation flag to ``rxc_egress``, a jump input to
``rxc_arbiter`` (tied off in ``rxc_config``), and the group difference as a
staging output. ``flow/eco_rxc_top.tcl`` puts the same logic into the fourth
pass's routed top (``build/rxc_top/final.odb``, read only). The cells come
from ``eco/change_b_cone.sv``, which restates the change on the nets of the
frozen netlist (``make build/eco_top/cone.v``). That netlist has no binary
published count, so the cone takes bits 6 to 2 from the XNOR chain that
converts the Gray count for ``flush_target``. The script finds each node by
its synchronizer input and fails if one is missing.

Size
----

We first tried the exact fill (P - S of at least 4M) with a line-ready term.
The area mapping gave 216 cells, 193 without the line-ready term and still
172 with the subtraction folded. Rounding both counts to groups of four
brought it to 146 cells, and this is the rule we kept. The line-ready term
was dropped because the mark matters only while ``tx_credit`` limits the
egress, and then every line is ready at its grant.

========================================= ==========================================
figure                                    value (``make eco-top ECO_TOP_OUT=build/eco_b THREADS=1``)
========================================= ==========================================
cells added                               146, of which 9 scan flops (``SDFHx1``)
logic cells                               137 (26 INVx1, 25 XNOR2, 20 MAJ, 18 AO21, 18 OA21, ...)
cells moved                               0 of 46,317 (fill and taps aside)
added and moved against 2%                146 of 926
new cells' distance from the pointer      at most 4.5 um after legalization
nets rerouted                             219
fill placed again                         169,142 cells
========================================= ==========================================

The new flops sit on the pointer's clock leaf (``clknet_leaf_14_host_clk_regs``)
and on its host_clk chain, between ``u_egress.u_arbiter.above_last[1]`` and
``u_staging0.slot_filled[0]``. Every placed cell was locked during
legalization, so only the new cells moved.

Timing on the arbiter's paths
-----------------------------

The script reports the pointer's paths on the fourth pass's extraction
(``build/rxc_top/final.spef``) before the edit, setup at SS and hold at FF:
-0.39 ps from the pointer, +303.62 ps into it and +10.90 ps of hold from it.
Its own figures after the ECO come from the extraction that follows the
detailed route, which had not finished (see below). For a before-and-after
on one footing we ran a probe (``build/eco_b/probe/estimate.tcl``, not kept
in the repository) that reads each database at SS alone and estimates every
net from placement:

=============================== =========== ==========================
paths, SS, placement estimate   final.odb   eco_grt.odb (after the ECO)
=============================== =========== ==========================
setup from the pointer          +123.14 ps  +75.00 ps
setup into the pointer          +295.33 ps  +233.46 ps
hold from the pointer           +36.21 ps   +42.52 ps
setup from the new flops                    -31.25 ps
setup into the new flops                    +62.45 ps
hold into the new flops                     -28.78 ps
=============================== =========== ==========================

The estimate is kinder than the extraction (+123 against -0.4 ps from the
pointer), so the after column is an estimate and only the differences mean
much. The ECO takes 48 ps from the pointer's paths. The worst new path runs
from ``u_egress.above_mark[0]`` through five cone cells (190 ps) into the
grant logic and on to ``tx_data[499]``, where it misses by 31 ps. The hold
miss into the new flops is at SS in the probe, which has no FF corner. No
repair was run on either.

Route
-----

``global_route -start_incremental`` and ``-end_incremental`` routed the 219
changed nets without a message, and ``build/eco_b/eco_grt.odb`` was written.
The detailed route (one iteration, ``ECO_ROUTE_ITERATIONS`` unset) works over
the whole die, because the start still holds the fourth pass's 10,373
violations. Its log read ``Completing 10% with 594 violations`` after
12 minutes on one thread, so the pass needs about two hours, and it was still
running when this record was written. ``eco.odb``, ``eco.def``, ``eco.v``,
``eco.spef`` and ``reports/eco_timing.txt`` in ``build/eco_b`` come from that
run once it ends.

Bench
-----

``make eco-top-sim`` builds the patched tree on Verilator and runs all 11
runs. Every run passes, the new ``priority`` run in 3.3 s. ``signoff run -j
1 signoff/rxc_top_eco.toml --only design,bench --out build/eco_b/so_bench``
gave:

::

  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        15 of 15 items passed, 171 s
  figures: ... bench_priority_round_robin_lane0_of_8=2 bench_priority_mark_lane0_of_8=5 ...
  SIGNOFF PARTIAL rxc_top_eco (not signed off): 2 passed

``make eco-top-cases`` runs the priority run on the base RTL and on each
bad case in ``tests/cases/eco_b_*.patch``. It failed on all six:

=============================== ===================================================
input                           first error
=============================== ===================================================
base RTL, patched bench         lane 0 above mark 1: order 0123012301230123..., expected 0001020300010203...
``eco_b_highest_lane``          the order with lanes 1 and 3 above mark 2
``eco_b_host_reset_keeps_mark`` ``EGRESS_CONTROL`` after a host reset
``eco_b_mark_reset_one``        ``EGRESS_CONTROL`` at reset read 0x11, and the mark 0 order
``eco_b_no_alternation``        lane 0 above mark 1: 0000000000000000..., expected 0001020300010203...
``eco_b_pointer_moves``         lane 0 above mark 1: 0101010102020202..., expected 0001020300010203...
=============================== ===================================================

``make eco-top-both`` applies ``eco/change_a.patch`` and then this patch to
one copy without fuzz, and each applies alone.

Not run
-------

- Sign-off beyond design and bench: equivalence, the register proof against
  the patched RTL, gate-level simulation, frozen, crossings, timing, routing,
  DRC and LVS on ``build/eco_b/eco.odb``. The ECO's cell count in
  ``signoff/rxc_top_eco.toml`` is a goal that only a run with frozen can
  judge.
- The scan shift bench on the ECO netlist. The host chain is 9 flops longer
  and its listing is not regenerated.
- Coverage and mutants of the patched RTL.
- Hold repair and buffering of the new nets. The cone's input on
  ``host_reset_n`` joins the root net of that flop's buffer tree.

Tenth pass
----------

``runs/tenth_pass.rst`` routes this ECO in detail on the repaired top and
runs the sign-off checks above. The gate-level priority run fails on the ECO
netlist (the lanes are granted in plain round-robin order with lane 0 above
mark 1, where the rule gives it every other grant), and the register proof
against the patched RTL finds 691 registers differing. The cause: the frozen
arbiter has no start bit for lane 0, so a priority search from lane 0 began
at lane 1. With the cone mended the second run passes the priority run at
gate level and the register proof.
