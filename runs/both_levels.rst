Both levels placed on adea92a
=============================

``make flow`` on adea92a (lane RTL with ``rel_hold`` in a pin flop since
fd1e15d, top SDC of 08422b3) built the lane from synthesis to its abstracts
and then the top through placement, in 17.5 minutes with 6 threads. The top's
floorplan was unchanged from the run before and was not redone. The pictures
are ``runs/lane_place.png`` (cells blue, register file supply stripes green,
channels orange, M5 straps red) and ``runs/top_place.png`` (lanes and the
staging macros' stripes green), the report excerpts ``runs/lane_place.txt``
and ``runs/top_place.txt``.

============ ======== ========== ======== ========== ========== ==========================
level        synth    floorplan  pdn      gpl        place      abstracts
============ ======== ========== ======== ========== ========== ==========================
lane         77 s     9 s        50 s     350 s      87 s       15, 13 and 14 s
top          21 s     (8 s)      164 s    178 s      70 s
============ ======== ========== ======== ========== ========== ==========================

The lane
--------

The pin flop on ``rel_hold`` took away every input path of the last run
(``runs/lane_place.rst``). What is left is 9.7 ps in the assembler's validity
write data, within the 47 ps (5% of the period) that the plan allows before
routing::

    Startpoint: u_back.u_assembler.context_bitmap_first[1]$_DFFE_PP_
    Endpoint: u_back.u_assembler.write_validity_data[93]$_DFFE_PP_
                                     -9.68   slack (VIOLATED)

Hold is 6.5 ps short at FF into the descriptor macro with ideal clocks, for
the hold repair after the clock tree. ``make check-targets`` passes all ten
targets on this lane's ``4_gpl.odb``.

The top
-------

All crossings now meet their bounds, and host_clk meets with 76 ps to spare.
The worst paths are the core reset into the lanes::

    Startpoint: core_reset_n$_DFF_P_
    Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by core_clk)
       99.25   99.25 v core_reset_n$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
       23.57  122.82 ^ _40173_/Y (INVx2_ASAP7_75t_R)
       ...    four buffers across the north band ...
      111.83  391.72 ^ place7320/Y (BUFx12f_ASAP7_75t_L)
       28.81  420.53 ^ u_lane0/rst_n (rxc_lane)
     -585.71  329.29   library setup time
                       -91.24   slack (VIOLATED)

Lane 3 is 90.6 ps short the same way. The lane's view puts 586 ps of setup on
``rst_n``, because the lane spreads its reset to every flop without a pin
flop, and the top spends 421 ps to bring the reset from its synchronizer at
the center to the end lanes, where the lane's SDC allows it 300 ps. Either
the lane captures ``rst_n`` in a flop at its pin, as it does its other inputs
now, or the top gives each lane a reset flop of its own in the north band
above it. Both are RTL changes, and the flow needs nothing for them. The
low staging macro of lane 3 sits 0.1 ps short on the same reset net.

================================ =============== ===============
figure                           lane            top
================================ =============== ===============
setup WNS at SS (ps)             -9.7            -91.2
setup TNS at SS (ps)             -104.9          -181.9
setup WNS before repair (ps)     -59.6           -118.5
hold WNS at FF (ps)              -6.5            +10.2
slew violators                   0               6
cells                            59,088          31,588
buffers                          4,385           4,999
SLVT share                       8.8%            5.3%
utilization                      46%             72% with lanes
chains (flops)                   1,908 and 7 of  2 of 2,969,
                                 1,909           1,753 and 1,754
================================ =============== ===============

Slew margin
-----------

The top's six slew violators (329 to 358 ps against 320 ps) sat on long nets
of the placement buffers, such as ``place9061`` (``BUFx2``) driving
``place9060``. The repair had left them just inside the limit, and
legalization then moved their cells. The place stage now repairs slew and
capacitance with 10% to spare, and a second ``make flow`` redid both place
stages, the abstracts and the top's global placement:

================================ =============== =============== =============== ===============
figure                           lane, first     lane, second    top, first      top, second
================================ =============== =============== =============== ===============
setup WNS at SS (ps)             -9.7            -9.7            -91.2           -52.0
setup TNS at SS (ps)             -104.9          -103.2          -181.9          -85.9
hold WNS at FF (ps)              -6.5            -6.5            +10.2           +10.7
slew violators                   0               0               6               1
buffers                          4,385           4,421           4,999           5,106
cells                            59,088          59,124          31,588          31,695
================================ =============== =============== =============== ===============

The new top placement brings the reset to ``u_lane3/rst_n`` at 381 ps, which
is still 52 ps late against the lane's 586 ps of setup on that pin, so the
finding above stands. One slew violator is left, ``in_data[117]$_DFF_P_/D``
at 360 ps, on the ingress bus. Wall times of the second run: lane place 88 s,
abstracts 17, 15 and 19 s, top gpl 230 s, top place 63 s.

Lane reset and a second repair
------------------------------

The lane then took ``rst_n`` from a pin flop (e0fa84c), and the shared build
was remade on it with the same flow. The core reset left the top's worst
paths, and the two levels came to -21.8 ps (lane) and -22.3 ps (top), with
two slew violators in the top. The worse of them, on ``in_data[56]$_DFF_P_/D``
at 515 ps, had its flop carried away from its driver by legalization::

    total displacement      16756.6 u
    average displacement        0.4 u
    max displacement           62.6 u

The place stage now runs the repair once more on the legal placement and
legalizes its new buffers. In the run on 765816e that found 6 more slew
violations and inserted 5 buffers in the top (and none of note in the lane):

================================ =============== =============== =============== ===============
figure                           lane, e0fa84c   lane, second    top, e0fa84c    top, second
                                                 repair                          repair
================================ =============== =============== =============== ===============
setup WNS at SS (ps)             -21.8           -21.8           -22.3           -13.6
setup TNS at SS (ps)             -714.4          -714.4          -35.9           -13.6
hold WNS at FF (ps)              -5.7            -5.7            +8.4            +8.4
slew violators                   0               0               2               0
buffers                          4,877           4,885           5,198           5,203
cells                            59,314          59,322          31,787          31,792
SLVT share                       6.8%            6.8%            5.2%            5.2%
utilization                      46%             46%             72% with lanes  72% with lanes
================================ =============== =============== =============== ===============

Wall times of the last run: lane place 357 s, abstracts 17, 19 and 17 s, top
gpl 205 s, top place 106 s. The lane's worst path is again in the assembler's
validity write data (``context_bitmap_first[1]`` to ``write_validity_data[76]``),
and the top's is the holding buffer of lane 3 (``u_buffer3.read_pointer[0]`` to
``in_data[108]``), both within the 47 ps that the plan allows before routing.
Hold at FF is 5.7 ps short in the lane, into the descriptor macro, with ideal
clocks.

Not checked at either level: routing congestion, clock tree and IR drop,
which come with the later stages.
