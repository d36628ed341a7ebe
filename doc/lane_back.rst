Lane back
---------

The back of the lane (``rxc_lane_back``) turns released fragments into staging
records. It holds a beat buffer (``rxc_beat_buffer``), the column assembler
(``rxc_assembler`` with one ``rxc_column`` of line buffers per column), the
output queue (``rxc_output_queue`` with one ``rxc_record_ring`` per stream)
and the lane registers (``rxc_lane_regs``). Streams are numbered as in the record header:
0 values, 1 offsets, 2 validity.

Assembler pipeline
^^^^^^^^^^^^^^^^^^

Every beat on ``rel_*`` enters the beat buffer, whose head register feeds the
assembler. A fragment passes four stages one cycle apart. The first beat's
header drives the column update, so a column can take a single-beat fragment
in every cycle. A first beat is taken only when every ring of the output
queue has room for the records that the fragment will produce. Until then it
waits at the head of the beat buffer, and the beats behind it wait too.

=========== ===================================================================
stage       work
=========== ===================================================================
update      A first beat whose records fit is taken. The column's N and M
            take N + B and M + V (both 0 at end of batch), the fragment's N0,
            M0, B, V, column and the three rotation amounts are captured, and
            the records are reserved in the output queue. Later beats of the
            fragment are taken as they come.
align       From the beat index k and the captured fields, the stream range
            that the beat carries is found for each stream. Offsets get N0
            added, and the value, offset and validity funnels rotate the beat
            so that every unit sits in the slot of its stream position modulo
            16 bytes, 4 words or 128 bits. The closing offset N0 + B is put in
            the free word slot of the last beat at end of batch.
write       The beat is written into the column's line buffers from its start
            position p to p + n. Units that run past the line end go to the
            spill registers. Completion and the last byte of each record are
            worked out.
emit        Each line completed by the write is copied into its stream's ring
            with its address (base plus line index), and the spill is written
            back to the front of the line buffer. At end of batch the line
            buffers' partial lines and the spill go to the rings instead, and
            the bases move.
=========== ===================================================================

The rotation amounts depend only on N0, M0, B and V, so they are fixed at the
update and the same for every beat of the fragment. The funnels therefore sit
in the align stage, a cycle after the loop that updates N and M.

A beat on ``rel_*`` in cycle u reaches the head register in cycle u + 1 when
the beat buffer is empty, and a record it completes can have its header on
``out_*`` from cycle u + 6 on.

Byte routing of a beat
^^^^^^^^^^^^^^^^^^^^^^

Beat k holds fragment bytes 16k to 16k + 15. With the payload laid out as in
the fragment format, the beat carries these units:

======== ================================================ ============ =================================
stream   unit i carried by the beat                       position     rotation
======== ================================================ ============ =================================
values   byte i = 16k + b − 8 − 4V, with i below B        N0 + i bytes (N0 − 8 − 4V) mod 16 bytes
offsets  word i = 4k + w − 2, with i below V              M0 + i words (M0 + 2) mod 4 words
validity bit i = 128k + t − 8(8 + 4V + B), with i below V M0 + i bits  (M0 − 8(8 + 4V + B)) mod 128 bits
======== ================================================ ============ =================================

Here b, w and t are the byte, word and bit of the beat. The indices that a
beat carries are contiguous, so each stream gets one range [p, p + n) with p
the position modulo the line. At most 16 bytes enter a stream per cycle,
because they all come from one beat.

For example, take V = 3 and B = 5 with N0 = 62 and M0 = 14, which is 26 bytes
in two beats. Beat 0 carries offsets 0 and 1 in its words 2 and 3, at word
positions 14 and 15, which completes the offset line. Beat 1 carries offset 2
in word 0 (word position 16, the front of the next line), the five value bytes
in bytes 4 to 8 (positions 62 to 66, so three bytes spill), and the bitmap in
byte 9 (bit positions 14 to 16).

Line buffers and spill
^^^^^^^^^^^^^^^^^^^^^^

Each column has one 64-byte line buffer per stream. Value and validity
buffers are clock-gated per byte and offset buffers per word, and a buffer
unit always loads from the funnel slot of its position. A beat can run past
the line end by at most 15 value bytes (p up to 63, n up to 16), 3 offset
words or 28 validity bits. Those units go to spill registers that all columns
share (15 bytes, 3 words and 32 bits), because the line they belong to is
copied out of the buffer in the next cycle. In that cycle the spill is written
to the front of the buffer, next to whatever the next beat of the same column
writes there.

