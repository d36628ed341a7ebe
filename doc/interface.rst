Receive coalescer interface
===========================

The receive coalescer (``rxc_top``) takes fragments of query shuffle traffic
from the receive pipeline on a 512-bit credit-based ingress and writes them to
host memory as columnar batches on a 512-bit credit-based write stream. It
holds four lanes (``rxc_lane``, instances ``u_lane0`` to ``u_lane3``). The two
low bits of a fragment's sender pick its lane, so each lane owns 64 senders.

This page states what is seen at the ports and registers, fully enough to
verify the block from it. Sizes that follow from the implementation are
derived in the plan (doc/plan.rst). ``COLUMNS`` is 2 (the package
``rxc_pkg``); it can be read back in the ``ID`` register.

Clocks and resets
-----------------

=============== ===== ========= ===================================================
port            dir   clock     meaning
=============== ===== ========= ===================================================
``core_clk``    in              943 ps (1.06 GHz): ingress, lanes, decoder, staging write side
``host_clk``    in              1000 ps, asynchronous to ``core_clk``: staging read side, egress
``core_rst_n``  in    async     active low, asynchronous at the pin
``host_rst_n``  in    async     active low, asynchronous at the pin
``scan_en``     in    static    0 in functional mode, 1 while scan chains shift
=============== ===== ========= ===================================================

Each reset is synchronized by two flops in its own domain and passes one more
flop before it reaches the logic, where it acts as a synchronous reset. The
ports of the core domain therefore stay in reset for three to four
``core_clk`` cycles after ``core_rst_n`` rises, and those of the host domain
for three to four ``host_clk`` cycles after ``host_rst_n`` rises. A device on
the other side of a port must count that time as reset too. The DMA engine,
for example, grants no ``tx_credit`` until the fifth ``host_clk`` cycle after
``host_rst_n`` rises.

The start of a reset is delayed in the same way. A core reset takes effect at
the ports three to four ``core_clk`` cycles after its pin falls, and a host
reset three to four ``host_clk`` cycles after its pin falls. A write on ``tx``
in those cycles is a complete transfer, which the DMA engine must take. At
power-on both resets must be asserted together for at least 16 cycles of each
clock. A core reset alone must last at least five ``core_clk`` cycles, and a
host reset alone at least five ``host_clk`` cycles. A shorter core reset can
put the credit of a beat from before the reset on ``rx_credit`` after the pin
has risen again, and the receive pipeline, cleared by the same pin, then
counts 9 credits for that lane. The behaviour after a reset of one domain
alone is stated under `Resets`_.

Fragment format
---------------

A fragment is one to eight 128-bit beats. Beat 0 carries the header in bits
[63:0]. Bytes are little-endian throughout: byte ``b`` of a beat is bits
[8b+7:8b].

============ ==================================================================
header bits  field
============ ==================================================================
[1:0]        kind: 0 data, 1 configuration write, 2 configuration read, 3 reserved
[9:2]        sender; sender[1:0] is the lane
[41:10]      sequence number (configuration packets: register address)
[43:42]      column, must be below ``COLUMNS``
[44]         end of batch
[52:45]      value byte count B
[60:53]      value count V
[63:61]      reserved, must be zero
============ ==================================================================

The payload starts at byte 8 of beat 0 and continues through beats 1 to 7. It
holds V offsets of 32 bits, then B value bytes, then ceil(V/8) validity bytes
(bit ``i`` of the bitmap is bit ``i mod 8`` of byte ``i/8``). A data
fragment's size is S = 8 + 4V + B + ceil(V/8) bytes, at most 128, and its beat
count is ceil(S/16). Each offset is the start of one value, relative to the
fragment's first value byte.

A configuration packet is exactly one beat. Its column, end of batch, B and V
fields are ignored. For a write, beat bits [95:64] hold the write data. For a
read, bits [111:64] hold the host byte address of the response line (bits
[69:64] are ignored, so the response is line-aligned).

Ingress
-------

============================ ===== ======================================================
port                         dir   meaning
============================ ===== ======================================================
``rx_valid``                 in    a word is presented
``rx_lane[1:0]``             in    the lane whose beats the word carries
``rx_data[511:0]``           in    four beat slots; slot ``s`` is bits [128s+127:128s]
``rx_beat_valid[3:0]``       in    slots in use, contiguous from slot 0
``rx_sof[3:0]``              in    the slot holds beat 0 of a fragment
``rx_credit[3:0]``           out   one pulse per beat credit returned to lane ``k``
============================ ===== ======================================================

