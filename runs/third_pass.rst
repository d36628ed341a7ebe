Third pass: holding buffers above their lanes
=============================================

This pass takes finding L1 of the design review (``doc/design_review.rst``)
as the reason for an RTL change after the freeze: the top's holding buffers
could not stand above their lanes, as the plan puts them, because the
ingress at the die center and each buffer decided things together in one
cycle (``runs/top_setout.rst``). Setup is at SS and hold at FF. Every path
through a register file rests on its typical-only view, so every timing
and power figure here is an estimate.

RTL changes and their reasons
-----------------------------

The plan's fix, a register stage between the ingress and the buffers,
would add a cycle to every beat's credit, and the credit bound of the
specification (a beat at the pins in cycle 0 is credited by cycle 8, met
exactly by two full words after an idle period) has no cycle to spare. So
the change keeps every cycle of the beat and credit path and instead makes
each signal cross the strip at most once a cycle, from a flop:

- ``rxc_ingress`` keeps its own copy of each buffer's write pointer,
  advanced by the same word counts, and rotates the word by that copy; the
  buffers' write pointers no longer run to the center. From the copy and the
  ``rx_`` pins it also decides, a cycle ahead, which entries of a buffer take
  the word that is entering the ingress register, and registers those loads,
  so that an entry's clock gate has the whole cycle for the run across the
  strip. An assertion in each buffer compares every load with the buffer's
  own pointer.
- ``rxc_holding_buffer`` gives each entry four clock gates, one for each
  quarter of its bits, since the entry's bits stand in a row across the
  lane's width. A configuration packet now leaves the head into a two-entry
  queue of the buffer, whose count the decoder reads from its flops; the
  decoder's grant is registered and pops the queue's head into the packet
  register in the next cycle. A packet is decoded two cycles later than
  before; its credit is unchanged.
- ``rxc_config`` reads the queue counts, less a grant that they do not show
  yet, and registers its round robin's grant.

Steps on the way, each seen in a placed or tree database of this pass:

============================================ ============================================================
version                                      what the run showed
============================================ ============================================================
rotation in each buffer                      39,129 cells at synthesis (28,419 before), four rotators of
                                             524 multiplexers; not placed
rotation at the center with its own          35,347 cells; -830.9 ps after placement: the decoder's grant ran
pointer copy, slot 0 chosen from the         to a buffer's queue and back through the packet multiplexer,
rotated word in each buffer, grant in the    whose AND gates the placer put by each buffer; and -487.9 ps into
same cycle                                   the feed registers, since the placer put each buffer's slot-0
                                             multiplexer at the center by its inputs
registered grant, slot 0 sent from the       32,024 cells; -76.4 ps after placement; after the tree -448.9 ps
ingress as before                            at the entries' clock gates (an enable that crossed the strip,
                                             with the gate's 106 ps of setup and its clock 170 ps ahead of
                                             the ingress's), and hold repair stopped at 10,177 buffers
                                             (RSZ-0060); the gated entries' clock came up to 300 ps after
                                             the other flops', since each gate drove a row of 131 flops
                                             across 244 um
registered loads, four gates an entry        32,147 cells; -409.5 ps after placement: the write pointer, which
                                             now fed only the empty test, went toward the ingress
the same, with each buffer's control         see below
registers set out with its entries
============================================ ============================================================

The bench passes on every version in the table (14 of 14 runs, 1,000
fragments per 1,000 cycles, credits back in 8 cycles, ``signoff run
--only design,bench``), and the four-state check (``make xcheck``) too.

Also changed, with its reason:

- ``rxc_slots``: the slot assertions wait until the reset has been seen
  (``reset_seen``, with an initial value, read only by the assertions). The
  top's gate-level bench failed on them at time 0 from random starts
  (``runs/second_pass.rst``). Synthesis drops the flop, but the lane's
  netlist still changes (59,826 cells against 59,704 for the same RTL
  without it, since the mapper sees a different order of cells), so the
  lane's layout is older than this RTL until the lane is built again.
- The lane is synthesized without state-machine recoding (``SYNTH_FSM=0``),
  for the register proof against the RTL that found the output queue's
  ``active_stream`` recoded. A probe of ``signoff run --only rtl`` on a
  placed lane of that netlist (tie cells renamed as the final stage does,
  not a sign-off run) left 4 of 15,307 registers differing
  (``out_data[43:42]``, ``final_byte[1:0]`` of the output queue), all
  through 11 RTL registers that synthesis merged, against 2,938 unproved
  before. The lane's final layout was not rebuilt in this pass; its stages
  up to global routing were (below).

Function checks on this RTL
---------------------------

