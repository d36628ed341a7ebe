Receive coalescer constraints
=============================

The coalescer runs on two asynchronous clocks. ``core_clk`` drives the
ingress, the four lanes, the configuration decoder and the write side of the
staging buffers, and ``host_clk`` drives the read side of the staging buffers,
the egress and the host registers. The lane (``rxc_lane``) sees ``core_clk``
alone. Each level has one SDC for functional mode and one for scan shift, in
``constraints/``, in the kit's units of ps and fF. Sign-off reads them on the
flat layout, so every name in them is a port or a leaf pin of the netlist.

Clocks and modes
----------------

============ ============= ============ ============== ============= ============
clock        port          functional   shift          setup margin  hold margin
============ ============= ============ ============== ============= ============
core_clk     ``core_clk``  943 ps       10 ns          28 ps         8 ps
host_clk     ``host_clk``  1000 ps      10 ns          30 ps         8 ps
============ ============= ============ ============== ============= ============

In shift mode both clocks take 30 ps of setup uncertainty. The modes differ
only in ``scan_en``, which is held by case analysis at 0 in functional mode
and at 1 in shift mode. At 0 every scan flop takes its functional input and
the clock gates follow their enables. At 1 every flop takes its scan input
and every clock gate is open. The two clocks stay asynchronous in shift mode
too, and every chain stays inside one clock domain, so no shift path crosses.

Both modes apply a derate of 5% early and late to every cell and net. The
register files (``fakeregfile_64x64`` and ``fakeregfile_128x64``) have a
typical view only, so their arcs get 10% early and late and their setup checks
grow by 10% as well. The lane's views at the top are written at every corner
and take the ordinary derate.

Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R``, and every
output drives 4 fF. The interrupt and status outputs of the top drive 10 fF,
since they run to a distant interrupt controller.

Top port budgets
----------------

Budgets count from the mean clock arrival at the registers of the port's
clock (``at_mean_arrival`` in the SDC). Before the clock tree is built that is
the ideal clock edge. Once ``clock_tree_built`` is set, each budget refers to
the register nearest the mean arrival as its reference pin, so the flow
reads the SDC again after the tree.

================================================== ====== ========== ========== ========== ======
ports                                              edge   clock      input ps   output ps  load
================================================== ====== ========== ========== ========== ======
``rx_valid rx_lane rx_data rx_beat_valid rx_sof``  north  core_clk   20 to 360             4 fF
``rx_credit``                                      north  core_clk              0 to 380   4 fF
``tx_credit``                                      south  host_clk   20 to 450             4 fF
``tx_valid tx_addr tx_data tx_be``                 south  host_clk              0 to 450   4 fF
``irq_batch irq_error sts_drop sts_stall``         south  core_clk              0 to 520   10 fF
``scan_in[33:0]``                                  north  core_clk   20 to 360             4 fF
``scan_in[35:34]``                                 north  host_clk   20 to 450             4 fF
``scan_out[33:0]``                                 south  core_clk              0 to 520   4 fF
``scan_out[35:34]``                                south  host_clk              0 to 450   4 fF
================================================== ====== ========== ========== ========== ======

The first number of a range is the hold side (``-min``) and the second the
setup side (``-max``). The reset pins ``core_rst_n`` (north) and
``host_rst_n`` (south) are asynchronous and have no budget. Each counts from
an edge of its own clock and is bounded to 900 ps into its reset
synchronizer like any other crossing. The scan ports carry no meaning in functional mode. We
give them the budgets of their neighbours on the same edge and clock, so that
no path into or out of a chain is left untimed. In shift mode every port but
the resets and ``scan_en`` has 0 to 3000 ps against the clock of its
interface or chain.

Lane port budgets
-----------------

