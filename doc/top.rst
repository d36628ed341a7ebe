Top level
---------

``rxc_top`` holds everything outside the lanes: the ingress register and
dispatcher, a holding buffer per lane, the configuration decoder with the core
registers, the mailbox to ``host_clk``, a staging FIFO per lane and the egress
arbiter and packer. Ports, registers and reset behaviour are those of the
Receive coalescer interface. This section explains how the top is built and
why its timing holds.

============================ ============ =====================================================
module                       clock        contents
============================ ============ =====================================================
``rxc_ingress``              core         ingress register at the ``rx_`` pins, sender check, per-beat flags, write pointer copies, registered loads
``rxc_holding_buffer`` (x4)  core         rotation, 8-beat buffer, feed register to the lane, credit flop, 2-entry configuration queue, lane hold flops, egress enable flop and discard
``rxc_config``               core         packet round robin, decoder, core registers, lane register buses
``rxc_mailbox``              both         one-entry mailbox, request and acknowledge toggles
``rxc_staging`` (x4)         both         record register at the lane's outputs, two 128x64 register files, record count and read pointer crossings, core reset crossing, read side, line register, batch end toggles
``rxc_egress``               host         credit count, arbiter, packer, ``tx_`` flops, host registers
``rxc_status``               core         batch end toggles into ``core_clk`` (written and lost, one of each per column, and one for old records per lane), loss toggles, ``irq_`` and ``sts_`` flops, a ``rel_hold`` flop and ``batch_written`` and ``batch_lost`` flops per lane
``rxc_joint_clear``          both         joint clear handshake
============================ ============ =====================================================

The ingress register and the decoder sit at the north center, under the
``rx_`` and ``rx_credit`` pins, and each lane's holding buffer in the north
band above its lane: its entry registers are set out there, bit-sliced, before
global placement (``flow/gpl_rxc_top.tcl``). The ingress word crosses up to
500 um to a buffer's entries as a flop-to-flop path, in trunks at staggered
heights over the lanes, and each buffer's rotation stands at its end; each lane's feed register sits by that lane's ``in_`` pins. The line
registers, arbiter and packer sit at the south center above the ``tx_`` pins,
and each lane's two register files sit below the lane with their pins toward
the center.

Dispatcher and holding buffer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every ``rx_`` input lands in the ingress register. In the next cycle the
dispatcher counts the valid slots (contiguous from slot 0), marks the word for
lane ``rx_lane`` and gives each beat three flags: start of fragment, dropped,
and configuration packet. A header whose sender[1:0] differs from ``rx_lane``
sets the lane's drop state, and every beat up to the next start of fragment of
that lane is marked dropped. The flag travels with the beat through the
buffer, so a dropped beat is credited when it leaves like any other.
``DROP_MISMATCH`` counts each failing header. A word with any failing header
pulses ``sts_drop[k]`` and sets ``ERROR_CAUSE`` bits ``k`` and 8.

The holding buffer of a lane is eight entries of 131 bits (beat and flags)
with 4-bit read and write pointers. Entry ``e`` sits in bank ``e mod 4``, and a
word is written at the tail, with bank ``b`` taking slot ``b - tail`` of the
word. Each buffer turns the flagged beats by the low bits of its own write
pointer, above its lane (the eighth pass's RTL; up to the seventh pass the
dispatcher turned the word at the die center, once for all four buffers,
and global routing overflowed there, finding L4 of the design review). The
dispatcher keeps its own copy of each buffer's write pointer, advanced by
the same word counts, and registers each entry's load a cycle ahead, from
the next pointers and the ``rx_`` pins; every entry loads its bank's beat
through four clock gates of its own (one for each quarter of its bits). An
assertion in each buffer compares every load with the buffer's own
pointer. One beat
leaves the head per cycle. While the buffer is empty the head is slot 0 of the
ingress register itself, and that beat is also written into the buffer, where
it is skipped once it leaves. A beat leaves to the lane's feed register, to the
buffer's configuration queue, or nowhere if it is dropped or discarded. We say
a beat leaves in the cycle in which it is in the feed register (on ``in_``) or
in the configuration queue, and its ``rx_credit`` pulse is in that same cycle,
from a flop loaded on the same edge.

