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
  before. The lane's layout was not rebuilt in this pass.
