Window and release models
=========================

Three units of the lane front decide which fragments are kept and in what
order they leave. The window tracker judges each header against its sender's
expected sequence number E and arrival bitmap, the slot manager holds every
fragment from its header until it is read out, and the release engine walks
the runs that the window queued, finding each fragment's slot by its tag.
Their rules are set out in the Lane front pipeline description (sections
Window tracker, Slot manager, Input hold, Release engine and Flush) and in
the Receive coalescer interface (section Sequence window and drops). We check
those rules with two Murphi models in ``model/``, run by ``make model`` with
rumur (Debian package ``rumur``) outside CI.

The first model (``lane_protocol.m``) treats every event as one atomic step
and lets them happen in any order. The second (``window_tracker.m``) follows
the window tracker cycle by cycle, with the macro, the pipeline registers and
exactly the corrections and bypass that the lane front describes, and
compares every result with a one-at-a-time reference.

Message model
-------------

The events are a header arriving (it takes a free slot at once), the last beat
of a fragment, the window verdict for the oldest header still waiting for one,
one fragment of the head run leaving the release engine, a flush write and the
flush apply. A header may carry any number from E - 1 to E + 4, which covers a
number behind the window, every place in it and one beyond. It may be one beat
or several, and it cuts the fragment still open. The release engine may stall
for as long as it likes, which stands for every throttle on release.
``in_hold`` is high while the free slots are at the hold level or below, and a
set number of headers may still arrive after it rises. A flush clears the
bitmap in pipeline order, drops the sender's new fragments, and applies once
every run queued before it has left the release engine and every header ahead
of it has its verdict. The apply sets E and frees every kept slot of the
sender.

======================== ============ ==================================
quantity                 model        lane
======================== ============ ==================================
senders                  2            64
window                   4            16
sequence modulus         16           2^32
tag bits of the sequence 3            7
slots                    5            64
reserve R                2            16
in_hold level            1 free slot  3 free slots (room under 4)
headers after the hold   1            3
release queue            5            64
headers awaiting verdict 2            up to 4 (cycles 0 to 3)
======================== ============ ==================================

Two senders contend for every shared resource (slots, the out-of-order share,
the queue), and a window of 4 still has runs, duplicates and numbers on both
sides of the window. The sizes keep the lane's own relations. One sender's
live numbers span at most slots - 1 + window, which is 8 here and fills the
3-bit tag exactly, as 79 numbers fit the lane's 7-bit tag. The reserve is one
above the hold level, and the queue has an entry per slot. Two headers
waiting for their verdict are enough to let a header take its slot before the
one ahead of it is judged, which is the collision that matters there.

The run reaches every slot taken, the out-of-order share full, a header after
``in_hold`` rose, the queue full, a run over the whole window, a sender using
every tag value, cut fragments both buffered and released, the release engine
waiting for a last beat, a duplicate waiting for its verdict next to its
original, and a flush waiting for queued runs (``cover`` properties, each of
which must be hit).

Each sender's numbers are held as distances from its E. The lane compares
numbers of one sender only, modulo 2^32 or by tag, so a shift of all of them
changes nothing it can see, and this takes the absolute value of E out of the
state. For the same reason one flush target stands for all of them. When the
apply comes, the sender owns no slot, so its new E cannot meet anything.

For deadlock the model can at any time stop new traffic and send only the
fragment at E of a sender that has a gap, until the lane is empty. Every step
of that drain makes progress, so a state from which it cannot finish has no
enabled rule and rumur reports a deadlock.

The model checks these properties.

=============== ===================================================================
property        check
=============== ===================================================================
ownership       no two kept slots of one sender share a tag, the tag lookup finds exactly one slot, no beat is written to a free slot, no header finds every slot taken
data            the slot read out holds the sender and number the run asks for, and is released (not waiting for a verdict)
order           each sender's fragments leave in sequence order, at most once, and a dropped fragment never leaves
bookkeeping     the bitmap matches the buffered slots, the queue's run lengths match the released slots, the share is never exceeded, a flush apply frees no released slot
deadlock        the drain above always empties the lane
=============== ===================================================================

It leaves out batch closes (they hold a queue entry and no slot), format drops,
the drop counters, the reorder buffer and the descriptors, the order in which
the allocator picks free slots (any free slot stands for the one picked), and
the timing of the window pipeline, which the second model covers.

Pipeline model
--------------

One rule is one ``core_clk`` edge. An operation is issued and reads the macro
in cycle 0, S1 registers the macro output after correcting it from the S3 and
S4 registers (S3 first), S2 judges and forms the new entry, taking the S3
register in place of the read when the operation one cycle ahead has the same
sender, S3 writes the macro, and S4 holds the written entry for one more
cycle. A read of the entry written on the same edge returns no defined data in
the model, so any use of it is an error. The model also holds the last header
verdict register, the out-of-order count (updated in S2) and the flush
register with its states. The operations are headers (one beat or longer),
fragment ends, sender reads, flush clears and flush applies. The last three
only use cycles without a header or an end, and a flush apply comes at any
time after its clear has passed S3.

