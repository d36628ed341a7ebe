Second pass: the top to GDS, sign-off on both levels
====================================================

This pass took the top to a final database and GDS, ran a whole
``signoff run`` on the lane and on the top (the top's was killed for memory
before it ended), flat timing on both levels' extracted netlists, the scan
shift bench on both final netlists, and the level targets. The RTL is that of the freeze
(``e378ebc``). Setup is at SS and hold at FF. Every path through a register
file rests on its typical-only view, so every timing and power figure here is
an estimate.

Changes to the flow
-------------------

- ``final.tcl`` renames every instance whose name a net shares (suffix
  ``_cell``). The floorplan's tie cells for the register files' write masks
  were named like their nets, and Yosys refused the lane's netlist
  (``Failed to detect width for identifier
  \u_front.u_descriptors.u_macro_tielo``). The lane's final stage renamed 12.
- The top's stacks from the M8 mesh down to the M5 straps have at most four
  rows of cuts, so their M6 pads are 0.288 um tall instead of 1.536 um.
- The top's tree balances each lane's clock pin to the midpoint of the lane's
  least and greatest register insertion (368.3 ps rise at SS), from a
  run-time copy of the lane's views, instead of the greatest (443.9 ps).
- The lane's two low address bits, which select no register, are listed as
  unread inputs in ``signoff/rxc_lane.toml``.

Tried and not kept: the top's holding buffers set out above their lanes
(``runs/top_setout.rst``), and continuing the lane's detailed route from its
routed database (``doc/flow.rst``, Routing).

Lane
----

The lane's layout is the first pass's: stages up to the detailed route of
one pass were not run again, since the script changes since then touch only
the top's views and the final stage. A converging detailed route from
``7_grt.odb`` was started (8 threads) and stopped after 1 h 38 min in its
third pass (38,239, then 7,610 violations), to leave the machine to the top:
the lane's drop and register checks below need a new grid and a new
synthesis, and so a new route, anyway. The final stage, GDS and views were
made again with the renamed tie cells, and a whole run of sign-off followed
(``signoff run signoff/rxc_lane.toml -j 6 --record``, 6 threads beside the
top's flow, 24 minutes):

============= ========= ==================================================================
check         verdict   figure
============= ========= ==================================================================
lock, design, pass      bench 13 of 13, coverage 3 of 3, mutants 2 of 2 (the bars),
bench,                  size, placement, macros, grid, corners, sdc, constrained and
coverage,               exceptions
mutants and
the rest
gatesim       pass      20 of 20 items (failed in the first pass on the tie cells' names)
equiv         pass      6 of 6 items
structure     pass      with cfg_addr[1:0] listed as unread
crossings     pass      2 of 2 items
power         pass      101.46 mW on the bench's workload, twice the plan's 50 mW
parasitics    pass      every loaded net extracted
rtl           open      2,938 of 15,285 registers' next states not proved; 169 of 169 outputs
                        and every register's clock and reset proved
ir            open      VDD 1.08% (7.54 mV at the descriptor macro), VSS 0.78% (5.47 mV at
                        the window macro), against 0.5%
slack         open      -78.3 ps setup (func, SS), -11.1 ps hold (FF, both modes)
clocks        open      clock slew 125.3 ps at TT against 60 ps, 29 of 15,272 pins
electrical    open      169 pins over 320 ps of slew at SS
routing       open      27 of 31 rule items fail after one detailed pass
drc           open      8 of 11 rules fail
lvs           open      1,973 shorts
record        written   ``runs/signoff.csv``, 15 figures
============= ========= ==================================================================

The rtl check's ``points.txt`` shows where the proof stops. The RTL's
``active_stream`` in the output queue has 2 bits; synthesis recoded it as a
state machine into 3 one-hot bits (``Found FSM state register
rxc_lane.u_back.u_output_queue.active_stream`` in the synthesis log), and
``popped``, which it feeds, is the first register that differs. The other
2,936 are unmatched rather than different. Synthesis without state-machine
recoding would show whether that is the cause; it needs a new synthesis and
so a new route of the lane.

The drop is highest at the macros on the north edge, where the lane's grid
reaches the macros' M4 supply pins only through its M5 straps; the lane draws
101.5 mW, twice the plan's figure. A denser grid over the macros is the next
step; it also needs a new route.

Top
---

The top was built again from global placement against the lane's views
(``make top-route``, 8 threads), with the grid's smaller stacks and the tree
balanced to the lanes' midpoint, and with overflow allowed in routing: 2
congestion iterations, no repair on the global routes and one detailed pass
(``rxc_top_ROUTE_ENV``).

================ ========== ========== ========== ========== ===============================
stage            WNS (ps)   TNS (ps)   hold (ps)  hold TNS   notes
================ ========== ========== ========== ========== ===============================
place            -6.8       -6.8       -74.1      -24,908    ideal clocks
cts              -160.8     -5,141     -11.8      -204       5,954 hold buffers
grt              -160.8     -4,746     -11.8      -156       placement estimate; overflow
                                                             248,810 (M6 170,881)
route            not timed  not timed  not timed  not timed  520,214 router violations after
                                                             one pass (1 h 18 min, 27.9 GB)
final            -636.3     -217,653   -93.5      -17,264    1,146 slew and 15 capacitance
                                                             violators
================ ========== ========== ========== ========== ===============================

The smaller stacks gave M6 4.7% more resources and left its overflow where
it was (171,498 in the first pass, 170,881 now): the overflow comes from the
holding buffers' wiring at the die center, finding L1 of the design review
(``runs/top_setout.rst``). The worst path after extraction runs from
``u_buffer3.read_pointer[1]`` at the center to the feed register
``in_data[117]`` by lane 3's pins, the same crossing seen from the other
side, lengthened by the detours of a route with 520,214 violations.

The worst path after the tree, -160.8 ps, is still the lane's ``out_valid``
into the staging macros' write enable (637 ps from the lane's clock pin to
its output, then 498 ps of wire and buffers to ``u_staging3``'s macros).

Flat timing on the extracted netlists of both levels (``make flat-timing``,
``read_spef -path`` for each lane copy):

========== ============ =========== ======================================
session    setup (ps)   hold (ps)   port registers outside 30 ps
========== ============ =========== ======================================
func SS    -636.3       -88.6       916 of 2,246, worst +149.8 ps
func FF    -276.6       -93.5       349 of 2,246, worst +123.7 ps
shift SS   +573.4       -94.6       916 of 2,246
shift FF   +736.4       -93.5       349 of 2,246
========== ============ =========== ======================================

Each session took 197 to 243 s on 3 threads, and every one of the 70,533
registers had a clock arrival (``runs/flat_final.txt``).

The tree balanced to the midpoint brought the lanes' registers to 51 to
113 ps ahead of the top's at SS (``insertion.txt``: top 866.5 ps, lanes
753.6 to 815.0 ps), from 99 to 171 ps in the first pass, and the port
registers outside 30 ps of the mean fell from 1,272 to 916 of 2,246. The
builder still puts lane 3's pin 61 ps earlier than lanes 0 and 1.

The scan shift bench passed on both final netlists (``make scan-sim``): the
lane's 8 chains of 1,909 flops in 2,933 cycles, and the top's 36 chains
with the lanes' 32 in 3,993 ``core_clk`` and 2,778 ``host_clk`` cycles.

The top's whole sign-off run (``signoff run signoff/rxc_top.toml -j 8
--record``) did not finish: after 25 minutes the kernel killed sign-off's own
process at 46.7 GB of memory, while its routing check traced the wires of a
route with 520,214 violations (the machine has 47 GB). The checks that had
ended by then:

