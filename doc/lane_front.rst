Lane front pipeline
-------------------

The front (``rxc_lane_front``) takes one beat per cycle from the holding
buffer, stores it in a slot of the reorder buffer as it arrives, judges each
header against its sender's window, and releases fragments to the back in
sequence order. It has five units, one file each: the input
(``rxc_lane_input``), the window tracker (``rxc_window``), the slot manager
(``rxc_slots``), the reorder buffer (``rxc_reorder``) and the release engine
(``rxc_release``). The slot descriptor macro is placed in the front itself.

A single-beat fragment at its sender's expected sequence number goes through
the front as follows. Cycle 0 is the cycle in which the beat is in the input
pin flops.

===== ================================================================================
cycle step
===== ================================================================================
0     header decoded, format checked, beat count known; slot taken; beat written into the reorder buffer; window entry read issued
1     S1: window entry on the macro output, corrected for writes it missed; descriptor written
2     S2: entry checked, verdict and new entry formed
3     S3: new entry written back; run pushed into the release queue; slot marked kept
4     release queue head loaded into the run register
5     L: tag lookup finds the slot
6     D: complete bit checked, descriptor read issued
7     Q: descriptor on the macro output
8     R: release decision with the beat count in a flop; beat read issued; slot freed
9     beat on the reorder macro output, bank selected into ``rel_data``
10    ``rel_valid`` and ``rel_first`` presented to the back
===== ================================================================================

Every stage takes a new fragment in every cycle, so single-beat fragments of
one column leave at one per cycle. The smoke run of the front alone released
3200 in-order single-beat fragments of 16 senders in 3200 cycles, with the
input never held.

Input and framing
^^^^^^^^^^^^^^^^^

``in_valid``, ``in_sof`` and ``in_data`` are captured in pin flops. A header
is decoded straight from those flops. Its size is S = 8 + 4V + B + ceil(V/8)
and its beat count is ceil(S/16), computed in the same cycle so that the next
beat can be framed. A header is a format error when its kind is not 0, a
reserved bit is set, its column is ``COLUMNS`` or more, or S is over 128. The
beats after a format error are discarded up to the next start of fragment.

A start of fragment before the expected last beat cuts the fragment. If the
cut fragment still holds its slot, the slot is marked complete and bad, so the
release engine frees it without output when its turn comes. A beat that
starts no fragment and continues none is an orphan. Cuts and orphans are
counted in ``DROP_FRAMING`` in the cycle they are seen. The cut of a fragment
whose slot a flush has already freed is not counted (see Flush below).

Every header takes the allocator's next slot in cycle 0, including headers
that will be dropped. Beat 0 is written at address {slot[3:0], 0} of bank
slot[5:4], and each later beat at its own index. A header with a format error
is written too, which is harmless because its slot is freed at S3, and it
keeps the format check off the write enable. The descriptor (below) is
written in cycle 1.

A framing drop comes before a flush, window, duplicate or slot drop in the
order of the interface description, but it can only be known at the end of a
fragment. We therefore count a single-beat fragment's window verdict at S3 of
its header, and a longer fragment's verdict at its last beat. The last beat is
never a header cycle, so the input issues an end operation into the window
pipeline in that cycle. The end operation takes the verdict of its header (in
S3 at that moment, or in the register that holds the last header verdict) and
then counts the drop and increments the sender's drop count. A cut fragment
issues no end operation, so its drop is counted once, as framing, and its
sender's drop count is left alone.

Window tracker
^^^^^^^^^^^^^^

One two-port 64x64 macro holds an entry per sender.

========== ==================================================================
bits       field
========== ==================================================================
[31:0]     expected sequence number E
[47:32]    arrival bitmap, bit d for E + d (bit 0 is always 0 at rest)
[55:48]    drop count, saturating at 255
[63:56]    spare, written as zero
========== ==================================================================