The reference takes each operation as it passes S2, which is their order of
issue, and computes the verdict, the new entry, the release run and the
out-of-order count one at a time. Every one of them must match. The run
reaches each correction and bypass, S1 taking S3 when S4 also holds the
sender, an end right behind its header and long after it, a header right
behind the clear and right behind the apply of its sender, a sender read
right behind a header, a slot drop and a run over the whole window.

The pipeline's correctness depends on which operations of which sender are in
flight, not on the window width, so the model uses a window of 2 (runs of two,
duplicates and window drops remain), a modulus of 3 (one number outside the
window) and an out-of-order limit of 1 (which gives slot drops with two
senders). The drop count is left out of the entry, because it takes the same
corrections as E and the bitmap. The verdict each end counts is checked on its
own. Headers with format errors read the macro but neither write it nor feed
a bypass, as sender reads do, and batch closes do not touch the macro. Neither
is modelled.

Runs
----

``make model`` runs both models and then the hazard runs listed in
``model/hazards.txt``. Each hazard run switches one of the design rules off
and must fail with the error named there. Every run uses 4 threads, stops
after 300 s, and fails on an error, a deadlock, an unreached cover or the time
limit.

The figures below are from ``make model`` at commit 1665fd4 on 2026-12-22,
which took 5 min 53 s in all.

========================================= ========== ======= ===========================================
run                                       states     time    result
========================================= ========== ======= ===========================================
lane_protocol                             3,653,590  63 s    no error, no deadlock, every cover hit
window_tracker                            8,763,375  221 s   no error, every cover hit
lane_protocol, flush applied at once      349        0 s     released slot freed (case 1)
lane_protocol, lookup on unjudged slots   15         0 s     two slots with one tag (case 2)
lane_protocol, hold level one too low     4,805      0 s     header finds every slot taken (case 3)
lane_protocol, queue one entry short      23,958     1 s     release queue overflows (case 4)
lane_protocol, 2-bit tag                  788        0 s     two slots with one tag (case 5)
lane_protocol, reserve equal to the hold  1,006,416  12 s    deadlock (case 6)
window_tracker, no S2 bypass              215        0 s     entry differs (case 7)
window_tracker, no S1 correction from S3  48,659     1 s     verdict differs (case 8)
window_tracker, no S1 correction from S4  1,990      0 s     unknown read data used (case 9)
window_tracker, S4 before S3 in S1        70,341     0 s     verdict differs (case 10)
window_tracker, end verdict from register 8,959      0 s     unknown verdict used (case 11)
window_tracker, flush sampled at S2       52,414     0 s     verdict differs (case 12)
========================================= ========== ======= ===========================================

The hazard runs stop at their first error, so their state counts and the first
error reported vary with thread timing. ``window_tracker`` takes three
quarters of the time limit. A model that grows past it must be cut down again
and this page must say what the cut leaves out.

Findings and decisions
----------------------

With the lane front's rules in place neither model finds an error or a
deadlock. The models rest on the rules below, which the specification states.
The hazard runs remove nine of them one at a time, and each run fails within a
few steps.

- The tag lookup matches only slots whose header the window has kept, so a header still waiting for its verdict never matches a fragment waiting for release.
- The tag is {sender, sequence[6:0]}, because one sender's live numbers span at most 63 released and 16 in its window.
- The release queue has an entry for every slot, because every queued run holds at least one slot and the window never waits for the queue.
- in_hold rises while the free slots, less this cycle's take, still cover every header that can reach the lane before the hold acts.
- The reserve R is above the hold level, so that out-of-order fragments holding their whole share still leave the hold low enough for the gap filler to arrive.
- A slot counts as out of order from its verdict until the run that covers it is queued, or until a flush apply frees it.
- A cut fragment keeps its slot and its number, and is freed without output when its turn comes, whether it was in order or buffered.
- A flush clears the bitmap in pipeline order and keeps the sender's buffered slots until the apply, which waits until every run queued before the clear has retired and then frees every kept slot of the sender.
- The clear and the apply both take their place among the headers in the window pipeline, so a header that arrives between them is a flush drop even when its verdict comes after the apply has been requested.
- A flush apply may free the slot of a buffered fragment whose later beats are still arriving, and those beats then go to a free slot, which is harmless because only the next header can take it.
- A header samples the flush state when it is issued, so a header ahead of the clear is judged against the old window.
- A read of the window macro on the edge that writes the same entry is never used, S1 takes the S4 register instead, and prefers S3 when both hold the sender.
- A fragment end takes its header's verdict from S3 while the header is there, and from the last-verdict register after that.