Apart from the scan ports, the top drives every lane input from a flop in
its north or south band. It takes ``in_ready``, ``in_hold``, ``in_full``,
``sts_stall``, ``out_valid``, ``out_last`` and ``out_data`` straight into
flops (``out_first`` is not used). The other outputs pass a little logic first.
``cfg_rvalid`` and ``cfg_rdata`` are gated and ORed over the four lanes into
the decoder's response register, ``sts_drop`` is ORed with the sender check's
flag before the status flop and the ``ERROR_CAUSE`` update, and ``sts_error``
enters the ``ERROR_CAUSE`` update. The lane captures each input in a flop at
its pin and launches each output from one. A boundary path therefore holds
one flop, one buffered wire on the top's side, the pin, and a short wire and
one flop on the lane's side. We give the top a fixed share of the cycle on
both sides and let the lane have the rest.

The longest wire on the top's side runs from the south band to a lane pin.
The lane is 244 um wide and its south pins reach 240 um along its edge,
while a band flop may sit under the lane's centre, 118 um away, and at the
bottom of the 38 um band. We allow 160 um. The figures below come from
OpenSTA on the kit's SS Liberty (RVT). The wire is the kit's signal RC of
32.3 ohm/um and 0.173 fF/um, so 160 um is 5.2 kOhm and 27.7 fF, and its
delay is 0.38 RC.

