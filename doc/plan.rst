Receive coalescer plan
======================

The coalescer sits between the receive pipeline of a 400 GbE port and the host
DMA engine. It takes fragments of query shuffle traffic, puts each sender's
fragments back in sequence order, and writes them to host memory as columnar
batches: value bytes, rebased 32-bit offsets and validity bitmaps, one set of
three streams per column. What is seen at the ports and registers is stated in
the interface description (doc/interface.rst). This page is the specification
of how the block is built: its units, pipelines, memories, clocks and
floorplan, with the sizes and margins derived.

Units
-----

========================= ======== ==============================================================
unit                      level    job
========================= ======== ==============================================================
ingress register          top      captures ``rx_*`` at the pins
dispatcher                top      steers words by ``rx_lane``, checks senders, four 8-beat holding buffers, credits
configuration decoder     top      executes configuration packets, core registers, the mailbox to ``host_clk``
staging buffers           top      per lane two 128x64 two-clock macros, a 128-entry FIFO of records
egress                    top      per lane a line register, round-robin arbiter, packer, ``tx`` credits
window tracker            lane     per sender expected sequence and arrival bitmap in a 64x64 macro
slot manager              lane     64 slots, tags, complete and bad bits, reserve for in-order fragments
reorder buffer            lane     eight 128x64 macros in four banks, addressed by slot and beat
slot descriptors          lane     one 64x64 macro, per slot the fields needed at release
release engine            lane     walks the release runs in order, one single-beat fragment per cycle
column assembler          lane     running counts, rebase, funnel shifts, line buffers
output queue              lane     complete lines as staging records, exact credit check
lane registers            lane     column bases, batch status, counters, flush
========================= ======== ==============================================================

The lane is the hardened partition. Its ten macros and 48 in all are the
kit's two-port register files (``fakeregfile_64x64``, 8.36 x 28.0 um, and
``fakeregfile_128x64``, 8.36 x 33.6 um), always through the wrappers
``rxc_sram_64x64`` and ``rxc_sram_128x64``. Every write is a whole word, so the
write masks are tied high in the wrappers.

Clocks and resets
-----------------

``core_clk`` (943 ps) runs the ingress, the lanes, the configuration decoder
and the write side of the staging buffers. ``host_clk`` (1000 ps) runs the
read side of the staging buffers, the egress and the host registers. The two
are asynchronous. Every signal that crosses is a single bit into a two-flop
synchronizer (``rxc_sync``), a Gray-coded count whose bits each cross that way,
or data held stable while a synchronized toggle says it may be taken. Each
crossing is bounded to 0.9 ns by the constraints. Scan shift runs every clock
at 100 MHz.

Each reset pin is asynchronous and goes through a two-flop synchronizer in its
own domain (``rxc_reset_sync``); after that it is an ordinary synchronous
reset. Each synchronized reset then passes one more flop, one for each
region of its domain and, in the core domain, each lane, so that it crosses
the strip from flop to flop (`Core reset tree`_). Clock gates are the
kit's integrated clock gate behind ``rxc_clock_gate``, with ``scan_en`` as the
test enable, on wide register banks that load under one enable.

Stage budgets
-------------

The design is timed at the SS corner (0.63 V, 100 C) with 5% on-chip
variation on cells and nets, 10% on the macros (their timing views are
typical only), and 28 ps of setup uncertainty on ``core_clk`` (30 ps on
``host_clk``). The budget of one ``core_clk`` stage is worked out below; the
flop figures are read from the kit's SS Liberty at a moderate load and are
estimates until placed timing confirms them.

========================================= ============
item                                      ps
========================================= ============
period                                    943
setup uncertainty                         28
clock skew between launch and capture     25
scan flop clock-to-output, late           60
setup of the capturing flop               25
derate on the path (5% of about 760)      38
left for logic and wire                   about 767
========================================= ============

A path that starts at a macro output loses the macro's clock-to-output of 218
ps plus its 10% derate (240 ps) in place of the flop's 60 ps, which leaves
about 590 ps. A path into a macro input pays the macro's setup of 55 ps and
two to five hold buffers of about 15 ps each at SS, which leaves about 650 ps.
So every macro output is registered before any wide logic, and macro inputs
come from flops through little logic. The loops that must close in one cycle
are the column count update, the window check after its registered read, and
the release tag match. Each is described with its unit below.

Planned sizes
-------------