All ingress signals are sampled on ``core_clk``. A word carries beats of one
lane only. It may end one fragment and start the next, and a fragment that
does not end in a word continues in the next word of the same lane. Words of
different lanes interleave freely. Slots above the last valid one are ignored,
as are ``rx_lane``, ``rx_data``, ``rx_beat_valid`` and ``rx_sof`` when
``rx_valid`` is low. A word with ``rx_valid`` high and no valid slot is
ignored.

A credit is one beat. The receive pipeline keeps one credit counter per lane,
cleared by ``core_rst_n`` (the same reset as ours). It may present a word for
lane ``k`` only when its counter for ``k`` covers every valid slot of the word,
and it adds one for each cycle in which ``rx_credit[k]`` is high. After a core
reset each lane returns exactly 8 credits, one per cycle, once the lane has
cleared its window state (about 71 cycles after ``core_rst_n`` rises).
``rx_credit`` is low while the core domain is in reset.

Each lane has an 8-beat holding buffer in the top. A credit is returned when
its beat leaves the holding buffer, whether the beat goes to the lane, to the
configuration decoder or is discarded. Without contention the credit of every
beat is on ``rx_credit`` by cycle 8, counting the cycle in which its word is at
the pins as cycle 0. This holds for two full words of one lane back to back
after an idle period. Contention means a lane that holds its input (see
`Lane input hold`_) or configuration packets of several lanes in one cycle.

The dispatcher checks that sender[1:0] of each header equals ``rx_lane``. A
fragment that fails is dropped whole (every beat up to the next start of
fragment of that lane), counted in ``DROP_MISMATCH`` and still credited.

Configuration packets (kind 1 and 2) leave the holding buffer to the
configuration decoder, one packet per cycle over all lanes, in round-robin
order between lanes. Within one lane, packets and fragments keep their order
of arrival as they leave the holding buffer.

Lane input hold
^^^^^^^^^^^^^^^

A lane stops taking new fragments when its free slots run low, so that a
fragment at its sender's expected sequence number never finds the slots full.
It also holds while a flush, a sender read or a batch close waits for a cycle
without a header, which takes a few cycles, and while it clears its window
state after reset. While a lane holds, its holding buffer stops before the
next beat that starts a data fragment. Beats that continue a fragment already
started, and configuration packets, still leave. The credits of held beats are
returned when the beats leave, so the receive pipeline is slowed instead of
losing data. The credit bound of 8 cycles does not apply while a lane holds.

A lane holds in this way while the egress is enabled, however long
``tx_credit`` keeps its lines waiting. While ``EGRESS_CONTROL.enable`` is 0
nothing drains staging, so a hold for want of free slots would not end. The
buffer of a lane that holds for want of free slots then does not stop before
the start of a data fragment but discards that fragment. Its first beat and
every later beat up to the next start of a data fragment leave the buffer
without reaching the lane, one per cycle, and are credited as they leave. A
configuration packet among them still goes to the decoder. The next start of
a data fragment ends the discard, and is itself discarded if the lane still
holds for want of free slots and the egress is still disabled. A fragment
whose first beat has already gone to the lane is never cut. The other holds
end by themselves, so with the egress disabled they stop the buffer as they
do with it enabled, and a lane with free slots discards nothing.

Each discarded fragment is counted once in ``DROP_DISABLED`` and sets
``ERROR_CAUSE`` bit 11. It never reaches the lane, so it changes no lane
counter, no sender's drop count and no ``sts_drop``. The holding buffers see
a change of the enable two to four ``core_clk`` cycles after the write of
``EGRESS_CONTROL`` takes effect in the host domain. Because a lane that
holds for want of free slots keeps draining while the egress is disabled, and
every other hold ends by itself, the packet that enables the egress again
always reaches the decoder, whatever the traffic on its lane.

Egress
------

============================ ===== ======================================================
port                         dir   meaning
============================ ===== ======================================================
``tx_valid``                 out   a write of one 64-byte line is presented
``tx_addr[47:6]``            out   line address
``tx_data[511:0]``           out   line data, byte ``b`` at bits [8b+7:8b]
``tx_be[63:0]``              out   byte enables
``tx_credit``                in    one pulse per write the DMA engine can take
============================ ===== ======================================================

