Top through placement on a stand-in lane
========================================

The lane does not fit its outline yet (``runs/lane_outline.rst``), so it has
no abstract. To run the top's own stages, we built the top RTL of 5afcf97 in
a scratch build against the abstract of a stand-in lane: a small netlist
with the lane's ports, placed by the same flow at 184 x 92 um, whose LEF has
the same pins and supply straps as the real lane's will. The figures at the
lane boundary mean nothing, while the top's own logic, grid, scan and pins are
its own. The picture is ``runs/top_place_standin.png`` (cells blue, lanes and
the staging macros' supply stripes on M4 green, channels orange).

What ran
--------

======================== ========== ==============================================
stage                    wall time  result
======================== ========== ==============================================
synthesis                24 s       28,509 cells, 9,445 flops, 60 clock gates
floorplan and scan swap  8 s        ``Macro check: 12 macros legal``
power grid               143 s      ``All shapes on net VDD are connected``, 156 bump sites
global placement         309 s      WNS -187.3 ps, TNS -13,493 ps (before repair)
placement                54 s       WNS -122.4 ps, TNS -12,702 ps, hold +6.3 ps
======================== ========== ==============================================

Two threads, SS for setup and FF for hold, ideal clocks.

Causes and fixes
----------------

The committed top SDC stops the gpl stage at its first check::

    Warning: There are 9447 unconstrained endpoints.
      u_core_reset_sync.meta$_DFF_P_/D
      u_host_reset_sync.meta$_DFF_P_/D

The reset pins have no input delay, only a ``set_max_delay 900`` and a hold
cut. OpenSTA times the path against the bound (870.64 ps of slack) but still
counts the first stages as unconstrained endpoints, and sign-off's
``constrained`` check is the same ``check_setup``. For this run only, a
scratch copy of the SDC gave both pins an input delay of 0 on their own clock.
The committed SDC is left for its owner.

With that, every core_clk path meets at placement (worst +15.7 ps, on
``scan_out[33]``). The worst paths of all are crossings into host_clk that the
SDC times as synchronous::

    Startpoint: u_mailbox.mail_value[28]$_DFF_P_ (clocked by core_clk)
    Endpoint: register_data[28]$_DFF_P_ (clocked by host_clk)
                               -122.45   slack (VIOLATED)
    Startpoint: u_mailbox.mail_line[28]$_DFF_P_
    Endpoint: response_line[28]$_DFF_P_
                               -122.10   slack (VIOLATED)

The SDC bounds the mailbox's held data only into ``u_mailbox.copy_*``, while
these copies sit in the top module as ``register_data`` and ``response_line``.
Either the SDC's endpoint list or the RTL's register names must change, and
the flow needs nothing for it.

The picture shows the ingress register, the holding buffers and the decoder
filling the north band over the middle two lanes and running down the 12 um
channels between lanes 0, 1 and 2. The band's 10.7 um of rows hold them in
area, but the placer pulls them toward the ``rx_`` pins at the center and the
lanes' ``in_`` pins. The egress and packer sit in the south band at the center,
between the staging macros of lanes 1 and 2.

================================ ==================
figure                           placement
================================ ==================
setup WNS at SS, all (ps)        -122.4
setup WNS at SS, core_clk (ps)   +15.7
setup TNS at SS (ps)             -12,702
hold WNS at FF (ps)              +6.3
slew violators                   4
cells                            31,079
buffers                          4,408
SLVT share                       6.7%
utilization, lanes included      63%
================================ ==================

The chains came out as 2,969 and 2,969 flops on core_clk and 1,753 and 1,754
on host_clk, none ending on a synchronizer's first stage. Not checked: routing
congestion, the IR drop at the bump sites, and any path through a lane.