Validity bits arrive at any bit position, but the buffers load whole bytes.
Each column keeps the bits of its partial last validity byte in an 8-bit tail
register, and the write stage ORs them into the first byte of the column's
next validity write. The align stage clears every beat bit outside the
bitmap, so the funnel leaves those low bit slots clear and pads the last
byte of each write with zeros. The bits beyond M in the last byte of a batch
therefore read zero, and the tail is cleared at end of batch. Bytes after
``last`` in other lines may hold old data, and the output queue clears them
in the record's last entry.

Output queue and records
^^^^^^^^^^^^^^^^^^^^^^^^

Each stream has a ring of record slots. A slot holds a line (512 bits, the
first entry gated apart because a spill record writes only that one) and a
51-bit header: line address, last byte, column and batch end. In one emit
cycle a stream can push a main record and a spill record, and the order queue
keeps one 6-bit mask per emit cycle so that records leave in the order value,
validity, offset within the cycle, and in cycle order otherwise. The offset
record holding the closing offset is the last of its emit cycle and carries
the batch-end flag.

A record starts, with its header entry, only if the staging credit covers all
of its entries (see below). Its data entries follow on consecutive cycles,
and the slot is returned to the ring the cycle after its last entry is loaded
onto ``out_*``. The order queue has one entry per ring slot, since every
entry holds at least one record.

Worst case per fragment and queue size
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The worst cases below come from an enumeration of every B, V and start
position that the fragment format allows.

=============================== ======= ============ ===============
fragment                        records data entries staging entries
=============================== ======= ============ ===============
single beat                     3       12           15
single beat, end of batch       5       14           19
any size                        4       16           20
any size, end of batch          7       22           29
=============================== ======= ============ ===============

Per stream, one fragment produces at most 3 records. The number is exact and
known at the update: a stream at position p that grows by n units completes
floor((p + n)/L) lines (L is 64 bytes, 16 words or 512 bits) and adds one
partial record at end of batch when (p + n) mod L is not 0. Offsets grow by
V + 1 at end of batch. The update takes a first beat only when, for every
stream, the ring's room (slots less records reserved and not yet sent) is at
least this number, so a push never finds its ring full.

The rings therefore need no margin, and their size only sets throughput. Each
has 3 slots, the most that one fragment needs in one stream, so every
fragment can be taken once the rings drain. The sizing case is single-beat
fragments with V = 1 and B = 3 rotating over three columns that started
line-aligned. At the 64th fragment of each column the value and offset lines
of all three columns complete within three cycles, six lines or 30 entries,
and at the 512th fragment the three validity lines complete as well, nine
lines or 45 entries. Each ring takes three records, the fragments that follow
need none, and the entries leave at one per cycle before the next line of
any stream completes 16 fragments (48 cycles) later. A simulation of 3,300
such fragments took 3,300 cycles with ``asm_hold`` low throughout.

Beat buffer and asm_hold
^^^^^^^^^^^^^^^^^^^^^^^^

The front decides to start a fragment in its release stage with the
``asm_hold`` of that cycle, and the beat reaches ``rel_*`` two cycles later.
When the back computes ``asm_hold`` for cycle c + 1, the beats that the front
issued in cycles c − 1 and c are still on their way, and a fragment that it
starts in cycle c + 1 can bring 8 more. So up to 10 beats can arrive from
cycle c + 1 on, and the back cannot refuse any of them.

The beat buffer holds 12 beats (11 entries and the head register).
``asm_hold``\ (c + 1) is high when more than 2 beats are held at the end of
cycle c. While nothing waits, a beat passes straight to the head register and
the buffer holds at most one beat, so the hold rises only after the update
has waited for ring room for a cycle or more. After reset the buffer is empty
and ``asm_hold`` is low.

This relies on the front starting no fragment in a cycle in which it sees
``asm_hold`` high, presenting a first beat no more than two cycles after the
cycle in which it saw ``asm_hold`` low, and presenting a fragment's beats on
consecutive cycles.

============================== =======
storage                        flops
============================== =======
ring slots, 9 of 563 bits      5,067
order queue, 9 of 6 bits       54
beat buffer, 12 of 130 bits    1,560
line buffers, 9 of 512 bits    4,608
spill registers                248
validity tails, 3 of 8 bits    24
============================== =======