Each buffer stands above its own lane, up to 500 um from the ingress register
at the die center. Nothing that a buffer decides returns to the center in the
same cycle: the rotated word, the loads and the dispatcher's flags cross
the strip once, from flops, and the buffer's pointers, head and credit stay
with the buffer. Until the second pass the dispatcher rotated the word by the
tail of the lane it was for, read from that buffer, which made each buffer's
write pointer cross to the center and the rotated word cross back in one
cycle (finding L1 of the design review, ``runs/top_setout.rst``).

A lane holds while its ``in_hold`` flop in the top is set. Then the head does
not leave if it starts a fragment that goes to the lane. Continuation beats,
dropped beats and a configuration packet at the head still leave. The lane
raises ``in_hold`` in cycle ``t``, the top registers it at the end of ``t`` and
uses it for the beat that would be on ``in_`` in cycle ``t + 2``. Beats on
``in_`` in cycles ``t`` and ``t + 1`` still arrive, which is the two-cycle rule
of the lane partition ports. ``in_full`` is registered beside ``in_hold`` in
the same way. It is set while the lane holds for want of free slots, and only
a release of slots ends that hold. The lane's other holds (a flush step, a
sender read or a batch close waiting for a free cycle, and the walk of its
window state after reset) end by themselves.

With ``EGRESS_CONTROL.enable`` clear nothing drains staging, so a lane that
holds for want of slots would keep its buffer's credits for good. The enable
therefore reaches ``core_clk`` through a synchronizer in the top
(``u_enable_sync``) and then a flop in each buffer. While it is clear and both
the hold and ``in_full`` flops are set, a data start at the head leaves but
goes nowhere, and the buffer discards every later beat that would go to the
lane until the next data start, which ends the discard or starts a new one.
Configuration packets and dropped beats leave as usual, and every beat is
credited as it leaves. A hold without ``in_full`` stops the data start as it
does with the egress enabled, so a short hold discards nothing. A flop in the
buffer pulses once per discarded fragment, and the decoder registers the four
pulses before it counts them in ``DROP_DISABLED`` and sets
``ERROR_CAUSE[11]``.

Credit loop
^^^^^^^^^^^

A credit counter per lane starts at 8 after core reset. It sends one pulse per
cycle while it is above zero and the registered ``in_ready`` is set, and each
beat that leaves sends a pulse at once. While the 8 reset credits are still
going out a leaving beat keeps the counter where it is, so there is never more
than one pulse per cycle and never a lost one.

The worst case is two full words of one lane after an idle period, at the
pins in cycles 0 and 1. Cycle numbers below count from the first word.

===== ======================= ========================= =====================
cycle ingress register         leaves (on ``in_``)        ``rx_credit`` pulse
===== ======================= ========================= =====================
1     A0 to A3                 (A0 is the head)           
2     B0 to B3                 A0                         A0
3                              A1                         A1
4                              A2                         A2
5                              A3                         A3
6                              B0                         B0
7                              B1                         B1
8                              B2                         B2
9                              B3                         B3
===== ======================= ========================= =====================

B3 is credited in cycle 9, 8 cycles after its word was at the pins, and A3 in
cycle 5. In general a beat whose word is at the pins in cycle ``P`` is in the
ingress register in ``P + 1`` and is credited in ``P + 2 + q``, where ``q`` is
the number of beats ahead of it. The pipeline holds at most 8 credits. If older
words were in the buffer before ``P - 1``, the buffer also drained one beat in
each of ``P - 1`` and ``P``, and those two credits had not come back when the
word was sent, so ``q`` is at most 5. Otherwise the beats ahead of it came in
the word at the pins in ``P - 1`` and in its own word, and one beat of the
earlier word (or an older one, still uncredited) left in ``P``, so ``q`` is at
most 3 + 3 = 6. The bound is therefore 8 cycles, and it is met exactly by the case
in the table. Only a hold, or configuration packets of several lanes waiting
for the same cycle, can make it longer.