An operation reads its entry in the cycle it is issued. S1 registers the macro
output, S2 checks the entry and forms the new one, S3 holds the new entry in a
register that drives the macro write port, and S4 keeps it for one more
cycle. The check in S2 computes d = s - E, the verdict (format, flush, window
for d of 16 or more, duplicate, slot, or keep), the trailing ones of the
bitmap with bit 0 set, the advanced E and the shifted bitmap, all in one
cycle. A kept fragment with d = 0 pushes the run (sender, s, advance) into the
release queue at S3.

Back-to-back operations on one sender must see each other's results. The
macro read returns the old word when the write happens on the same edge, so
we correct the entry from the later stages, newest first.

========================== =========================== ==========================
operation ahead, same      where its entry is found    used at
sender
========================== =========================== ==========================
1 cycle ahead              S3 register                 S2, in place of the read
2 cycles ahead             S3 register                 S1, before the read is registered
3 cycles ahead             S4 register (written on     S1
                           the edge of our read)
4 or more cycles ahead     macro                       no bypass
========================== =========================== ==========================

The one-cycle loop is S3 register, a 2:1 mux, the S2 check and back into S3.
Its mux select is a flop set in S1. After reset the tracker walks all 64
entries with E = 0 and raises ``in_ready`` after the walk (64 cycles).

Operations other than headers and fragment ends (flush clear, flush apply,
sender read, batch close) are issued only in cycles without either. While one
waits, ``in_hold`` is raised, and the first cycle without a header gives it
the macro ports. In the smoke run a sender read under full-rate traffic was
answered in 7 cycles.

Slot manager
^^^^^^^^^^^^

The 64 slots are kept as a free vector. A find-first in two levels of eight
selects the next slot, from the free set minus the slot taken in this cycle,
and holds it in a flop for the next header. A slot freed in cycle t joins the
free set at the end of t, so the allocator can hand it out from cycle t + 2.
``free_slots`` counts the free set exactly. Per slot we keep:

============ ============================================================================
state        meaning
============ ============================================================================
tag          {sender[5:0], sequence[6:0]}, flops in rows clock-gated by the take
kept         set at S3 for a kept fragment, cleared when the slot is freed
complete     set at the last beat or at a cut, cleared at the take
bad          set at a cut, cleared at the take
============ ============================================================================

The release lookup compares the key with every kept tag in one cycle. Only
kept slots match, so a duplicate or an out-of-window header that holds a slot
for its verdict never aliases a released fragment.

Slots are freed by a drop (S3 of the header), by the release of the last beat,
by a bad slot reaching the release engine, and by a flush apply, which frees
every kept slot of the flushed sender in one cycle.

Input hold
^^^^^^^^^^

``in_hold`` comes from a flop. When we decide to raise it in cycle x, it is
high in x + 1, the top stops the beat that would leave its holding buffer in
x + 3, and that beat would have reached our pin flops in x + 4. Headers at
our pins in x + 1 to x + 3 are already on their way, so a decision in cycle x
must leave slots for those three headers. We raise the hold when the free
count, less the take of this cycle and less the batch closes queued (below),
is under 4, which covers them with no slot to spare (the message model of
doc/model.rst fails with a threshold of 3). Because the count follows the free set and the allocator looks at
the free set less the current take, every header that arrives finds a slot.

``in_full`` is a flop beside ``in_hold`` that takes this slot decision
only. The hold also rises while an operation waits for a free cycle (Window
tracker above) and while the tracker walks its entries after reset, and
those holds end by themselves. The slot hold ends only when the release
engine frees slots, and with the egress disabled the release engine stops
once staging is full, so that hold can last for good. ``in_full`` tells the
top which hold that is (top level, Dispatcher and holding buffer).

