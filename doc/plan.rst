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