Staging credit and stg_space
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``stg_free`` is registered at the pin, so in cycle t the back sees
S(t) = ``stg_free``\ (t − 1), which counts as used every entry presented in
cycle t − 4 or earlier. Let P(t) be the number of cycles from t − 3 to t in
which ``out_valid`` is high, and Q(t) the staging entries (header and data)
of the records held in the rings in cycle t that are not yet loaded onto
``out_*``.

- A record of n entries loads its header in cycle t only if S(t) − P(t) is at
  least n.
- ``stg_space``\ (t + 1) = max(0, S(t) − P(t) − Q(t)), from a flop.

Records that are reserved but not yet pushed are not in Q. The front's rule of
releasing nothing while ``stg_space`` is below 8 is a throttle only, because
the exact check is the one on each record.

Lane registers
^^^^^^^^^^^^^^

The ``cfg_*`` inputs are registered at the pins, and a read is answered from
flops two cycles after ``cfg_valid``. A read of ``SENDER_EXPECTED``,
``SENDER_BITMAP`` or ``SENDER_DROPS`` sends ``sender_read`` with
``sender_select`` in the next cycle and is answered the cycle after
``sender_done``, so at most 27 cycles after ``cfg_valid`` when the front
answers within 24. Reads of ``FLUSH``, ``BATCH_CLOSE`` and of unmapped
addresses return zero. ``FLUSH_STATUS[0]`` reads ``flush_busy`` or
``flush_valid``, so a read right behind an accepted ``FLUSH`` finds the flush
busy.

The bases move three cycles after the last beat of the closing fragment is
taken, when its last records are pushed. The batch's ``N`` and ``M`` go into
the column's pending registers one cycle after that beat. ``BATCH_BYTES``,
``BATCH_VALUES`` and ``BATCHES`` take them two cycles after the column's bit
of ``batch_written`` pulses at the lane's pin. The column's bit of
``batch_lost`` pulses instead when a host reset has dropped or discarded the
batch's last line, and then the pending batch is dropped without moving the
registers. The same two pin flops feed the release engine, which starts no
second batch end of the column before one of them pulses, so one pending
batch per column is enough, and each pulse belongs to the batch that is
pending. Lines of records staged before the lane's last reset pulse neither.
A pulse with nothing pending is ignored.

When requests meet, the outcome is as follows.

================================================ =====================================================================
case                                             outcome
================================================ =====================================================================
write to a base register in the cycle a batch    the written half takes the write data, the other half keeps its
end moves that base                              value, and the move of that base is lost; the column's other
                                                 bases still move
``BATCH_CLOSE`` with several bits                one ``close_valid`` per cycle, lowest column first
``BATCH_CLOSE`` bit for a column whose close is  merged with it into one batch end
still pending behind a lower column
``FLUSH`` while ``flush_busy``, or in the cycle   ignored, ``sts_error`` high for one cycle
after an accepted ``FLUSH`` (the back counts its
own request as busy until the front raises
``flush_busy``, one cycle after ``flush_valid``)
record ready while staging credit is short       the record waits whole; no entry of it is presented
record pushed into a ring while the ring's head  both happen; pointers are independent, and the reservation made at
record leaves                                    the update guarantees the slot
first beat whose records do not fit the rings    it waits at the head of the beat buffer, and the slot of a record
                                                 that leaves counts as room from the next cycle
pulse as the column's next batch end arrives     the pending batch moves into the registers (``batch_written``) or is dropped (``batch_lost``), and the new one becomes pending
================================================ =====================================================================

Timing
^^^^^^

The loop that must close in one cycle is the column update: the header
fields and the reservation check enable a clock gate per column, and each
column's N and M registers load through their own adders, so the column
select is not in the loop. The fragment layout offsets (8 + 4V and
8 + 4V + B) are also formed at the update, which keeps the align stage to
the clamps and the funnels. In the emit stage the main, spill and next-base
line indices come from the write stage, so each address is a single add to
the base.

A trial synthesis of ``rxc_lane_back`` alone with the project's synthesis
script gave 56,936 cells, 13,811 flops and 464 clock gates (8,263 um2), and
a plain synthesis with RVT cells only gave 46,117 cells. A timing check of
the first netlist at SS with 5% derate and 28 ps uncertainty,
after buffering but with no placement and so no wire delay, gave a worst
slack of 74 ps (a ring header address). The column update had 121 ps at the
count registers and 123 ps at the clock gate enables, and 587 ps from
``head_valid`` and ``head_first``, where the release-stall term of the first
change order will join the enable. These figures will shrink once wires are
in, and placed timing of the lane has not been run.