============= ========= ==================================================================
check         verdict   figure
============= ========= ==================================================================
lock, size,   pass      bench 14 of 14, coverage 3 of 3, mutants 2 of 2 (the bars), the
design,                 views of the lane and the register files, placement, the grid,
bench,                  the corners, the constraints
coverage,
mutants,
antenna,
placement,
grid, macros,
corners, sdc,
constrained,
exceptions
equiv         pass      6 of 6 items
rtl           pass      6 of 6 items
power         pass      each lane counted at the 101.5 mW of its own run
parasitics    pass      every loaded net extracted
structure     pass      in a second run (``--only structure,crossings``), with
                        ``tx_be[0]`` listed as a constant output: byte enables are a
                        prefix from byte 0
crossings     pass      in the same second run, without two entries that matched nothing:
                        the resets in shift mode, which the search passes over, and the
                        staging words, which cross inside the register files, where the
                        search does not look
gatesim       open      0 of 20 items: the lanes' RTL inside the top's bench stops at time
                        0 from the second random start and from all ones, on the
                        assertion at ``rxc_slots.sv`` line 177
slack         open      setup -636.3 ps (SS), output setup -32.1 ps, hold -88.6 ps (SS)
clocks        open      port skew 97.4 ps (``core_clk``) and 134.5 ps (``host_clk``); clock
                        slew 455.8 ps at TT
electrical    open      1,129 pins over 320 ps of slew at SS, 15 over capacitance
ir            open      VDD 3.99% (27.9 mV at ``u_lane2``), VSS 3.10% (21.7 mV at
                        ``u_staging1``'s low macro), against 2.5%
routing       not       killed while it ran
              finished
drc           open      in a run of its own (``--only drc``, 60 minutes): 31 of 34 rule
                        items fail, 43,279 markers, most of them cut spacing on V4 to
                        V6 (8,153, 10,497, 9,321) and M4 to M7 spacing and bends
lvs, levels,  not run   the run was killed first
record
============= ========= ==================================================================

The gate-level bench fails in the lanes' RTL, not in the netlists: the
assertion ``assert (!take || free_q[next_slot])`` is guarded by the lane's
reset taken from a pin flop, and a random start sets that flop to 1 at time
0, before any reset has reached the slot flags. The lane's own gate-level
runs pass, because there the lane is a netlist without assertions. The
assertion needs a condition that a reset has been seen; that is an RTL
change after freeze, with this failing test as its reason, and is left to
the next pass.

Level targets on the final databases (``make check-levels``, with the top's
drop from a run of ``--only ir``):

=============== ========== ==================================================== ========
item            level      figure                                               result
=============== ========== ==================================================== ========
``slvt``        lane       5,111 of 66,663 cells, 7.7%                          PASS
``utilization`` lane       49.8% of 28,147 um2, fill left out (46 +/- 2 points) FAIL
``slvt``        top        2,196 of 41,438 cells, 5.3%                          PASS
``outline``     top        1,044 x 174 um                                       PASS
``pins``        top        1,237 pin shapes, none off its region                PASS
``ir_drop``     both       lane 1.08%, top 3.99%, 5.07% together (at most 3%)   FAIL
=============== ========== ==================================================== ========

The lane's utilization was 46.1% after placement; the tree, its 2,123 hold
buffers and the repairs brought it to 49.8% in the final database.

What was not run
----------------

``make signoff`` as a whole from a clean checkout; the top's routing, LVS,
levels and record checks (the run was killed); a converged detailed route at
either level.