A single-beat fragment is out of the free count from cycle 1 to cycle 8, so
at one fragment per cycle 8 slots are in flight (the smoke run of the front
bottomed out at 56 free slots), and 9 once the current take is subtracted.
Out-of-order fragments may hold at most 64 - R = 48 slots. With
R = ``SLOT_RESERVE`` = 16, full-rate in-order traffic therefore leaves
64 - 48 - 9 = 7 slots for the hold decision. That is above 4, so in-order
traffic is never held by the slot count and never finds the slots full. The
reserve needs 9 + 4 = 13 slots and has 3 to spare. A dropped header holds its
slot only until S3, and a fragment of n beats arrives every n cycles, so
neither needs more.

Release engine
^^^^^^^^^^^^^^

The release queue has 64 entries in clock-gated flop rows. An entry is a run
(sender, sequence[6:0] of its first fragment, length less one) or a batch
close (its column). The run register walks the head entry, one fragment per
cycle, and each fragment moves through four stages.

===== ===========================================================================
stage action
===== ===========================================================================
L     tag lookup of {sender, sequence}, slot registered
D     wait for the complete bit; a bad slot is freed here without output (a bad run end may wait, see Flush); otherwise read the descriptor
Q     descriptor on the macro output, held there (no new read) while R is busy
R     release decision, then one beat read per cycle, consecutive; the slot is freed with its last read; a batch end may be parked first (below)
===== ===========================================================================

R starts no fragment while ``stg_space`` is below 8 (``RELEASE_THRESHOLD``),
``asm_hold`` is high or ``rel_hold`` is high. A started fragment runs to its
end. The beat count of the fragment in R comes from its descriptor and sits in
a flop, so the change that replaces the threshold with the beat count compares
two flops. The decision uses only flops (``stg_space``, ``asm_hold`` and
``rel_hold`` are flops in the back), which leaves the path into it short.

Batch ends of one column leave R one at a time, so that the column's batch
registers can wait for the last line of each batch on ``tx`` (lane back, Lane
registers). Each column has an open bit. It is set when R starts a fragment
with end of batch, or a batch close, of that column, and cleared by the
column's bit of ``batch_written`` or of ``batch_lost``, from the lane's pin
flops. The top pulses one of them for the batch's last line, when it is
written on ``tx`` or when a host reset drops or discards it, so the bit stays
set across a host reset until the line's fate is known. A batch end that loads
into R while its column is open, counting a start in the same cycle, is
parked. ``r_wait`` is then set and ``r_valid`` stays low, so the batch end
makes no release decision and keeps Q from loading behind it. It becomes valid
in the cycle after the pulse that clears its column. The column and the
end-of-batch bit come from the descriptor on the macro output as R loads (a
close carries its column in its queue entry), and the parked state and the
open bits are flops, so the release decision gains no input.

A batch close becomes a close operation in the window pipeline, so it is
pushed behind every run pushed before it, with one push per cycle. In R it
produces one beat with kind 0, the column, end of batch, B = V = 0 and every
other bit zero, under the same throttle as a fragment. Its sequence field is
whatever the header bits held when it was issued, so the lookup in L is
turned off for a close and it carries slot 0 through D, Q and R.

The descriptor macro holds one word per slot, written in cycle 1.

========== ==================
bits       field
========== ==================
[5:0]      sender index
[13:6]     B
[21:14]    V
[23:22]    column
[24]       end of batch
[28:25]    beat count, 1 to 8
========== ==================

Counters and status
^^^^^^^^^^^^^^^^^^^

Every counter is 32 bits and wraps. ``count_released`` counts data fragments
presented to the back, in the cycle their first beat is read. Made-up close
fragments and bad slots freed without output are not counted. ``sts_drop`` is
high for one cycle in each cycle in which any drop counter grows.
``sts_stall`` is high, one cycle late, while a fragment sits in R unstarted
and ``stg_space`` is below 8 or ``asm_hold`` is high. A parked batch end
leaves it low.

Flush
^^^^^

A flush request captures the sender and the new sequence number and raises
``flush_busy`` in the next cycle. The flush then takes these steps.