All egress signals are on ``host_clk``. The egress keeps a credit count,
cleared by the host reset, that rises by one in each cycle with ``tx_credit``
high and falls by one with each write. The DMA engine holds no credit after a
host reset and never grants more than 64 writes ahead. ``tx_valid`` is high
for exactly one cycle per write and only while the count is above zero. The
other ``tx_`` outputs are meaningful only with ``tx_valid``.

The byte enables of a write are always a prefix: bytes 0 to ``last``.
Bytes whose enable is low are driven to zero. Writes come from the lanes'
records (`Host memory layout`_) and from configuration read responses. Writes
of one lane leave in the order the lane produced them; the order between lanes
and responses is free (round robin while credits last).

A configuration read response is written to the line address taken from the
read packet. ``tx_data[31:0]`` holds the register value,
``tx_data[63:32]`` the register address as the packet carried it (bits [1:0]
included), the rest is zero, and ``tx_be`` is ``64'hFF``.

Interrupts and status
---------------------

============================ ===== ======================================================
port                         dir   meaning (all on ``core_clk``, from flops)
============================ ===== ======================================================
``irq_batch[3:0]``           out   ``IRQ_STATUS[k] & IRQ_ENABLE[k]``
``irq_error``                out   any bit of ``ERROR_CAUSE & ERROR_ENABLE``
``sts_drop[3:0]``            out   high for one cycle for each cycle in which lane ``k`` counted a drop
``sts_stall[3:0]``           out   high in each cycle in which lane ``k`` has a fragment ready to release and holds it for lack of staging space or output queue room
============================ ===== ======================================================

``IRQ_STATUS[k]`` is set when the last line of a batch of lane ``k`` has been
written on ``tx``, not when the lane releases it. The batch's column counts it
in ``BATCHES``, ``BATCH_BYTES`` and ``BATCH_VALUES`` two ``core_clk`` cycles
later. Software that takes ``irq_batch`` therefore finds the whole batch in
host memory and counted in its column's registers.

Scan
----

============================ ===== ======================================================
port                         dir   meaning
============================ ===== ======================================================
``scan_in[35:0]``            in    chain inputs: ``8k+j`` is chain ``j`` of lane ``k``, 32 and 33 the top's ``core_clk`` chains, 34 and 35 its ``host_clk`` chains
``scan_out[35:0]``           out   chain outputs, same numbering
============================ ===== ======================================================

Chains stay inside one clock domain. In functional mode ``scan_en`` is 0 and
``scan_out`` carries no meaning.

Host memory layout
------------------

Each lane has ``COLUMNS`` columns, and each column writes three streams to
host memory: values, offsets and validity. A fragment's column is taken from
its header. Each stream has a base address register, which must be a multiple
of 64 (bits [5:0] read as zero), and the column keeps a running byte count
``N`` and value count ``M``, both 32 bits, cleared at the start of each batch.
When a data fragment with B value bytes and V values is released:

- its value bytes are written to ``VAL_BASE + N + j`` for ``j`` below B;
- its offsets, each plus ``N`` (modulo 2^32), are written as 32-bit words to
  ``OFF_BASE + 4(M + i)`` for ``i`` below V;
- its validity bits are written to bit ``(M + i) mod 8`` of byte
  ``VLD_BASE + (M + i)/8``;
- then ``N`` grows by B and ``M`` by V.

A batch ends with the release of a fragment whose end-of-batch bit is set, or
with a write to ``BATCH_CLOSE``. At the end of a batch the offset stream gets
one more word, the closing offset ``N``, at ``OFF_BASE + 4M``. The partial
last line of each stream is written with its bytes up to the last one used,
and validity bits beyond ``M`` in the last byte are zero. Then each base
address moves to the line after the last line its stream wrote in the batch
(a stream that wrote nothing keeps its base), and ``N`` and ``M`` are
cleared. The next batch of that column starts on fresh lines. Once the
batch's last line has been written on ``tx``, ``BATCH_BYTES`` and
``BATCH_VALUES`` take the batch's ``N`` and ``M`` and ``BATCHES`` rises by
one (`Interrupts and status`_).

Host memory is written in whole or partial lines only (``tx_be`` a prefix from
byte 0, because every line starts at a stream position that is a multiple of
64). A line is written once it is full, or at the end of its batch. Every
batch writes at least one line, the one holding its closing offset, and that
line is the batch's last write, which raises ``IRQ_STATUS[k]``.