The requirements estimate about 21,000 cells for a lane and 18,000 for the
top. Those estimates did not hold once the units were written. With
``COLUMNS`` = 2, the lowest setting the requirements accept, the lane
synthesizes to 59,169 cells (15,272 flops, 8,895 um2) and the top without
its lanes to 28,419 (9,445 flops) (runs/synth_counts.txt, fourth and third
runs). The lane's surplus is in flops that the 48 macros cannot take: the
column assembler's three 64-byte line buffers a column with their spill and
tail registers (about 1,840 flops a column), the output queue's nine line
slots of 563 bits (5,067 flops), which hold the worst case of three records
a stream for one fragment, and the 12-beat buffer in front of the column
update (1,560 flops) (runs/columns_trial.rst). The top's surplus is in the
ingress register and the four 8-beat holding buffers of 512-bit words.

The planned sizes are therefore about 60,000 cells for a lane and about
32,000 for the top, the top's figure allowing for its clock tree and hold
buffers. The eighth pass's RTL moves the ingress word's rotation from the
die center into each holding buffer (finding L4 of the design review), four
rotations where there was one: the top then synthesizes to 39,108 cells
(32,088 before) and comes to about 46,500 after the tree, under the size
check's ceiling of 54,000 (``runs/eighth_pass.rst``). The ``cells`` entry of each level's limits (42,000 and 36,000) is
the ceiling that the size check applies, which lets synthesis reach 1.5
times it (63,000 and 54,000 cells); it is not an estimate, and both levels
lie under it.

Floorplan
---------

The first floorplan of the lane was 184 x 92 um (2:1), sized for the
estimate of about 21,000 cells. The trial synthesis (runs/columns_trial.rst)
came to 59,731 cells and 8,936 um2 with ``COLUMNS`` = 2, so the outline
follows from the measured area instead. Every flop becomes a scan flop
(``SDFHx1``, 0.36 um2 against 0.29 um2), which adds about 1,100 um2, and the
clock tree, hold buffers on the 1,440 macro inputs and repair add about 10%.
With the ten macros (2,715 um2: eight of 281 um2 and two of 234 um2) that is
about 13,700 um2, which at 46% utilization is 29,800 um2, or 244 x 122 um at
2:1. The outline is set again from the placed area at RTL freeze.

The eight reorder macros stand in a row along the south edge, in mirrored
pairs whose pin edges (left edge, M4) face a shared channel, with the
assembler above them. The window and descriptor macros sit at the north edge
next to the ``in_`` pins, because the header path reads the window macro in
the cycle after the pin flop. The ``out_`` pins leave the south edge clear of
the macros, and the configuration pins are on the north edge, where the top's
configuration decoder runs its bus.

The top follows from the lane. Four lanes of 244 um with 12 um channels
take 1,012 um, and the lane height of 122 um with a north band of 14 um and a
south band of 38 um gives 174 um. At 6:1 the strip is 1,044 x 174 um, with the
lanes at y = 38 to 160 um and x = 16 + 256k um (k = 0 to 3), which leaves 16 um
at each end. The north band (14 um) holds the ingress register under
the ``rx_`` pins at the center, each lane's holding buffer and credit flops
above its lane, and the configuration decoder at the center. The south band
(38 um) holds each lane's two staging macros under the lane with their pins
toward the center, the egress line registers, the arbiter and packer at the
center above the ``tx_`` pins, and the ``irq_`` and ``sts_`` flops by their
pins. Pins are on the long edges only. The 512-bit ingress bus runs east and
west from the center, and the four 128-bit staging read buses run to the
packer, both on M6 and M7 over the lanes where needed, since the lanes route
on M1 to M5 only.

Power
-----

The lane is expected at about 50 mW (28 mW of it in its macros at 2 mW per
64x64 and 3 mW per 128x64), and the top's own logic, buses, clocks and staging
macros at about 55 mW. The static drop limit of 3% per rail is shared between
the levels as their drops add: 0.5% inside a lane and 2.5% in the top's grid,
which also carries the lanes' current. The lane's supply pins are its M5
straps. The top carries a mesh on M8 and M9 and is fed at points on its M9
straps that stand for the chip's bumps. The strap widths, pitches and feed
points are derived with the flow (doc/flow.rst).