1. A clear operation is issued in the next free cycle. It clears the bitmap
   and drop count and records the number of buffered fragments (the ones in
   the bitmap). From that operation on, every header of the sender is dropped
   as a flush drop.
2. When the clear reaches S3, we record the release queue write pointer.
3. We wait until the retire pointer has passed that value. A queue entry
   retires once its last fragment, and every fragment ahead of it, has left R
   or been freed as bad in D. The pointer can step by up to 5 in one cycle
   (below), so the wait ends when the pointer is less than 32 ahead of the
   recorded value. At the record it is at most 74 behind (64 queue entries,
   4 in L, D, Q and R, and 6 owed by Q and R), so the test can neither end
   the wait early nor miss its end. Every run queued before the flush has
   then been released in full, and no slot of the sender is held by L, D, Q
   or R.
4. An apply operation sets E to the new value. At its S3 the sender's kept
   slots, which now are exactly its buffered fragments, are freed in one
   cycle, their number is given in ``flush_freed`` and ``flush_busy`` falls.
   Two cycles later that number, less the freed slots that are bad, is added
   to ``DROP_FLUSH``. A bad slot holds a fragment that was cut before the
   apply and is already counted in ``DROP_FRAMING``.

The buffered fragments keep their slots until step 4, and ``ooo_slots`` drops
by their number then. An assertion in the slot manager checks in simulation
that the apply frees exactly the number of slots counted at the clear.

A bad run end can be freed in D while older fragments still sit in Q or R.
Its retirement is then owed by the youngest of them. Q and R each carry a
count of up to three owed retirements, which moves from Q to R with its
fragment and is added to the retire pointer when that fragment leaves R. A
fourth bad run end waits in D until the fragment carrying the full count has
left R. The run end of the fragment leaving R, three owed retirements and a
bad run end retired at once give the step of 5.

The apply can also free the slot of a fragment whose beats are still
arriving, which must be an out-of-order fragment of the sender. The flush
counts that fragment. The input sees the apply hit its current fragment (same
sender, slot kept since S3 of its header), so the last beat marks no slot
complete, and the header that cuts the fragment counts nothing in
``DROP_FRAMING`` and marks no slot, since the slot is free. No other fragment
can take the slot before that header, because only a header takes a slot.

Collisions
^^^^^^^^^^

================================================ ===============================================================
case                                             outcome
================================================ ===============================================================
one sender's entry written and read on one edge  the read returns the old word and S1 takes the new one from S4
same sender in consecutive cycles                S2 takes the entry from S3; the verdicts are as if serial
slot freed while the allocator takes another     both apply on the same edge; the freed slot is free from the next cycle
slot taken and freed in one cycle                cannot happen, because only free slots are taken and only held slots are freed
cut in the cycle its dropped slot is reused      the cut marks no slot, since the slot is already free
flush while runs of the sender are queued        the runs are released; E changes only once they and every entry ahead of them have retired
run end leaves R as a bad run end is freed in D  with Q empty both retire, and the retire pointer steps by two
flush apply and the cut of its freed fragment    counted once, in ``DROP_FLUSH``, because the slot is not yet bad at the apply
flush count and a flush drop in one cycle        both are added to ``DROP_FLUSH``
flush request while one is busy                  ignored by the front (the back reports the error)
batch close and a run in one cycle               the close waits for a cycle without a header and is queued behind the run
batch end in R while its column has one open     parked until the column's ``batch_written`` or ``batch_lost`` pulse
batch end starts as the next one loads into R    the next one is parked, since the open bit counts the start of this cycle
================================================ ===============================================================

Limits
^^^^^^

Up to 15 batch closes per column can wait for a free cycle. A queued close
holds a queue entry but no slot, so a close is issued only while the free
count exceeds the queued closes by 4, and the input hold counts queued closes
as used slots. Runs and closes then never need more than the 64 entries.
