Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown with its failing case and then fixed in the specification. A second
reading of the plan found six more cases (C1 to C6), entered here the same
way. D1 to D10 were faults of the RTL, fixed there and in the specification.
The last column names the testbench run (``+test=NAME`` of the top-level
testbench) or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Sender 5 buffers 1 to 15, then 0 arrives and the run (5, 0, 16) is queued. Fragment 16 then gets the tag {5, 0} of fragment 0 and the lookup finds two slots. Host backpressure gives the same with in-order traffic.
     - Tags are {sender index, sequence[6:0]}, because a sender's live slots span at most 80 sequence numbers (64 released and not read out, 16 in the window).
     - ``reorder``, ``backpressure``
   * - R2
     - high
     - One lane per word, with a fragment forced to continue on the link, carries 5-beat fragments in 2.5 of 4 slots (339 Gb/s).
     - ``rx_lane`` on each word, a fragment continues in the next word of its lane, lanes interleave freely, and the dispatcher checks sender[1:0] against ``rx_lane``.
     - ``workload``
   * - R3
     - high
     - Two full words of one lane in cycles 0 and 1 through a word buffer return the last credit in cycle 10.
     - The first beat of a word goes straight to the lane when the holding buffer is empty, which brings the worst case to 8 cycles.
     - ``workload`` (two-word burst; ``credit_return_cycles``)
   * - R4
     - high
     - A lane with 8 credits gets words of 4, 1 and 1 beats. A buffer of two 512-bit words loses the third word, which the credits allowed.
     - The holding buffer is an 8-beat FIFO with a 4-beat write.
     - ``errors`` (words of 1 to 4 beats at full credit)
   * - R5
     - high
     - An 8-beat in-order fragment is cut by a start of fragment on its fifth beat after the window has advanced. The release lookup then waits forever.
     - Complete and bad bits per slot, set at the last beat. The release engine waits for complete and frees a bad slot without output.
     - ``errors``
   * - R6
     - high
     - The receive pipeline starts with 8 credits and we grant 8 more, or keeps its balance over a core reset alone.
     - ``core_rst_n`` clears the pipeline's counters too, and each lane returns exactly 8 once it is ready.
     - ``resets``
   * - R7
     - high
     - A core reset alone moves the Gray write pointer from 101 to 0 while the host samples it, which reads as a random count. A mailbox toggle replays a request the same way.
     - Crossing state is cleared only by a joint clear, a reset of one domain alone flushes it, and only whole records are published.
     - ``resets``, ``overlap``
   * - R8
     - medium
     - A single-beat fragment with V = 1 and B = 3 can complete three lines (15 entries, 19 at end of batch) while release checks only 8 free entries.
     - An output queue with an exact credit check and a registered hold on release and the column update. The release threshold stays a throttle.
     - ``batches``
   * - R9
     - medium
     - With 60 slots held out of order, a reserve of 4 is used up by in-order traffic in flight, so a gap filler is dropped and its sender's 15 buffered fragments hold their slots for good.
     - A reserve R of 16 slots for in-order fragments and a per-sender flush by register.
     - ``reorder``
   * - R10
     - medium
     - A read holds the mailbox for about 9 cycles and as long as ``tx_credit`` is withheld, and a mailbox write in that time cannot wait, because its credit has been returned.
     - Such a packet is dropped, counted and raises ``irq_error``. Software waits for the response.
     - ``config``
   * - R11
     - medium
     - A three-stage window check needs 630 to 720 ps before the macro write, against about 570 ps.
     - Four stages with the write from a register and bypass from every later stage, also on the same edge.
     - lane timing at SS after the tree (-44.1 ps), global routing (-70.1 ps) and one detailed pass, extracted (-78.3 ps, also in the whole sign-off run of ``runs/second_pass.rst``), not met (``runs/first_pass.rst``); window pipeline model (``make model``)
   * - R12
     - medium
     - At 172 x 86 um and 46% the lane has 4,089 um2 for cells after its macros, which the flops alone use up, with 1,436 SRAM inputs still to get hold buffers.
     - 184 x 92 um for the first floorplan, write masks tied high, and the outline set from the measured area at RTL freeze.
     - utilization of the placed lane, 46% at 244 x 122 um, and the areas measured at RTL freeze (``runs/first_pass.rst``, README)
   * - R13
     - medium
     - The top's grid, fed at 50 um bump sites under the lanes' 3.4 W/mm2, drops about 2.8% while a lane drops 0.4%, so a 1.5% and 1.5% split fails.
     - The drop limit is split 0.5% for a lane and 2.5% for the top, with the feed points and strap widths stated.
     - ``ir`` at both levels with the stated feed points (``signoff/rxc_top.power.toml``): the lane 1.08% on VDD and 0.78% on VSS against 0.5%, the top 3.99% and 3.10% against 2.5%, with the lane drawing 101.5 mW against the plan's 50 mW; not met (``runs/second_pass.rst``; the top's figures again on the fourth pass's layout, ``runs/fifth_pass.rst``)
   * - C1
     - high
     - Publishing the entry pointer at record boundaries moves it by 2 to 5, so several Gray bits change together. 7 to 12 can be captured as 4, and a host-reset flush then stops inside a record and sends data as a header.
     - The write side publishes a Gray count of complete records, which steps by one. The read side takes each record's length from its header and reads one entry per cycle, also while it flushes, so its Gray entry pointer steps by one.
     - ``resets``, ``overlap``
   * - C2
     - high
     - Credits are returned whatever the lane's state. A 1 us DMA stall at one fragment per cycle delivers 1,060 fragments per lane into 264 places and drops in-order data.
     - A lane holds its input at a fragment boundary while its free slots run low, which delays the credits. Only out-of-order fragments are dropped for lack of a slot.
     - ``backpressure``
   * - C3
     - high
     - Batch done on ``irq_batch`` is raised at release while up to 128 staged entries have not reached host memory.
     - The last record of a batch carries a batch-end flag. When its line is written on ``tx``, an event crosses to ``core_clk`` and sets the lane's batch-done status.
     - ``batches``
   * - C4
     - medium
     - Single-beat fragments (V = 1, B = 3) rotating over three line-aligned columns complete six lines in three cycles. A three-line queue loses a line, or a safe hold costs 13 cycles in 192.
     - The output queue is sized for the burst, with the hold raised on remaining space.
     - ``columns``
   * - C5
     - high
     - ``host_rst_n`` falls 1 ns before ``core_rst_n`` rises. The core sees no overlap and keeps its write pointer, the host sees one and clears its read pointer, and 57 old entries are sent.
     - The core domain decides a joint clear and passes it to the host by request and acknowledge. Both sides stay idle until the handshake completes.
     - ``overlap``
   * - C6
     - high
     - Sender 5's released fragments 128 to 131 wait for staging when software flushes it to sequence 0. Freeing them hangs the release engine, keeping them makes 0 to 3 share their 7-bit tags.
     - A flush frees only unreleased slots, drops the sender's new fragments, and applies the new sequence only after every run queued before the flush has left the release engine.
     - ``flush``
   * - D1
     - high
     - Sender 5's run of E (5 beats) and E + 1, which E's header cut, is queued, and E waits in R for staging when software flushes sender 5. E + 1 is freed as bad in D, and the retire count counted the run as retired with E still in R, so the apply freed E's slot while E was read out and a later header wrote over it. A bad run end freed in D in the cycle a run end left R stepped the count by two, past the snapshot, and the flush never ended.
     - A run retires only once every fragment ahead of it has left R. A bad run end freed in D behind Q or R is owed by the youngest fragment ahead (up to three each in Q and R, a fourth waits in D). The count can step by up to 5, so the drain ends once it is less than 32 past the snapshot.
     - ``flush_order``
   * - D2
     - medium
     - A write of ``FLUSH`` and a read of ``FLUSH_STATUS`` in one ingress word. The read reaches the lane registers in the cycle after the ``FLUSH``, before the front raises ``flush_busy``, and returns busy 0 for a flush that has not started.
     - ``FLUSH_STATUS[0]`` reads ``flush_busy`` or the lane registers' own request in flight (``flush_valid``).
     - ``flush_status``
   * - D3
     - medium
     - An out-of-order fragment of sender 5 is cut after one beat and counted in ``DROP_FRAMING``, and a flush of sender 5 frees its slot and counts it again in ``DROP_FLUSH``. A fragment that a flush frees after two of its five beats is counted in ``DROP_FLUSH`` and again in ``DROP_FRAMING`` when the next header cuts it.
     - The flush adds its freed slots to ``DROP_FLUSH`` two cycles after the apply, less those already bad. The input notes that the apply freed its current fragment, whose cut then counts nothing and marks no slot.
     - ``flush_counts``
   * - D4
     - high
     - ``EGRESS_CONTROL.enable`` is 0 and 8-beat fragments keep arriving on all four lanes. Each lane runs out of slots and holds, its holding buffer fills with data behind the held start and keeps its credits, and the packet that would enable the egress again can never enter.
     - While the egress is disabled, the buffer of a lane that holds for want of free slots discards the data fragment at its head instead of stopping, counted in ``DROP_DISABLED`` and ``ERROR_CAUSE[11]``. Configuration packets still leave, so the enabling write reaches the decoder.
     - ``egress_disable``
   * - D5
     - medium
     - A host reset takes effect while a batch's closing line waits with credit in hand. The arbiter grants the line in the first cycle of the reset, the reset keeps ``tx_valid`` low so the line never leaves, and the grant flips the batch toggle, which sets ``IRQ_STATUS`` for a batch that is not in host memory.
     - The arbiter grants nothing while the host domain is in reset, from its first cycle.
     - ``reset_irq``
   * - D6
     - high
     - With ``tx_credit`` used up, one sender ends a batch in column 0 and then one in column 1 of a lane, and the DMA engine grants the three lines of the first. Column 1's ``BATCHES``, ``BATCH_BYTES`` and ``BATCH_VALUES`` had moved when the lane released its batch end, so software that took ``irq_batch`` found column 1 counted with its lines not yet in host memory.
     - Each column has its own batch end toggle, and its crossing pulses the column's bit of ``batch_written`` at the lane. The column's registers move two cycles after that pulse, and the release engine lets the column's next batch end go only after it.
     - ``column_batches``
   * - D7
     - high
     - The core reset synchronizer drove every region's reset and every lane's ``rst_n``, one ``rel_hold`` flop drove all four lanes, and the lanes' records went straight into the staging register files, against the lane port budgets. On the thirteenth pass's routed top, sign-off read -314.4 ps from the synchronizer's output through the buffered reset wires. The host reset synchronizer drove the egress, the four staging read sides and the host sides of the mailbox and joint clear in the same way, and on the fifteenth pass's top its path to ``u_staging3``'s line register gates missed setup by 35.9 ps after the clock tree (placement estimate).
     - Every region of both domains and every lane takes its reset from a kept flop of its own, one stage behind its domain's synchronizer. Each lane has its own kept ``rel_hold`` flop and its own ``batch_written`` flops, and each staging write side takes the lane's records into a record register by the lane's pins.
     - ``make reset-tree-check`` (structure; the top has not been routed with it yet)
   * - D8
     - high
     - After a core reset alone, a closing line staged before the reset is written on ``tx`` while a new batch end of the same column is on its way. The lane took the line's ``batch_written`` pulse as that batch end's own, so the release engine let the column's next batch end go early, and the column's registers counted the new batch before its last line was written.
     - Each staging read side synchronizes its core reset (``u_staging*.u_core_reset_sync``) and marks every record published before the reset as old. An old closing line flips a toggle of its own (``batch_old_toggle``) when it is granted, which sets ``IRQ_STATUS[k]`` and pulses nothing at the lane, so its batch is not counted in the lane registers.
     - ``reset_irq``
   * - D9
     - high
     - A batch end is released just before a host reset and its last line is staged only after the reset has ended. The end of ``rel_hold`` dropped the pending batch, so the line's pulse found nothing pending and the batch was never counted in ``BATCHES``, ``BATCH_BYTES`` and ``BATCH_VALUES``, although ``IRQ_STATUS`` was set.
     - Each closing line that the lane waits for ends in one of two toggles of its column, ``batch_toggle`` when it is granted and ``batch_lost_toggle`` when a host reset drops it or discards it in the flush. The second pulses the column's bit of ``batch_lost`` at the lane, which drops the pending batch and closes the release engine's open batch end. The end of ``rel_hold`` drops nothing.
     - ``reset_irq``
   * - D10
     - high
     - ``EGRESS_CONTROL.enable`` is 0 and four senders of a lane send 48 in-order single-beat fragments, one a cycle, so nearly all of the lane's 64 slots stay free. A batch close, a sender read or a flush of an idle sender of that lane holds the lane's input for a few cycles, and the buffer discarded 4 to 8 fragments as if the lane had run out of slots. Each left a hole in its sender's window, so the sender's later fragments stayed out of order until software flushed it.
     - The lane raises ``in_full``, from a flop, while it holds for want of free slots. The buffer discards only while ``in_full`` is set and the egress is disabled, and every other hold stops the next data start as it does with the egress enabled.
     - ``egress_disable``

