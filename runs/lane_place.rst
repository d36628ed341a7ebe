Lane placed at 244 x 122 um
===========================

With two columns (``COLUMNS`` = 2) the lane synthesized to 59,550 cells and
8,934 um2, and the outline became 244 x 122 um. This run is the committed
flow, RTL of 06b84ed, through ``make`` from synthesis to the abstracts, with
6 threads. The picture and report excerpt in ``runs/`` are of the next run
(``runs/both_levels.rst``).

======================== ========== ==============================================
stage                    wall time  result
======================== ========== ==============================================
synthesis                76 s       59,550 cells, 15,270 flops, 447 clock gates
floorplan and scan swap  11 s       ``Design area 12844 um^2 46% utilization``
power grid               62 s       ``All shapes on net VDD are connected``
global placement         402 s      WNS -90.3 ps, TNS -1,939 ps (before repair)
placement                128 s      WNS -78.4 ps, TNS -1,112 ps, hold -5.3 ps
abstracts                44 s       LEF and three Liberty views
======================== ========== ==============================================

Every violating setup path starts at the ``rel_hold`` input, as in the
three-column lane (``runs/lane_outline.rst``)::

    Startpoint: rel_hold (input port clocked by core_clk)
    Endpoint: free_slots[6]$_SDFF_PN1_
      300.00  300.00 v input external delay
    ...  15 gates of the free-slot count ...
                                -78.40   slack (VIOLATED)

Between registers the worst path is 2.6 ps short, in the assembler's
validity write data::

    u_back.u_assembler.write_validity_data[120]$_DFFE_PP_/D  885.81  888.38  -2.57 (VIOLATED)

So the lane meets timing at placement once ``rel_hold`` is captured in a flop
at its pin, as the interface requires of every lane input. The flow needs
nothing for it. Hold is 5.3 ps short at FF into the descriptor macro, with
ideal clocks, which the hold repair after the clock tree will take.

================================ ================== ==================
figure                           270 x 135 um,      244 x 122 um,
                                 three columns      two columns
================================ ================== ==================
cells after placement            86,761             59,223
setup WNS at SS (ps)             -92.3              -78.4
setup TNS at SS (ps)             -7,837             -1,112
worst register path (ps)         -51.5              -2.6
hold WNS at FF (ps)              -6.5               -5.3
slew violators                   38                 0
buffers                          7,370              4,459
SLVT share                       6.3%               7.8%
utilization                      47%                46%
================================ ================== ==================

Not checked: routing congestion and the IR drop of the grid.