Release order
^^^^^^^^^^^^^

Within one lane, each sender's data fragments are released in sequence order,
and each fragment's data is contiguous in each of its column's streams. The
order between fragments of different senders in one column is free: it
follows the order in which their senders' windows advanced. A fragment is
released only once all lower sequence numbers of its sender have been released
or dropped before their window passed them.

A lane has at most one batch end of each column on its way to ``tx``. The
next batch end of that column, by fragment or by ``BATCH_CLOSE``, is released
only once the last line of the batch before it has been written on ``tx``,
or dropped or discarded by a host reset (`Resets`_), and every fragment
behind it in the lane's release order waits with it.

Sequence window and drops
-------------------------

Each sender has an expected sequence number ``E`` (0 after a core reset) and a
16-fragment window [``E``, ``E`` + 15], modulo 2^32. For a data fragment with
sequence ``s`` let ``d = s - E`` modulo 2^32.

- ``d`` of 16 or more: dropped, counted in ``DROP_WINDOW``.
- ``d`` below 16 and already arrived: dropped, counted in ``DROP_DUPLICATE``.
- ``d`` from 1 to 15, not yet arrived: kept, if the lane's out-of-order
  fragments hold fewer than 48 slots; otherwise dropped and counted in
  ``DROP_SLOT``. Such a fragment holds an out-of-order slot from its arrival
  until its sender's window passes it, or until a flush of its sender ends.
- ``d`` = 0: kept; the window advances past it and past every following
  fragment that has already arrived, and they are released in order.

Fragments are judged in their order of arrival at the lane, exactly as if one
at a time, also when fragments of one sender arrive back to back.

Every drop is counted once, in the first rule that applies, in this order:
sender against ``rx_lane`` (top), format, framing, flush, window, duplicate,
slot. The one exception is a buffered fragment whose beats are still arriving
when the flush of its sender ends. It is counted in ``DROP_FLUSH``, and the
start of fragment that cuts it later adds nothing to ``DROP_FRAMING``.

- Format: kind 3, reserved bits set, column of ``COLUMNS`` or more, or S over
  128 bytes. Every beat up to the next start of fragment is discarded.
- Framing: a start of fragment arrives before the current fragment's last
  beat. The cut fragment is dropped (if it had been kept, its sequence number
  is consumed and it is freed without output when its turn to release comes)
  and the new beat starts a new fragment. A beat that starts no fragment and
  continues none is discarded and counted. A fragment whose beats simply stop
  waits for them. Only beats that reach the lane count here: a configuration
  packet, or a fragment dropped by the dispatcher, that starts inside an
  unfinished data fragment does not cut it, and the data beats that follow
  continue that fragment. A fragment discarded while the egress is disabled
  (`Lane input hold`_) does not cut it either.
- Flush: the fragment's sender has a flush in progress (`Flush`_).

Each dropped data fragment also increments its sender's 8-bit drop count
(saturating at 255), except format and framing drops, whose sender may be
wrong. Every drop pulses ``sts_drop[k]`` and sets ``ERROR_CAUSE`` bit ``k``.

Flush
^^^^^

Software flushes sender ``i`` of lane ``k`` by writing ``FLUSH_SEQ`` (the new
expected sequence number) and then ``FLUSH`` with the sender index. Every
read of ``FLUSH_STATUS`` after an accepted ``FLUSH``, also one in the same
ingress word, finds ``busy`` set until the flush ends. A fragment of the
sender that leaves its holding buffer up to 8 cycles after the ``FLUSH``
packet may still be judged against the old window. Later fragments of the
sender are dropped and counted in ``DROP_FLUSH``. Its buffered fragments that
have not been released are freed without output, and ``FLUSH_STATUS[14:8]``
gives their number. ``DROP_FLUSH`` counts them too, except a fragment that
was cut before the flush ended and is already counted in ``DROP_FRAMING``.
Its bitmap and drop count are cleared. Fragments of the sender that were
already released (queued or being read out) are still written to host
memory. Once no run queued before the flush remains in the release engine,
``E`` takes the new value and ``FLUSH_STATUS.busy`` falls. Fragments of the
sender are then judged against the new window. A write to ``FLUSH`` while
``busy`` is set is ignored and sets ``ERROR_CAUSE`` bit ``4+k``.

Configuration
-------------

