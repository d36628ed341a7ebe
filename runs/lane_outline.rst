Lane through placement at 270 x 135 um
======================================

The first synthesized lane (86,738 cells, RTL of the working tree on
b8fce50 with the back half not yet committed) does not fit the 184 x 92 um
outline: its cells and macros need 16,221 um2 against a core of 15,716 um2
(``runs/synth_counts.txt``). To see it placed, we ran the flow in a scratch
build with ``rxc_lane_DIE="270 135"``, the outline that gives 46% at the
measured area, and every other setting as committed. The picture is
``runs/lane_place_270x135.png``.

What ran
--------

======================== ========== ==============================================
stage                    wall time  result
======================== ========== ==============================================
synthesis                100 s      86,738 cells, 18,757 flops, 590 clock gates
floorplan and scan swap  40 s       ``Design area 16221 um^2 47% utilization``
power grid               70 s       ``All shapes on net VDD are connected``
global placement         700 s      WNS -119.4 ps, TNS -62,961 ps (before repair)
placement, first run     414 s      WNS -92.3 ps, TNS -7,847 ps, hold -7.0 ps
placement, second run    454 s      WNS -92.3 ps, TNS -7,837 ps, hold -6.5 ps
======================== ========== ==============================================

Placement used 4 threads, the other stages 6. Setup is at SS and hold at FF,
with ideal clocks and the placement parasitics estimate.

Causes and fixes
----------------

The first placement left ``scan_en`` unbuffered on all 18,757 ``SE`` pins and
590 clock gates::

    u_back.u_output_queue.u_offset_ring.data[1499]$_DFF_P_/SE  320.00 113509.59 -113189.59 (VIOLATED)
    scan_en                               320.00 93451.06 -93131.06 (VIOLATED)

The functional SDC holds ``scan_en`` at 0 by case analysis, and both
``buffer_ports`` and ``repair_design`` pass over nets held constant. The place
stage now frees ``scan_en`` while they run and reads the SDC again afterwards.
The second run buffered the enable, and the slew violators fell from 19,389 to
38. Those 38 are on read-data nets of one reorder bank
(``u_front.u_reorder.g_bank[1].g_half[0]``), where the register file's
typical-only view drives the first gate at 357 to 395 ps against the 320 ps
limit. They are left for the clock tree stage.

The worst setup paths start at the ``rel_hold`` input port::

    Startpoint: rel_hold (input port clocked by core_clk)
    Endpoint: count_released[29]$_SDFFE_PN0P_
      300.00  300.00 v input external delay
    ...  17 OR gates of the counter's enable ...
                                -92.30   slack (VIOLATED)

``rel_hold`` reaches the ``RELEASED`` counter and the window's close queue
without a flop at the pin, although every lane input is to be captured at the
pin, and the SDC gives the outside 300 ps of the cycle. That is for the RTL
to fix, and the flow needs nothing for it.

The worst path between registers is in the column assembler's validity
funnel, 28 gates deep::

    Startpoint: u_back.u_assembler.context_bytes[4]$_DFFE_PP_
    Endpoint: u_back.u_assembler.g_column[0].u_column.validity_new[31]$_DFFE_PP_
         942.44   data arrival time
         -51.48   slack (VIOLATED)

At 270 x 135 um the wires are longer than they will be in a lane that fits
its outline, so this path is judged again once the RTL is at size.

================================ ================= ==================
figure                           first placement   second placement
================================ ================= ==================
setup WNS at SS (ps)             -92.3             -92.3
setup TNS at SS (ps)             -7,847            -7,837
hold WNS at FF (ps)              -7.0              -6.5
slew violators                   19,389            38
cells                            86,406            86,761
buffers                          7,015             7,370
SLVT share                       6.3%              6.3%
utilization                      47%               47%
================================ ================= ==================

A global route of the second placement, run by hand on M2 to M5 with the
kit's 0.25 adjustment (not a flow stage), needed 15 extra iterations and then
ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              824579        345393           41.89%             0 /  0 /  0
    M3             1163358        525031           45.13%             0 /  0 /  0
    M4              895811        276582           30.88%             0 /  0 /  0
    M5              858067         90339           10.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 901167 um

So the 10 um channels are not where the lane runs short. Not checked: detailed
routing, and the IR drop of the grid. The lane at 270 x 135 um does not fit the top's 144 um strip, so
the outline stays 184 x 92 um in ``mk/flow.mk``, and ``make lane-gpl`` fails
at global placement until the lane's area comes down.