On the RTL of ``ffa48bf`` (the same RTL as this record's commit):

- ``signoff run signoff/rxc_top.toml --only design,bench``, then ``--only
  coverage,mutants -j 2``: design 14 of 14, bench 14 of 14 (1,000 fragments
  per 1,000 cycles, credits back in 8 cycles), coverage 3 of 3 (99.6% of
  lines, 99.3% of branches), mutants 29 of 30 and 20 of 20 (the survivor is
  the lane's staging credit count, ``rxc_output_queue.sv`` line 182, listed
  in ``tb/README.rst``).
- ``signoff run signoff/rxc_lane.toml --only design,bench,coverage,mutants
  -j 2``: design 14 of 14, bench 13 of 13, coverage 3 of 3 (99.7% and
  99.3%), mutants 28 of 30 and 20 of 20 (survivors as listed in
  ``tb/README.rst``).
- ``make xcheck``: pass, 15 writes, no unknown control output.

- ``signoff run signoff/rxc_top.toml --only gatesim -j 4``: all 20 runs
  pass, on this RTL's synthesized netlist and on the second pass's final
  netlist of the top, both with the lanes' RTL and its guarded slot
  assertions; the one failing item was the pending row that listed the old
  failure, which is removed.

Top layout
----------

The top was built again from synthesis to global routing on the lane's
views of the second pass (``make top-grt`` with the lane's views taken as
they are, ``-o``, since the lane's stage stamps are older than the scripts;
the lane's layout was not run again). Synthesis gives 32,147 cells (10,161
flops, 156 clock gates, 4,899.0 um2), against 28,419 in the second pass:
648 flops of configuration queues, 96 more clock gates and 32 registered
loads.

=============== ============ ============ ============ ============================================
stage           setup (ps)   TNS (ps)     hold (ps)    notes
=============== ============ ============ ============ ============================================
place           -167.9       -1,313.6     -74.1        from ``rx_beat_valid`` to the registered
                                                       loads, which the placer took to their clock
                                                       gates above the lanes; inside the core
                                                       -47.5 (ingress to a buffer's read pointer)
cts             -289.9       -41,173.2    -26.3        10,076 hold buffers (within the 20% cap);
                                                       worst from ``u_buffer3.read_pointer`` through
                                                       the read multiplexer to the feed registers;
                                                       setup skew 561.1 ps on core_clk at the lanes'
                                                       clock pins
grt             -289.9       -41,188.5    -26.3        placement estimate; overflow below
=============== ============ ============ ============ ============================================

Global routing with two congestion iterations overflows by 353,695 (M6
257,692, M2 37,040, M4 33,783). Of the 245,896 units in its congestion
report, 89% lie between y = 140 and 150 um and 99% between 130 and 160, over
x = 200 to 800 um, where the ingress word and slot 0 (655 bits) run east and
west just under the north band; M6 is 31.9% used over the whole die, so the
route keeps the buses next to their pins instead of spreading them over the
lanes.

Of the nets named in the report's markers between y = 140 and 150 um,
87% are nets of repair buffers (``netNNNNN``); a sample of 40 of them, read
from ``7_grt.odb``, are with few exceptions the buffer chains of the rotated
ingress word (``place*`` buffers, each feeding the next one and two entry
registers of buffer 1 or 2). Those buffers can stand only in rows, that is in
the north band and the channels, so each of the 524 chains runs its
horizontal hops from the band, and the router keeps them on M6 just under
it: the 655 wires of the rotated word and slot 0, and more, where the 20 um
between y = 140 and 160 um hold about 250 M6 tracks (0.064 um pitch, less the
20% held back; an estimate, not a router figure), while M6 over the rest of
each lane's 122 um is little used. A route that ends needs those
chains spread over the lanes' height, for example by repeaters in the
channels between the lanes at staggered heights; that is the next step and
was not tried.

The picture after placement (``runs/top_place_third.png``) shows the north
band filled across all four lanes and the channel between lanes 1 and 2
filled from the ingress down to the egress and decoder at the south center.

Global routing: with 50 congestion iterations it was stopped after eleven
(one to four minutes each, rising); with 5 and repair on the estimates the
router went round its iterations again after each round of dropping the
clock nets' rules, and was stopped after about 35 minutes. With two iterations,
without repair (the committed setting), it took 17 minutes and gave the
overflow above; a probe of 25 iterations from the same tree database
was stopped after 13 of its iterations (35 minutes) with no figure, since
the router prints its overflow only at the end. No detailed route, final
database or sign-off run was made on this layout: the route overflows more than the second pass's (248,810),
and a detailed route of it would again be the 520,214-violation kind whose
routing check did not fit in memory.

The registered loads set out under the ``rx_`` pins (a run of its own from
commit ``ffa48bf``, not kept): -105.6 ps after placement, worst into a
buffer's configuration queue; after the tree -205.3 ps, and hold repair
stopped at 10,126 buffers (RSZ-0060) with -97.9 ps left at the mailbox.

Lane to global routing
----------------------

The lane was built again from synthesis to global routing with this pass's
flow (``make lane-grt THREADS=4``, beside the other runs): synthesis without
state-machine recoding and with the guarded slot assertions, 59,301 cells.
Its final database, GDS and views in ``build/`` are still the first pass's
layout, which the top's views come from.

=============== ============ ============ ============ ============================================
stage           setup (ps)   TNS (ps)     hold (ps)    notes
=============== ============ ============ ============ ============================================
place           -9.9         -256.1       -6.3         12,988 um2, 46%
cts             -36.4        -4,575.8     +7.3         13,934 um2, 50%; 2,184 hold buffers; worst
                                                       into the assembler's validity line buffer
grt             -320.5       -30,269.3    -73.8        global-routing estimate; no overflow; the
                                                       repair on the routes reached -60.1 ps and
                                                       +10.0 ps (845 hold buffers), and the slack
                                                       fell after the incremental reroute and
                                                       legalization that follow it, worst from the
                                                       reorder bank select to ``rel_data``
=============== ============ ============ ============ ============================================

The fall after the repair was not looked into; the first pass's lane, with
the earlier netlist and scripts that differ only where the lane does not
use them, kept -70.1 ps and -9.5 ps there.
The lane's utilization after the tree is 50% again, against 46 +/- 2.

Landing checks
--------------

``.ci/run`` from a fresh clone of ``30fbe74`` with an empty ``HOME`` and
``CI_THREADS=4``: 8 of 8 steps pass in 2,521 s (top function 823 s, lane
function 559 s, the lane to global placement and its early sign-off, the
top's synthesis and its early sign-off, and the floorplan and scan targets
with their self-test).