A configuration packet addresses one 32-bit register; bits [1:0] of the
address are ignored. Bits [15:12] select a block: 0 the core registers, 1 the
host registers, 4 to 7 the registers of lanes 0 to 3. Bits [31:16] must be
zero. Writes to an address that maps to no register are ignored, and reads of
one return zero.

Every read, and every write to a host register, uses the one-entry mailbox to
``host_clk``. The mailbox is busy from the cycle the packet is accepted until
its acknowledge returns to ``core_clk`` (about 10 core cycles, plus any wait
for ``tx_credit`` for a read response), and while the host domain is in reset.
A packet that needs the mailbox while it is busy is dropped, counted in
``DROP_MAILBOX`` and sets ``ERROR_CAUSE`` bit 9. Software must see a read's
response before it sends the next packet that uses the mailbox. Writes to core
and lane registers do not use the mailbox, take effect within 8 cycles of the
packet leaving the holding buffer, and are executed in packet order.

Core registers (block 0)
^^^^^^^^^^^^^^^^^^^^^^^^

======== ================== ====== =========================================================
offset   name               access meaning
======== ================== ====== =========================================================
0x000    ``ID``             RO     [31:16] 0x5258, [15:8] revision 1, [7:0] ``COLUMNS``
0x004    ``IRQ_STATUS``     RW1C   [3:0] batch written, per lane
0x008    ``IRQ_ENABLE``     RW     [3:0], reset 0
0x00C    ``ERROR_CAUSE``    RW1C   [3:0] lane drop, [7:4] lane configuration error, [8] sender mismatch, [9] mailbox busy, [10] staged lines lost to a host reset, [11] fragments discarded with the egress disabled
0x010    ``ERROR_ENABLE``   RW     [11:0], reset 0
0x014    ``DROP_MISMATCH``  RO     fragments dropped for sender against ``rx_lane``, 32 bits, wraps
0x018    ``DROP_MAILBOX``   RO     packets dropped because the mailbox was busy, 32 bits, wraps
0x01C    ``DROP_DISABLED``  RO     fragments discarded at a lane held for want of free slots with the egress disabled, 32 bits, wraps
======== ================== ====== =========================================================

A hardware event that sets a bit in the cycle in which software clears it
leaves the bit set.

Host registers (block 1)
^^^^^^^^^^^^^^^^^^^^^^^^

======== ================== ====== ===========================================================
offset   name               access meaning
======== ================== ====== ===========================================================
0x000    ``EGRESS_CONTROL`` RW     [0] enable, reset 1; while 0 the arbiter grants no lane line and a lane held for want of free slots discards data (`Lane input hold`_)
0x004    ``EGRESS_LINES``   RO     lines written on ``tx`` since the host reset, 32 bits, wraps
======== ================== ====== ===========================================================

The host registers return to their reset values in a host reset. Configuration read
responses are granted whatever ``EGRESS_CONTROL.enable`` holds, so that
software can always read the register back and enable the egress again.

Lane registers (blocks 4 to 7)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Column ``c`` has its registers at ``0x40 * c``. Every lane register is
cleared by the core reset, except the free slot field of ``SLOT_STATUS``,
which then reads 64.

========== ================== ====== =========================================================
offset     name               access meaning
========== ================== ====== =========================================================
0x00       ``VAL_BASE_LO``    RW     value stream base [31:6]; [5:0] read 0
0x04       ``VAL_BASE_HI``    RW     value stream base [47:32] in [15:0]
0x08       ``OFF_BASE_LO``    RW     offset stream base [31:6]
0x0C       ``OFF_BASE_HI``    RW     offset stream base [47:32]
0x10       ``VLD_BASE_LO``    RW     validity stream base [31:6]
0x14       ``VLD_BASE_HI``    RW     validity stream base [47:32]
0x18       ``BYTE_COUNT``     RO     running byte count ``N``
0x1C       ``VALUE_COUNT``    RO     running value count ``M``
0x20       ``BATCH_BYTES``    RO     ``N`` of the last batch whose last line has been written on ``tx``
0x24       ``BATCH_VALUES``   RO     ``M`` of that batch
0x28       ``BATCHES``        RO     batches whose last line has been written on ``tx``, 32 bits, wraps
========== ================== ====== =========================================================