===================================================== ========
top's share of a lane input, at SS                    ps
===================================================== ========
band flop clock to output (DFFHQNx1, 2.5 fF)          84
BUFx4 driving the wire and the pin (28.8 fF)          96
160 um of wire                                        54
5% late derate on the above                           12
skew between the band flop and the lane's mean        30
total                                                 276
budget (``-max`` of the lane's input delay)           300
===================================================== ========

On an output the top places a buffer at the lane pin to drive the same wire.
Its share is the buffer (96 ps), the wire (54 ps), the band flop's setup
(30 ps), 8 ps of derate and 30 ps of skew, which is 218 ps against the same
300 ps budget. The logic in front of the top's flop on ``cfg_rvalid``,
``cfg_rdata``, ``sts_drop`` and ``sts_error`` must fit in the 82 ps left. The
lane keeps 943 - 28 - 300 = 615 ps for its own buffer, its wire and its pin
flop on either side, which is far more than it needs. The margin is left with
the top on purpose, because the top's strip is narrow and its buses are long.

On the hold side the band flop's fastest clock to output at FF is 38 ps. With
the band flop clocked up to 30 ps before the lane's mean, an input cannot
change earlier than 8 ps after the lane's edge, so an input ``-min`` of 0 is
safe. An output must stay put until the band flop's hold time has passed on a
clock up to 30 ps late. The 8 ps hold uncertainty covers the hold time, so
the lane's outputs take a ``-min`` of -30 ps.

=================================================== ====== ============ =============
lane ports                                          edge   input ps     output ps
=================================================== ====== ============ =============
``in_valid in_sof in_data``                         north  0 to 300
``in_ready in_hold in_full``                        north               -30 to 300
``cfg_valid cfg_write cfg_addr cfg_wdata``          north  0 to 300
``cfg_rvalid cfg_rdata sts_error``                  north               -30 to 300
``rst_n``                                           north  0 to 300
``scan_in``                                         north  0 to 300
``scan_out``                                        south               -30 to 300
``stg_free rel_hold batch_written batch_lost``      south  0 to 300
``out_valid out_first out_last out_data``           south               -30 to 300
``sts_drop sts_stall``                              south               -30 to 300
=================================================== ====== ============ =============

Drivers and loads are the top's: a ``BUFx4_ASAP7_75t_R`` on every input and
4 fF on every output. These budgets, with the driver and load, stand as the
lane's ``[[timing.port]]`` entries in ``signoff/rxc_lane.toml``. The top must
keep each band flop that talks to a lane within 30 ps of that lane's mean clock
arrival, and must drive ``rst_n``, ``rel_hold``, ``batch_written`` and
``batch_lost`` of each lane from flops of its own near that lane.

Crossings
---------

Every signal that crosses between ``core_clk`` and ``host_clk`` is a single
bit into the first stage of a two-flop synchronizer (register ``meta`` of
``rxc_sync``), a Gray-coded count whose bits each cross that way, or data
held stable while a synchronized toggle says that it may be taken. The raw
resets reach only the first stage of their reset synchronizers
(``rxc_reset_sync``).

======================================================== ========== ============== =========================================================================
crossing                                                 from       scheme         source registers
======================================================== ========== ============== =========================================================================
``core_rst_n`` into its reset synchronizer               pin        reset          ``core_rst_n``
``host_rst_n`` into its reset synchronizer               pin        reset          ``host_rst_n``
staging count of complete records (Gray)                 core_clk   synchronizer   ``u_staging*.u_published_sync``, bit by bit
staging entry read pointer (Gray)                        host_clk   synchronizer   ``u_staging*.u_read_pointer_sync``, bit by bit
mailbox request toggle                                   core_clk   synchronizer   ``u_mailbox.request``
mailbox acknowledge toggle                               host_clk   synchronizer   ``u_mailbox.acknowledge``
written batch end toggles (per column), loss toggles     host_clk   synchronizer   ``u_status.g_lane*.g_column*.u_batch_sync.d``, ``u_staging*.loss_toggle``
lost batch end toggles, one per column                   host_clk   synchronizer   ``u_status.g_lane*.g_column*.u_lost_sync.d``
old batch end toggles, one per lane                      host_clk   synchronizer   ``u_staging*.batch_old_toggle``
core reset as each staging read side sees it             core_clk   synchronizer   ``u_staging*.core_reset_n``
``EGRESS_CONTROL`` enable                                host_clk   synchronizer   ``egress_enable``
joint clear request                                      core_clk   synchronizer   ``u_joint_clear.request``
joint clear acknowledge                                  host_clk   synchronizer   ``u_joint_clear.acknowledge``
host reset as the core side sees it                      host_clk   synchronizer   ``host_joint_reset_n``
mailbox access held for the host side                    core_clk   qualified      ``u_mailbox.mail_*``
staging words, inside the two-clock macros               core_clk   qualified      ``u_staging*.u_sram_*.u_macro``
======================================================== ========== ============== =========================================================================

Synthesis names each flop after a wire that it drives, so a Gray count
register and a written or lost batch end toggle carry the name of the
synchronizer input that they feed, the old batch end toggle its own name in
the staging buffer, the staging write side's reset flop the name of the
staging buffer's reset input, and the egress enable the name of its wire in
the top. The ``[[crossing]]`` entries of ``signoff/rxc_top.toml`` use the
same names.

Each crossing path gets ``set_max_delay -ignore_clock_latency 900``, the
specification's bound of 0.9 ns, with its hold check cut by
``set_false_path -hold`` on the same paths. There are no clock groups and no
false path between the clocks, so a crossing that lacks its exception shows
as an untimed path at once.

Exceptions
----------

======================================= ================================= =====================================================
exception                               paths                             reason
======================================= ================================= =====================================================
``set_case_analysis 0``, functional     ``scan_en``                       functional mode
``set_case_analysis 1``, shift          ``scan_en``                       shift mode
``set_input_delay 0``                   reset pins, on their own clocks   a path from an unclocked pin stays unconstrained in OpenSTA, so the bound below needs a start
``set_max_delay 900``                   reset pins to their synchronizers asynchronous pins, bounded like any crossing
``set_false_path -hold``                the same                          a raw reset has no clock to hold against
``set_max_delay 900``                   core_clk to synchronizer inputs   a Gray pointer must settle within one cycle of the faster clock, so its synchronizer never samples two codes in flight
``set_max_delay 900``                   host_clk to synchronizer inputs   the same, for pointers and toggles into core_clk
``set_false_path -hold``                the same two                      hold between unrelated clocks has no meaning, and the two flops of the synchronizer settle the sample
``set_max_delay 900``                   ``mail_*`` to host_clk            data and toggle leave on one edge and the copy waits for two host_clk cycles of the synchronizer, so the bound leaves the data long settled
``set_false_path -hold``                the same                          the held data has no hold relation with host_clk
======================================= ================================= =====================================================

The lane has no crossing and no exception beyond its case analysis.