The lane came out at 101.5 mW in sign-off's power check on the bench's
workload (``runs/second_pass.rst``), and the overrun is all in the macros.
Their Liberty views give ``rclk`` and ``wclk`` an internal energy for
every clock edge, whatever the macro does, which at 1.06 GHz is 5.7 mW a
macro and 58.5 mW for the ten (``report_power`` at TT on the lane's placed database
after the tree, ``6_cts.odb`` of the third pass, group Macro). Sign-off then
adds the specification's 2 and 3 mW a macro on top, so the macros account
for 86.4 mW against the 28 mW planned here. The standard cells and the clock
tree take the remaining 15.1 mW (sequential 5.4, clock 8.0, combinational
1.7), under the 22 mW that the plan leaves them. The lane grid was sized for
50 mW, which is why the drop at the two north macros came out over its
budget (``runs/sixth_pass_lane.rst``). These figures rest on the
typical-only macro views, so they are estimates.

Test
----

Scan is full, with chains that stay inside one clock domain. Each lane has 8
chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, declared in its RTL so that
its abstract and RTL agree. The top has two chains on ``core_clk`` and two on
``host_clk``, and brings the lanes' 32 chains to its own ports. No chain ends
on a synchronizer's first stage.

Change provisions
-----------------

Two changes are expected after the netlist is frozen, as functional ECOs on
the routed databases. The first replaces the release threshold of 8 staging
entries by the next fragment's beat count from its slot descriptor, which
gates the one-cycle column update; the base design keeps that beat count in a
flop at the release decision and keeps at least 60 ps of slack on the path
into the column-update enable. The second lets a lane whose staging fill
passes a 4-bit programmable high-water mark win the next egress grant; its
field joins ``EGRESS_CONTROL`` in the host domain. Both levels leave free
placement space next to the release engine and the arbiter.

Lane front and back
-------------------

``rxc_lane`` is split into two halves with one boundary between them. The
front (``rxc_lane_front``) holds the input pin flops, the framing and format
checks, the window tracker, the slot manager, the reorder buffer, the slot
descriptors and the release engine. The back (``rxc_lane_back``) holds the
column assembler, the output queue, the output pin flops, the lane registers
and their configuration pins. All signals below are on ``core_clk`` and leave
their side from a flop unless the table says otherwise.

=========================== ======= =============================================================
signal                      from    meaning
=========================== ======= =============================================================
``rel_valid``               front   a released beat is presented
``rel_first``               front   beat 0 of a fragment; ``rel_data[63:0]`` is its header
``rel_last``                front   last beat of the fragment
``rel_data[127:0]``         front   the beat as it arrived
``asm_hold``                back    the front must start no new fragment while it is high; a started fragment runs to its end
``stg_space[7:0]``          back    staging entries the lane may still use: ``stg_free`` less the entries presented and not yet counted, and less the output queue's contents
``flush_valid``             back    one-cycle request: flush ``flush_sender`` to ``flush_seq``
``flush_sender[5:0]``       back    lane-local sender index
``flush_seq[31:0]``         back    new expected sequence number
``close_valid``             back    one-cycle request: end the batch of ``close_column``
``close_column[1:0]``       back    column to close
``sender_read``             back    one-cycle request: read the window entry of ``sender_select``
``sender_select[5:0]``      back    lane-local sender index
``flush_busy``              front   a flush is in progress
``flush_freed[6:0]``        front   slots freed by the last flush
``sender_done``             front   one-cycle answer to ``sender_read``, within 24 cycles
``sender_expected[31:0]``   front   with ``sender_done``: ``E``
``sender_bitmap[15:0]``     front   with ``sender_done``: arrival bitmap
``sender_drops[7:0]``       front   with ``sender_done``: drop count
``free_slots[6:0]``         front   free slots
``ooo_slots[6:0]``          front   slots held by out-of-order fragments
``count_*[31:0]``           front   the lane's drop counters and ``RELEASED``
=========================== ======= =============================================================

A fragment's beats are presented on consecutive cycles. The back raises
``asm_hold`` early enough that it can take, in full, every fragment that the
front may start before it sees the hold. A batch close reaches the back as a
one-beat fragment that the front makes up (kind 0, the column, end of batch,
B = 0, V = 0), queued behind every fragment already released.

The front never requests a register access and never needs an answer from the
back, so the boundary has no loop in one cycle.

The window and release protocol was model-checked before its RTL was written
(doc/model.rst): one Murphi model of the messages and one of the window
tracker's pipeline, cycle by cycle. What they found and what had to be
decided is in the descriptions below.

.. include:: lane_front.rst

.. include:: lane_back.rst

.. include:: top.rst