========== ==================== ====== =========================================================
offset     name                 access meaning
========== ==================== ====== =========================================================
0x100      ``DROP_WINDOW``      RO     counters, 32 bits, wrap
0x104      ``DROP_DUPLICATE``   RO
0x108      ``DROP_SLOT``        RO
0x10C      ``DROP_FORMAT``      RO
0x110      ``DROP_FRAMING``     RO
0x114      ``DROP_FLUSH``       RO
0x118      ``RELEASED``         RO     data fragments released to the assembler
0x11C      ``SLOT_STATUS``      RO     [6:0] free slots, [14:8] slots held by out-of-order fragments
0x200      ``FLUSH_SEQ``        RW     new expected sequence for the next flush
0x204      ``FLUSH``            W      [5:0] lane-local sender index (sender[7:2]); starts a flush
0x208      ``FLUSH_STATUS``     RO     [0] busy, [14:8] slots freed by the last flush
0x20C      ``BATCH_CLOSE``      W      bit ``c`` ends the batch of column ``c``
0x300      ``SENDER_SELECT``    RW     [5:0] lane-local sender index for the three registers below
0x304      ``SENDER_EXPECTED``  RO     ``E`` of the selected sender
0x308      ``SENDER_BITMAP``    RO     [15:0] arrival bitmap, bit ``d`` for ``E + d``
0x30C      ``SENDER_DROPS``     RO     [7:0] drop count of the selected sender
========== ==================== ====== =========================================================

The column registers hold base addresses as bytes; a write to a ``_LO``
register sets bits [31:6]. Software writes a column's base registers only
while the column has no batch in progress (before its first fragment, or after
its batch end). After a ``BATCH_CLOSE`` the batch has ended once the column's
``BATCHES`` has moved, and a base written before that can take the closing
lines of the batch. A write in the cycle in which a batch end moves the same
base wins over the move.

``BATCH_CLOSE`` ends a batch exactly as a zero-length fragment (B = 0, V = 0)
with end of batch would, released after every fragment already released. A
``BATCH_CLOSE`` that names a column whose earlier close has not yet ended its
batch may merge with it into one batch end.

Resets
------

The state that spans both domains (staging pointers and their synchronizers,
the mailbox toggles) is cleared only by a joint clear. The core domain
starts it when it is in reset and sees the host domain in reset too. It asks
the host domain by a request and acknowledge, and both sides keep the staging
buffers and the mailbox idle until the handshake is complete. A reset of one
domain alone flushes that state instead, so no pointer ever jumps across a
synchronizer.

Core reset alone. The lanes, dispatcher and decoder restart. The window state
of every sender is cleared (``E`` = 0), and the registers of blocks 0 and
4 to 7 return to their reset values. Fragments buffered in the lanes are lost.
A record that a lane had only partly written to staging is never sent. Records
already complete in staging are still written on ``tx``. The last line of
such a batch sets ``IRQ_STATUS[k]`` when it is written after the reset, but
the batch is not counted in the lane registers, and the lane's new batch ends
do not wait for it (`Release order`_). The dispatcher returns credits only
once each lane is ready again.

Host reset alone. The egress grants nothing from the first cycle in which it
sees the reset, and the partial line in each line register is dropped. Every
line that was staged and not yet written on ``tx`` is discarded, and the read
side restarts at the next record boundary. A batch whose last line is dropped
or discarded in this way sets no ``IRQ_STATUS`` bit and is not counted in its
column's ``BATCHES``, ``BATCH_BYTES`` and ``BATCH_VALUES``. A batch whose last
line is staged after the reset has ended, because its records were still in
the lane, is written and counted as usual. The core side sees the host reset
through a synchronizer, holds every lane's release until it ends, and sets
``ERROR_CAUSE`` bit 10 if any staged line was discarded. The host registers
return to their reset values and a mailbox request in flight is discarded (its
response is not written). While the host domain is in reset, the mailbox is
busy.

No port accepts a transfer while the logic behind it is in reset: ``rx_credit``
is low during a core reset and ``tx_valid`` is low during a host reset, and
``tx_credit`` pulses in a host reset, including its synchronized tail, are
not counted.

Lane partition ports
--------------------

``rxc_lane`` is hardened once and placed four times. Every input is captured
in a flop at the pin and every output leaves from a flop.