Configuration decoder
^^^^^^^^^^^^^^^^^^^^^

A configuration packet at the head of a holding buffer leaves into that
buffer's two-entry queue, which keeps the read flag, the 32-bit register
address and beat bits [111:64], while the queue has room. Every buffer whose
queue holds a packet requests the decoder from the queue's flops, and a
round-robin arbiter grants one per cycle. The granted packet moves into the
packet register and is decoded in the cycle it sits there; the grant frees
its queue entry at the same edge. So the request and the grant each cross the
strip once a cycle, and with two entries one lane's packets still leave one a
cycle. A packet is decoded two cycles after it leaves its buffer, one cycle
later than before the second pass.

- A core register write (block 0) takes effect at the end of that cycle.
- A lane register access (blocks 4 to 7) loads that lane's bus register,
  which sits by the lane, so the lane's pin flop has it one cycle later.
- A host register access (block 1) and every read need the mailbox. If the
  mailbox is busy the packet is dropped, ``DROP_MAILBOX`` counts it and
  ``ERROR_CAUSE[9]`` is set. A lane read is sent to the lane only when the
  mailbox has been taken for its response.
- A write to an unmapped address is ignored. A read of one returns zero.

Lane read data arrives on ``cfg_rvalid`` and is ORed over the lanes into one
response register, since at most one read is outstanding.

Mailbox
^^^^^^^

The core side holds the access (write flag, host flag, address, value and
response line) in flops and flips the request toggle. For core registers,
unmapped addresses and host accesses the value is known when the packet is
accepted, and the toggle flips in the same cycle. For a lane read the mailbox
waits for the lane's answer, loads the value and then flips the toggle. The
mailbox is busy while the toggle and the synchronized acknowledge differ,
while a lane read is outstanding, while the host reset is seen and until the
joint clear is complete.

On ``host_clk`` the synchronized toggle is compared with the last one taken.
A new request is copied into host flops under a clock gate. In the next cycle a
write goes to ``EGRESS_CONTROL`` and is acknowledged, and a read loads the
response value (a host register sampled then, or the value carried from the
core) and requests the arbiter. The acknowledge toggle flips when the response
is granted. For a write the mailbox is free again about 7 core cycles after it
was taken (two synchronizer flops each way, a copy and an execute cycle on
``host_clk``). In a host
reset the host side acknowledges every request without executing it, and a
lane read that is outstanding when the core sees the host reset has its answer
discarded.

Staging crossing
^^^^^^^^^^^^^^^^

Every entry the lane presents lands in the write side's record register by
the lane's pins and is written at the entry pointer in the next cycle. The
write side publishes a 7-bit Gray count of complete records, stepped at a
record's last entry. The read side compares the synchronized count with the
records it has started, and walks each record itself. It reads the header,
reads the first data entry in the next cycle, and by the second data entry it
has the length from the header (last byte / 16 + 1 data entries). The 8-bit
Gray read pointer steps by one for every entry read and is synchronized back
to ``core_clk``, where

``stg_free = 128 - (write pointer + entry in the record register - synchronized read pointer)``

is registered. An entry presented in cycle ``t`` is counted from cycle
``t + 2``, one cycle earlier than the lane partition ports require.

This is safe for three reasons. Both counts change by one step at a time, and
the crossing paths are held under 0.9 ns, so a synchronizer output is always
the old or the new code. The record count can only step every second core
cycle, because a record is at least two entries. A record is published after
its last entry is written, so the read side never reads an entry that is still
being written, and the write side gets an entry back only after the read
pointer has passed it.

Egress and arbiter
^^^^^^^^^^^^^^^^^^