Open findings from layout
-------------------------

These were found by running the flow, and the plan is not fixed yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - severity
     - failing case
     - next step
     - seen in
   * - L1
     - high
     - The plan puts each lane's holding buffer above its lane and the ingress at the die center, while the ingress decodes ``word_valid`` and ``word_count`` and rotates the word by the buffer's write pointer in the same cycle as the buffer uses them. Set out above their lanes, the buffers missed setup by 725 ps after the tree; left to the placer, they gather at the center and the top's global route overflows.
     - RTL changed after the freeze with that run as its reason (``runs/third_pass.rst``). A register stage would have cost the credit bound its last cycle, so instead the ingress rotates by its own copy of each write pointer and registers each entry's load a cycle ahead, each entry has four clock gates, and configuration packets go through a two-entry queue per buffer with a registered grant. The buffers' entries and control registers are set out above their lanes before placement. The rotated word, which synthesis shares among the four buffers, runs in trunks at staggered heights over the lanes, and the rotation amount is registered a cycle ahead (``runs/fourth_pass.rst``): global routing overflow 12,854, down from 353,695. Sign-off on that layout read -2,741.4 ps of setup through trunks that the twenty congestion iterations had moved onto M2 and M3; the trunks now stand at heights clear of the supply stacks' M6 pads, with nothing held back on M6 and M7 (two-iteration overflow 9,557, ``runs/fifth_pass.rst``). On the tenth pass's route a fifth of the trunks still left M6 for the south band, where they ran about 250 um on M2 (626 ps on the worst path's trunk net), since the global route overflowed by 494 on M6. A trial that also routed on M8, between narrowed M8 straps, removed the overflow and took setup after the route to -154.3 ps, but the requirements keep M8 for power, so it was reverted; in it the lowest trunks, set out just above the lanes' lower edge, were the ones that still left M6 (``runs/eleventh_pass.rst``). M6 at the trunks' own rows was nearly empty, and the detours were the congestion iterations' choice, taken only by trunks below about 95 um. Since the twelfth pass the center trunks' guides are drawn along their own rows after the global route (``flow/trunk_guides.tcl``): no center trunk then runs below the lanes (343 on the tenth pass's wires), and the route ends its fourth pass at 9,642 violations against 10,987. The worst setup path then runs between two holding buffers through the north band and loses about 160 ps to the band tree's skew and derate, which is finding L2's (``runs/twelfth_pass.rst``). Open until the top's timing and route are closed within M1 to M7.
     - ``runs/top_setout.rst``, ``runs/third_pass.rst``, ``runs/fourth_pass.rst``, ``runs/fifth_pass.rst``, ``runs/eleventh_pass.rst``, ``runs/twelfth_pass.rst``
   * - L2
     - high
     - The top's tree balanced the lanes' clock pins to the midpoint of their registers' insertion. The builder delayed every top register about 370 ps behind a chain of delay buffers, set the four lanes 160 ps apart, and put repeaters into some of its long branches only, so that the lanes' input registers along the north band arrived 254 ps apart and the tree stage needed 6,590 hold buffers.
     - The lanes hang on a repeated tree of their own from the port, 420 ps ahead of the top's registers, and each band's registers on 16 taps of a binary repeater tree, with taps and gates delayed to a common arrival. After the tree, -127.5 ps and 4,556 hold buffers, the lanes' input registers within 27 ps (``runs/sixth_pass.rst``). On the twelfth pass's route the band tree's insertion is 800 to 980 ps at SS, its taps 22 ps apart where the tree stage saw 3.4 ps, and the worst path between two taps shares only the port and four buffers, so the SDC's 5% derate and the skew cost it 163 ps. Next: a shallower band tree with fewer, stronger repeaters on M7. The staging macros' clock buffers now hang on the leaf nearest to them (``MACRO_CLOCK_LEAF``), since ``u_staging0``'s were fed from a leaf 260 to 300 um away that also clocks the synchronizer flop with the clock slew miss of 286 ps, and a flop more than 60 um from its leaf buffer moves to a nearer leaf of its tree (``CLOCK_FAR_SINK``), since that flop's own leaf stood 196 um away. At the tree stage no clock pin is then over 60 ps (55.2 ps at worst, TT, placement estimate), to be confirmed on a routed build (``runs/twelfth_pass.rst``). The thirteenth pass routed the top on this tree. A tree stage with the repeaters 160 um apart instead of 80 took 17 of 85 repeaters and 55 ps of insertion away but only 2 ps of setup: every tap lies the same length of tree from its band's root, and the 200 ps between the taps' mean arrivals comes from the local trees under them, the deepest under the densest registers west of the center (``runs/thirteenth_pass.rst``). Next: split the densest taps' loads, so that the latest tap and with it every delay chain comes earlier. On the thirteenth pass's route the north band's repeaters took 120 ps more than the south's over seven stages (derates aside), at the same lengths, with 1.5 to 3 times the load: the north band's clock wires run among the ingress's signal wires with no extra spacing (``runs/fourteenth_pass.rst``). Next also: double spacing and M6 for the band tree's nets. Open until the top is routed and signed off on this tree.
     - ``runs/fifth_pass.rst``, ``runs/sixth_pass.rst``, ``runs/fourteenth_pass.rst``
   * - L3
     - medium
     - The lane's register proof left 4 registers differing and 11 RTL registers without a partner. Synthesis had tied 35 flop bits that have no reset and only ever load a constant, taking their unknown start as a don't-care.
     - The lane is synthesized with ``-keepdc`` on every optimization step (``SYNTH_KEEPDC``). Sign-off's ``rtl`` check proves 15,314 of 15,314 registers on the floorplan and the placed lane, for 504 more cells (``runs/lane_proof.rst``), and on the seventh pass's final lane (``runs/seventh_pass.rst``). Closed.
     - ``runs/third_pass.rst``, ``runs/lane_proof.rst``, ``runs/seventh_pass.rst``
   * - L4
     - high
     - The top's global route overflows by 952, 84% of it within 100 um of the die center: the ingress's rotation of the 524-bit word is placed in the 14 um north band and the 12 um channel between the inner lanes (3,702 cells in that channel), where the trunks of the rotated word also start.
     - A 36 um center channel took the overflow to 729 but setup after the tree from -81.9 to -181.8 ps, and was not kept. RTL changed after the freeze with this finding as its reason (eighth pass): each holding buffer turns the beats by its own write pointer above its lane, the trunks carry the ingress register's 512 data bits, and a cell that synthesis shares among the four rotations is split into one copy a buffer before the trunks are set out. On the same lane views and scripts otherwise, the top's global route overflows by 865 against 983, with the overflow over the inner lanes at the center down from 278 to 62 units; setup after the tree is -122.9 ps (TNS -2,890 ps) against -98.1 ps (TNS -9,786 ps), with 2,050 hold buffers against 4,111. Synthesis grows from 32,088 to 39,108 cells. The remaining overflow lies in the north band at the center, where the ingress register's bits leave for their trunk heights; the worst setup path starts there, at a scan flop that drives its trunk's first buffers (213 ps). In the eighteenth pass about 1,300 of the tree's hold buffers stood there, on the ``rx_`` inputs, four HB1xp67 a bit; with HB2xp67 to HB4xp67 freed for the top's hold repair and a scan hop off a held trunk net buffered, the hold buffers fell from 6,671 to 3,706 and the overflow from 1,102 to 975, 242 of it at the north band's center. In the nineteenth pass, on the lane's global-route views, every one of the 923 units in the congestion report is horizontal: 646 in the north band (288 of them within x = 500 to 550 um) and 191 in the center channel under it, where the ingress register's 512 outputs meet the 1,024 center trunk buffers. Open (``runs/eighth_pass.rst``, ``runs/eighteenth_pass.rst``, ``runs/nineteenth_pass.rst``).
     - ``runs/seventh_pass.rst``
   * - L5
     - medium
     - The flow's stage reports read the port budgets when the SDC is read, at the start of the stage and before any parasitics. The top's global-route report put the ``tx_`` outputs 81 ps out in hold (-72.9 ps against +8.3 ps with the SDC read again).
     - The global route's repair and reports and the repair stage on the route read the SDC again once the parasitics are in (``runs/seventh_pass.rst``). The eighth pass routed the lane with it (-77.1 / +1.0 ps at global route, ``runs/eighth_pass.rst``), and the tops of that pass reached global routing with it. The thirteenth pass's top, routed in detail with it, reads -314.4 ps setup and -48.1 ps hold in its final stage's report, as sign-off's ``slack`` check does to the tenth of a ps (``runs/thirteenth_pass.rst``). Closed.
     - ``runs/seventh_pass.rst``, ``runs/eighth_pass.rst``
   * - L6
     - high
     - The repair stage on the route (``flow/route_repair.tcl``) routes the whole level globally again after the repair, for the changed nets' guides. The new guides of untouched nets need not cover their standing wires: on the eighth pass's lane (739 router violations), the detailed route found 11,537 nets with a pin outside their guides and its first pass stood at 1,197,976 violations at 30%, so it was stopped and the final lane was written from the route without the repair.
     - Two causes, both fixed in the ninth pass. (1) The guides: the stage now keeps every net's guides from the routed database and gives them back to each net that the repair did not touch after its global route; the 11,537 warnings were gone, but the first pass still stood at 1,197,978 violations at 30%. (2) The extraction: the stage extracted the route in its own session, and the extraction reorders the wires of every net in the database. Two trials on the routed lane with no repair at all, first pass only (12 threads): read and routed, 950 violations at 30%; extracted and then routed, 1,269,154 at 30%. The route's parasitics now come from a session of their own (``flow/route_extract.tcl``), which writes only the SPEF. The final stage and the change order scripts extract only after their last route. On the twelfth pass's top the route of the changed nets stopped at pins without access (DRT-1231) and each stop left its partial wires, so the third start diverged; the thirteenth pass destroyed every wire and routed the top from its guides (``REPAIR_ROUTE_TRIES=0``), and the route lost the repair's gain (-56.0 ps on the repair's estimate, -314.4 ps after the route, with nets on the worst path at twice their earlier capacitance). A trial that kept every untouched net's wires and routed in a session of its own read -329.9 ps, the same, so the loss lies in the repair's estimate of the nets it changes, not in the route: on the worst path the placement estimate gives the long reset wires, which the repair changed, about half their routed delay. The repair stage's new global route sent those nets along M2 and M3 (``net12003``: 283 um, 220 of them on M2, where the route stage had 116 um, 94 on M6). The fourteenth pass timed the repaired top on the repair's own global route, the changed nets estimated from it and the others from the route's extraction: -498.0 ps, the same worst path and cells as sign-off, against -56.0 ps on the placement estimate. ``global_route -resistance_aware`` gave the same layers. The repair stage can now repair again in rounds timed on a global route run in a session of its own (``REPAIR_GLOBAL_ROUNDS``, ``flow/repair_rounds.tcl``). One round took the thirteenth pass's top from -496.8 ps to -273.0 ps at global route (TNS -113.8 to -97.0 ns); a second gained nothing, since each round's own changes are again timed on their placement estimate. The top takes one round (``runs/fourteenth_pass.rst``). Open until a top routed with the rounds is signed off.
     - ``runs/eighth_pass.rst``, ``runs/ninth_pass.rst``, ``runs/fourteenth_pass.rst``
   * - L7
     - medium
     - Slew and load were repaired last at the tree stage, on the placement estimate. The extracted routes carry what the route adds to the sign-off: 2,861 slew pins on the tenth pass's top (up to 1.515 ns at the trunks' inputs) and 120 on the ninth pass's lane.
     - The repair stage on the route now runs ``repair_design`` on the extracted parasitics before the timing repair. On this pass's top route it took 2,185 misses to 14 (1,334 buffers) and the final stage reads 289 slew pins after the full route; on the ninth pass's lane route, in a trial, 135 to none (``runs/thirteenth_pass.rst``). The top's repair needs a larger hold buffer share with it (1,268 buffers against 58 on the twelfth pass's route, 197 on this pass's). Open until a lane is routed with it and both levels pass sign-off's electrical check.
     - ``runs/tenth_pass.rst``, ``runs/thirteenth_pass.rst``
   * - L8
     - medium
     - Sign-off's register proof of the seventeenth pass's lane left 9 of 15,517 registers unproved: ``u_front.u_slots.bad_group[1][0]`` to ``[1][3]`` differ, ``u_front.flush_cut_count`` is unmatched, and ``bad_group[0][4]`` to ``[0][7]`` have no RTL partner. Synthesis took the unpacked array ``bad_group[8]`` for a memory and widened it into two 16-bit words, so netlist bit ``bad_group[w][4s+b]`` holds RTL ``bad_group[4w+s][b]``, and the proof pairs the bits by name with the wrong groups. The module's netlist matched its RTL over 200,000 random cycles.
     - RTL changed after the freeze with this report as its reason: ``bad_group`` is a packed array, which synthesis keeps as plain flops under their own names. On a floorplan of the lane synthesized from it, ``signoff run --only rtl`` proves 15,500 of 15,500 registers, and a whole sign-off run on the routed final lane of that RTL passes its ``rtl`` check (``runs/nineteenth_pass.rst``). Closed.
     - ``runs/eighteenth_pass.rst``, ``runs/nineteenth_pass.rst``