======================== ===== =========================================================
port                     dir   meaning
======================== ===== =========================================================
``core_clk``             in    the lane's only clock
``rst_n``                in    synchronous active-low reset, already synchronized
``scan_en``              in    scan shift enable
``scan_in[7:0]``         in    chain inputs
``scan_out[7:0]``        out   chain outputs
``in_valid``             in    a beat is presented
``in_sof``               in    the beat is beat 0 of a fragment
``in_data[127:0]``       in    the beat
``in_ready``             out   high once the lane has cleared its window state after reset
``in_hold``              out   the holding buffer must stop before the next start of a data fragment
``in_full``              out   high with ``in_hold`` while the hold is for want of free slots, which only a release of slots ends
``cfg_valid``            in    a register access
``cfg_write``            in    1 write, 0 read
``cfg_addr[11:0]``       in    byte address inside the lane's block
``cfg_wdata[31:0]``      in    write data
``cfg_rvalid``           out   read data is presented, one cycle per read
``cfg_rdata[31:0]``      out   read data
``out_valid``            out   a staging entry is presented
``out_first``            out   the entry is a record's header
``out_last``             out   the entry is a record's last
``out_data[127:0]``      out   the entry
``stg_free[7:0]``        in    free staging entries, 0 to 128
``rel_hold``             in    the core side sees a host reset: release nothing
``batch_written[1:0]``   in    bit ``c`` is high for one cycle for each last line of a batch of column ``c`` written on ``tx``
``batch_lost[1:0]``      in    bit ``c`` is high for one cycle for each last line of a batch of column ``c`` dropped or discarded by a host reset
``sts_drop``             out   a drop was counted
``sts_stall``            out   release held for staging space or output queue room
``sts_error``            out   a configuration error (flush while busy)
======================== ===== =========================================================

The lane sees no more than one ``cfg_valid`` per cycle and at most one read
outstanding. A read is answered by ``cfg_rvalid`` within 32 cycles.

``in_hold`` and ``in_full`` are sampled by the top and act on the beat that
leaves the holding buffer two cycles after the lane raised them. The lane
therefore raises the hold while it still has free slots for every header that
can arrive in that time.

Every last line of a batch that the lane has released since its own reset
pulses exactly one of ``batch_written`` and ``batch_lost``, in its column's
bit. A line of a record that was complete in staging before the lane's last
reset pulses neither.

``stg_free`` in cycle ``t`` has counted as used every entry that the lane
presented with ``out_valid`` in cycle ``t-3`` or earlier. The lane must treat
the entries it presented in the last two cycles as used too.

Staging records
^^^^^^^^^^^^^^^

Each record is one header entry followed by one to four data entries, presented
on consecutive cycles. The header entry holds:

============ ===================================================================
bits         field
============ ===================================================================
[41:0]       line address [47:6]
[47:42]      last valid byte of the line, 0 to 63
[49:48]      stream: 0 values, 1 offsets, 2 validity
[51:50]      column
[52]         batch end: the last record of a batch
[127:53]     zero
============ ===================================================================

The record has ``last/16 + 1`` data entries; data entry ``i`` holds bytes
[16i+15:16i] of the line, and bytes after ``last`` are zero. The staging
buffer sends a record on ``tx`` only once it is written whole.

Change order A
--------------

Change order A belongs to the next stepping and is taken as an ECO on the
routed lane. It changes when a lane releases its next fragment, and nothing
else that is seen at the ports and registers.

A lane's staging space is counted in staging entries. It is the lane's free
staging entries less the entries that the lane has presented but
``stg_free`` does not count yet, and less the entries of the records that
wait in the lane's output queue. The base design releases nothing while this
space is under 8. With the change, the next fragment waits only while the
space is under its own beat count, ceil(S/16) as its slot descriptor holds
it. A beat and an entry are both 128 bits, so each beat counts as one entry.
Beat 0 carries the header and is part of the count, and the header entries of
the records that the fragment will produce add nothing.

=========================== ============================ ============================
next in the release order   base design waits while      change order A waits while
=========================== ============================ ============================
data fragment of n beats    space is under 8             space is under n
batch close                 space is under 8             space is under 1
=========================== ============================ ============================

This rule only paces the release. A released fragment can need more entries
than its beat count, because a single-beat fragment can complete three lines
(15 entries, 19 at end of batch). The output queue holds each record until
the staging credit covers it whole, as in the base design (design review,
finding R8), so staging is never overrun and the lines wait in the output
queue instead.

No fragment waits for ever. A count is at most 8 and a lane has 128 staging
entries, so every fragment is released once the egress has emptied staging.