Each lane has one 512-bit line register, four 128-bit quarters under their own
clock gates, loaded straight from the register file outputs. A header lands in
a next-header register (address, last byte, batch end, column) and moves into
the line with the first data entry. The next record's header can therefore be
read while a full line waits for its grant, and the first data entry of the
next record is read in the cycle the waiting line is granted. A lane sustains one
staging entry per host cycle as long as its lines are granted when full.

The arbiter grants one line per cycle, round robin over the four lanes and the
configuration response, while the credit count is above zero, the joint clear
is complete and the host domain is out of reset. The reset stops grants from
its first cycle, while the credit count still holds its old value, because a
line granted then would never reach ``tx``. A clear ``EGRESS_CONTROL.enable``
holds back the lanes' lines only, and the response is still granted. The
credit count is cleared by the host reset, rises by one for each cycle of the
registered ``tx_credit`` and falls by one per grant. The granted line goes out
on ``tx_`` from flops with its byte enables, a prefix up to the last byte
(``8'hFF`` for a response). Quarters of a line register beyond the record's
last data entry still hold an older line, so the packer clears them. Inside the
last data entry the record format already has the bytes after the last byte at
zero. Granting a line with the batch-end flag flips the lane's toggle for the
line's column, which crosses to ``core_clk``, sets ``IRQ_STATUS[k]`` and
pulses that column's bit of the lane's ``batch_written`` for one cycle. A line
of an old record (see Resets and joint clear below) flips the lane's old
batch end toggle instead, which sets ``IRQ_STATUS[k]`` and pulses nothing at
the lane. ``EGRESS_LINES`` counts every write, responses included.

Core reset tree
^^^^^^^^^^^^^^^

``u_core_reset_sync`` feeds nothing but one flop for each region of the core
domain: the ingress, each holding buffer, the decoder, the mailbox's core
side, each staging write side, the status block, the joint clear and each
lane's ``rst_n``. Each flop drives only its own region, so it can be placed
among the logic it resets, and the reset then crosses the strip from flop to
flop with a whole cycle. Every region leaves reset in the same cycle, and a
lane one cycle later, behind its pin flop. Each lane also takes
``rel_hold``, ``batch_written`` and ``batch_lost`` from flops of its own.
Synthesis would merge equal
flops, so the reset flops, the ``rel_hold`` flops and the egress enable flop
in each holding buffer carry the ``keep`` attribute.

Host reset tree
^^^^^^^^^^^^^^^

The host domain is built the same way. ``u_host_reset_sync`` feeds one kept
flop for each host region: the egress (``host_egress_reset_n``), each staging
read side (``host_staging_reset_n[k]``), the mailbox's host side
(``host_mailbox_reset_n``) and the joint clear's host side
(``host_joint_reset_n``). The last one also feeds the synchronizer that
carries the host reset to ``core_clk``. Every host region enters and leaves
reset in the same cycle.

``make reset-tree-check`` elaborates the top from its RTL and fails if a
synchronized reset feeds anything but flops, or if a region of either domain
takes its reset straight from its synchronizer, from the other domain's tree,
from a flop that it shares or from a flop more than one stage behind. It
also fails if a lane's ``rst_n``, ``rel_hold`` or ``batch_written`` does not
come from flops that drive that lane alone, or if a lane's ``out_valid``,
``out_last`` or ``out_data`` reaches anything but a flop.

Resets and joint clear
^^^^^^^^^^^^^^^^^^^^^^

The crossing state is the write pointers, record counts and their Gray
copies on ``core_clk``, the read pointers, flush state, ``old_left`` and
toggles on ``host_clk``, the mailbox toggles, and the previous values kept for the
toggle events. None of it is reset by a domain's own reset. The joint clear
resets it.

The core side forces its request high in every cycle in which it is in reset
and sees the synchronized host reset. The host side acknowledges by copying the
synchronized request. Once neither condition holds, the core drops the request
when it sees the acknowledge and is ready when the acknowledge has fallen.
Each side clears its crossing state, and keeps its staging and mailbox idle,
from the first cycle it sees the handshake until it ends. Because the request
is forced rather than stepped, the handshake converges from any power-on state
within the 16 cycles of the power-on reset, and a handshake that has started
always completes even if both resets end first.

=========================== ===================================================================
case                        outcome
=========================== ===================================================================
power-on                    both resets held, the request is forced, every crossing flop ends at zero
core reset alone            write pointers roll back to the last published record boundary, published records are still sent as old records, credits return once each lane is ready
host reset alone            egress and line registers reset, the read side flushes, lanes see ``rel_hold``, ``ERROR_CAUSE[10]`` is set if a staged line was lost
overlap of a few ns         the joint clear runs if the core sees both resets in one cycle, otherwise each reset acts alone, both are consistent
=========================== ===================================================================

In a host reset the read side keeps running in flush mode. It reads each
header to learn the record's length, steps past the data entries without
reading them, one entry per host cycle, and so keeps record boundaries. The
flush covers every record published up to the last cycle of the host reset,
and normal reading restarts at the next boundary, possibly some cycles after
the reset has ended. A line lost from a line register, a header in flight or a
discarded record flips the lane's loss toggle once per flush, which sets
``ERROR_CAUSE[10]`` on ``core_clk``.

A batch's closing line that the lane waits for ends in one of two toggles of
its column. Granted, it flips the batch end toggle. Lost to a host reset, it
flips the lost batch end toggle, whose crossing pulses the column's bit of
``batch_lost`` at the lane, so that the lane drops the pending batch and
releases the column's next batch end. A closing line is lost when the
reset's first cycle finds it in the line register without a grant, in the
next-header register or as a header in flight, and when its header is read
in the flush.

A core reset alone leaves records in staging that belong to no batch end the
lane still waits for. Each staging read side therefore synchronizes its
write side's core reset into ``host_clk`` (``u_staging*.u_core_reset_sync``).
The write side publishes nothing while the reset lasts and for many cycles
after it, so every record published by the time the read side sees the reset
is old. While the read side sees the reset, ``old_left`` takes the number of
published records it has not started, and the next-header and line registers
mark what they hold as old. A header read while the reset is seen is old, and
so is each header read after it while ``old_left``, which counts them down,
is above zero. An old closing line flips the
lane's old batch end toggle when it is granted and nothing when it is lost,
so its batch sets ``IRQ_STATUS[k]`` but is never counted in the lane's
registers.

Collisions
^^^^^^^^^^

=============================================== ==================================================================
requests that meet                              outcome
=============================================== ==================================================================
staging full while the read side reads          the lane waits (``sts_stall``) until the freed entries reach ``stg_free``, three to five core cycles after the read
a mailbox packet while the mailbox is busy      the packet is dropped, counted in ``DROP_MAILBOX``, ``ERROR_CAUSE[9]`` set, its credit is returned
configuration packets of two lanes in a cycle   round robin, the other waits in its buffer's queue; once that queue is full the next packet waits at the head and is credited when it leaves
a software clear while hardware sets a bit      the bit stays set (``IRQ_STATUS``, ``ERROR_CAUSE``)
a lane register write during a lane read        both go to the lane in packet order
=============================================== ==================================================================

Size
^^^^

Most of the top is flops, and the flops follow from the ports and the buffer
depths.

============================================= =======
register group                                flops
============================================= =======
holding buffers, 4 x 8 entries of 131 bits    4,192
line registers and header registers, 4 x 614  2,456
``tx_`` flops                                 619
ingress register                              523
feed registers, 4 x 130                       520
record registers, 4 x 130                     520
mailbox, both sides                           249
============================================= =======

Synthesis of the top with the project's synthesis script (``make top-synth``)
at the SS corner, the lanes kept as blocks, gives 41,611 cells, of which
10,908 flops, 156 clock gates, 8 register files and 4 lanes. These figures
come before placement, so buffers for wires and hold are still to come.