One margin is thin. The lane front decides the hold when the room after this
cycle's take is under 4, and the headers that can still arrive are those of
cycles x + 1 to x + 3, because the beat of x + 4 is the one the hold stops.
So a decision taken with room 3 leaves no slot to spare. The text of that
section counts four headers (x + 1 to x + 4), which is one more than the
threshold covers, so the text or the threshold should change. Case 3 is the
test for it.

Counterexamples as tests
------------------------

Cases 1 to 6 come from the message model and 7 to 12 from the pipeline model.
They are given at the lane's sizes, with senders A and B, both starting at
E = 0, and single-beat fragments unless a case says otherwise. To hold the
release engine, withhold ``tx_credit`` until staging is full (or raise
``rel_hold`` in a lane bench).

1. Flush with a run of the sender still queued. Hold release and send A0,
   which is kept and queued. Write ``FLUSH_SEQ`` = 113 and ``FLUSH`` for A,
   then send A128, then let release go. A0 is written once, A128 is dropped
   as a flush drop, and ``FLUSH_STATUS.busy`` falls only after A0 has left.
   Once it has fallen, send A113 to A128, which are all kept and released in
   order. Applying the flush at once frees A0's slot while its run is queued,
   and the release engine waits for a slot that no longer exists. With an
   earlier form of the model, in which the flush freed only buffered slots but
   set E at once, A128 was kept with A0's tag {A, 0} and the lookup found two
   slots.
2. Duplicate of a fragment waiting for release. Hold release, send A0 and then
   A0 again in the next cycle. The second copy holds a slot with tag {A, 0}
   until its verdict (window drop, d = 2^32 - 1). Expected: one window drop,
   and A0 written once. A lookup that also matched slots waiting for a verdict
   would find two slots.
3. Hold threshold. Hold release and send A0, A1, A2 and so on back to back
   until ``in_hold`` rises, keeping the input full. Every header that reaches
   the lane after that must find a slot: no slot drop, and nothing lost. When
   release resumes, every fragment is written in order. In the model, with
   the hold level one below the number of late headers, A0 to A3 held four of
   five slots, a duplicate of A2 took the fifth, and the late header found no
   slot.
4. Release queue full. Hold release and send in-order fragments alternately
   of A and B (A0, B0, A1, B1 and so on) until ``in_hold`` rises, so that
   every run has length one and nearly every slot holds a queued run. When
   release resumes, both senders' fragments are written in order and nothing
   is dropped. A queue one entry shorter than the slots overflows.
5. Tag aliasing (finding R1 of the Design review). Hold release, send A0 to
   A48 in order (49 slots held), then A64 (d = 15). A64 must be kept in its
   own slot. Then send A49 to A63 and release. All 65 are written once, in
   order. With a 6-bit tag A64 shares {A, 0} with A0.
6. Reserve against the hold. Fill the out-of-order share with buffered
   fragments of four senders of one lane, for example A1 to A15, B1 to B15,
   C1 to C15 and D1 to D3 (48 slots). A further out-of-order fragment, D4, is
   a slot drop. ``in_hold`` must stay low, because 16 slots are free, and then
   A0, B0, C0 and D0 are kept and each sender's fragments are released in
   order. In the model, with the reserve equal to the hold level, A3 and B1
   to B3 filled the share of four slots, the one free slot kept the hold high,
   and neither A1 nor B0 could arrive.
7. Same sender in consecutive cycles. A0 then A0 in the next cycle. The second
   is a window drop, since E is 1 by then, and A0 is released once. Without
   the S2 bypass it is judged against E = 0 and kept again.
8. Same sender two cycles apart. A0, B0, A0 in consecutive cycles. The third
   is a window drop. Without the S1 correction from S3 it reads the macro
   before A0's entry is written.
9. Same sender three cycles apart, read on the write edge. A0, B0, B0, A0 in
   consecutive cycles. The second B0 and the second A0 are window drops. The
   second A0's read meets the write of the first A0's entry, and only the S4
   register holds it.
10. S3 and S4 both hold the sender. A1, A0, B0, A1 in consecutive cycles. A1
    is buffered, A0 releases A0 and A1 (E = 2), and the second A1 is a window
    drop. Taking S4 first judges it against the entry after the first A1 and
    counts a duplicate drop instead. The model found this pattern as A0, A1,
    B0, A0 with its small modulus.
11. Fragment end right behind its header. A0 (kept), then A0 again as a
    two-beat fragment. Its drop is counted at its last beat, one cycle after
    its header: one window drop and A's drop count 1. Also send B20 (one
    beat, a window drop) followed directly by B0 (two beats, kept). Only
    B20's drop is counted. An end that reads the last-verdict register while
    its header is still in S3 counts the verdict of the header before.
12. Flush against a header just ahead of the clear. Write ``FLUSH`` for A so
    that the clear issues in the cycle right after a header of A0, and send
    A1 after it. A0 is judged against the old window and kept, A1 is a flush
    drop. A header that looks at the flush state in S2 instead of at its issue
    drops A0 too.