``sts_stall[k]`` follows the same rule. It is high in each cycle in which lane
``k`` has a fragment ready and holds it because the space is under that
fragment's count or the output queue is full. A release held only by a host
reset, or a batch end that waits for the last line of its column's previous
batch (`Release order`_), does not raise it.

While the egress holds a lane's lines (``EGRESS_CONTROL.enable`` at 0, or no
``tx_credit``), the lane's line register holds the first record and the
header entry of the second, which no longer count as used. For example, 26
records of 5 entries (fragments of 64 value bytes and no values into a
line-aligned column) leave 128 - 130 + 5 + 1 = 4 entries of space.
The bench run ``stall`` sets up exactly this, then sends one more fragment to
another column of the same lane and reads ``RELEASED``.

=========================== ============= ========================= =========================
case                        space         base design               change order A
=========================== ============= ========================= =========================
next fragment of 4 beats    4 entries     held, ``sts_stall`` high  released
next fragment of 5 beats    4 entries     held, ``sts_stall`` high  held, ``sts_stall`` high
=========================== ============= ========================= =========================


Change order B
--------------

The ECO revision of the top adds a high-water mark to the egress arbiter. A
lane whose staging buffer fills up past the mark is favoured over the round
robin, so that its lines drain before the lane has to hold its release. The
change waits for the host DMA team to approve its burst scheduling, so it
is off after reset. With the mark at its reset value the egress grants in
exactly the base revision's round-robin order, cycle for cycle.

The mark is a field of ``EGRESS_CONTROL`` (host register 0x000):

======= ============== ===== =========================================================
bits    field          reset meaning
======= ============== ===== =========================================================
[0]     enable         1     as in the base revision
[3:1]                  0     read as zero
[7:4]   ``HIGH_WATER`` 0     mark M in groups of four staging records, 0 switches it off
[31:8]                 0     read as zero
======= ============== ===== =========================================================

Both fields are written by every write to ``EGRESS_CONTROL``. The host reset
clears them and a core reset alone leaves them.

Staging fill
^^^^^^^^^^^^

The egress sees a lane's fill in records, and every record is one line
written on ``tx``. It counts the records the lane has published to
``host_clk`` (P) and the records whose header it has read (S), both modulo
128 and cleared only by the joint clear of both resets. The egress reads the
header of the next record while a line waits in its line register, so up to
two waiting records have had their headers read, one in the line register and
one in the next-header register. A lane with n lines waiting in staging, these
two included, therefore has a fill P - S of n - 2 for n of 2 or more, and
P = S for n of 1 or 0.

A lane is above the mark when M is not 0 and floor(P/4) - floor(S/4), taken
modulo 32, is M or more. Because both counts are rounded to groups of four,
a fill P - S of 4M + 3 or more is always above the mark and one of 4M - 4 or
less never is. In between it depends on where the counts stand. For example,
with M = 2 a fill of 7 is above the mark at P = 44 and S = 37 (11 - 9), but
not at P = 47 and S = 40 (11 - 10). We round in this way because the full
subtraction does not fit the size of the ECO. The comparison is registered,
so a grant uses the counts and the mark of the cycle before.

Grant order
^^^^^^^^^^^

The round-robin grant is that of the base revision. Requesters 0 to 3 are
the lanes and 4 is the configuration read response, and the search starts
after the last round-robin winner.

While at least one lane is above the mark, a grant that does not directly
follow a mark grant is a mark grant. Its search starts at the lowest-numbered
lane above the mark and takes the first requester at or after it, wrapping
round to requester 0. A mark grant leaves the round-robin pointer where it
was. With two or more lanes above the mark, the lowest-numbered one starts
every mark grant and the others are served by the round-robin grants. Note
that the lane above the mark need not be requesting. If its line is not yet
ready, the mark grant goes to the next requester after it. When ``tx_credit``
limits the egress, which is where the mark matters, every lane's line is
ready at each grant.

For example, with lines ready in all four lanes, no read response and lane 0
above the mark, the grants after a round-robin grant to lane 3 go to lanes
0, 0, 0, 1, 0, 2, 0, 3, 0, 0. The first is a mark grant, the second a
round-robin grant that wraps to lane 0, and from then on the two kinds
alternate.

A lane above the mark cannot starve the others. Mark grants never follow
each other, and only round-robin grants move the pointer, so a requester that
keeps its request is granted within 10 grants, against 5 in the base
revision.
