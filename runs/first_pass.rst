First pass to GDS
=================

This pass took both levels from the RTL at commit ``e378ebc`` (RTL
unchanged since ``9d7ae3a``) through the clock tree and global routing, and
the lane to a final database, GDS and views, which sign-off then judged.
The top reached global routing only. The lane's converging detailed route
reached 0 violations after 3 h 52 min, and its database was then lost to a
script edit, as described below, so the lane's GDS comes from a second
route of one pass only. The figures are from ``make`` with 8 threads for the
lane (11 for its second route) and 7 (4 for the detailed route) for the top,
which ran beside the lane. Setup is at SS and hold at FF. Every path through
a register file rests on its typical-only view, so every figure here is an
estimate.

Lane
----

================ ========== ========== ========== ========== =======================
stage            WNS (ps)   TNS (ps)   hold (ps)  hold TNS   notes
================ ========== ========== ========== ========== =======================
place            +3.3       0          -6.1       -75.1      ideal clocks
cts              -44.1      -6,376     +8.1       0          2,123 hold buffers
grt              -70.1      -17,169    -9.5       -66.4      no overflow
route            not run    not run    not run    not run    0 violations, then lost
final            -78.3      -13,713    -11.1      -94.0      one detailed pass
================ ========== ========== ========== ========== =======================

The tree left the free flops at 420.1 ps and the gated ones at 408.6 ps on
average, so no buffer came out of the free branch's delay chain. Global
routing found no overflow (M2 45.7%, M3 48.2%, M4 31.5%, M5 13.6%). The
repair on the routed estimates ended at -57.2 ps before the incremental
reroute, which gave back 13 ps. Excerpts are in ``runs/lane_grt.txt``.

The worst paths after global routing run from the beat registers into the
slot tracker's completion flags::

  Startpoint: u_front.beat_write_data[55]$_DFF_P_
  Endpoint: u_front.u_slots.complete_q[0]$_SDFF_PN0_
       5   17.42  231.44  142.72  588.76 ^ u_front.beat_write_data[55]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      16   14.77  119.03   83.15 1272.09 v _70955_/Y (OR3x1_ASAP7_75t_SL)
                                 -70.13   slack (VIOLATED)

Seventeen levels of logic follow a flop whose output slews at 231 ps,
because the flow keeps every flop at ``SDFHx1`` (the scan flops are
``dont_use`` in repair), and the launch flop's clock arrives 64 ps after the
capture flop's. Both are causes for the next pass. Letting repair size the
scan flops is a flow change. Computing the completion flags one cycle
earlier in ``rxc_slots`` is an RTL change, with this report as its reason.

The detailed route ran 15 passes in 3 h 52 min on 8 threads and peaked at
30.2 GB::

  [INFO DRT-0199]   Number of violations = 38239.     (pass 0, 30 min)
  [INFO DRT-0199]   Number of violations = 7610.      (pass 1, 45 min)
  [INFO DRT-0199]   Number of violations = 6167.      (pass 2)
  [INFO DRT-0199]   Number of violations = 728.       (pass 3, 31 min)
  [INFO DRT-0199]   Number of violations = 0.         (pass 14)
  [INFO DRT-0267] cpu time = 24:49:39, elapsed time = 03:52:19, memory = 27110.04 (MB), peak = 30187.37 (MB)
  Design area 14006 um^2 50% utilization.
  Error: drt.tcl, 37 can't read "iteration_args": no such variable

The first pass's violations were mostly on M2 (9,163 end-of-line keep-out,
4,591 recheck, 4,010 shorts). The error came from ``drt.tcl`` itself. The
script had been given the ``ROUTE_END_ITERATION`` option for the top while
the lane's route was running, and openroad reads its script as it goes, so
after routing it went on with lines of the new file and stopped before
``write_db``. The database was lost with about 2.5 hours of the session
left, too little for another route. Each stage now runs from its own copy
of the scripts (``build/LEVEL/scripts/STAGE``). At 3 h 52 min the lane's
route alone is most of a session, so the next pass gives it the whole
machine when it runs alone and relieves M2, whose violations took the first
three passes.

With about 2.5 hours left, the lane was routed again with one pass
(``ROUTE_END_ITERATION=0`` given on make's command line, 11 threads, 30.5
min), which leaves the first pass's 38,239 violations, and taken through
the final stage, GDS and views (``runs/lane_final.txt``, picture
``runs/lane_final.png``). Extracted, it reads -78.3 ps of setup and -11.1 ps
of hold, with 190 slew violations. A ``make`` from a clean checkout routes
the lane to convergence instead.

Sign-off ran on this lane in four groups side by side, each with 3 threads
and its own folder (``signoff run -j 3 signoff/rxc_lane.toml --only GROUP
--out build/lead-lane-GROUP``):

================ ======== ==========================================================
check            verdict  figure
================ ======== ==========================================================
placement        pass     5 of 5
macros           pass     12 of 12
grid             pass     8 of 8
antenna          pass     the kit has no antenna rules
corners          pass     12 of 12; one set of RC rules serves SS and FF
size             pass     2 of 2
slack            open     setup -78.3 ps at SS (685 of 31,744 endpoints), hold
                          -11.1 ps at FF in both modes (28 endpoints)
electrical       open     slew over 320 ps at 169 pins at SS, worst 725 ps
parasitics       open     12 tie nets without parasitics
lvs              open     1,973 shorts
gatesim          open     10 of 11; the routed netlist does not read in Yosys
netlist checks   open     equiv, rtl, structure, crossings, power and ir: the
                          routed netlist does not read in Yosys
constraints      pass     sdc 21 of 21, constrained 20 of 20, exceptions 4 of 4
clocks           open     clock slew at TT 125.3 ps (at most 60) at 29 pins
routing          open     27 of 31 rule items, 9,046 M2 end-of-line keep-outs
drc              open     8 of 11 rules, M4 spacing 172 and 140, M4 bends 145
================ ======== ==========================================================

The passing rows were taken out of ``signoff/pending``. The netlist fault
is ours: a tie cell and the net it drives share one name
(``u_front.u_descriptors.u_macro_tielo``), which Yosys refuses::

  final.v:301539: ERROR: Failed to detect width for identifier \u_front.u_descriptors.u_macro_tielo!

The scan bench already renames such cells in its copy of the netlist. The
flow must rename them in the database, which blocks equivalence, the
crossing and structure checks, the power and drop runs and the routed
netlist's simulation until then. The remaining faults come from the single
routing pass and go away with a converged route.

Top
---

================ ========== ========== ========== ========== =======================
stage            WNS (ps)   TNS (ps)   hold (ps)  hold TNS   notes
================ ========== ========== ========== ========== =======================
place            -27.6      -34.4      -80.4      -25,558    ideal clocks
cts              -121.0     -1,095     +6.6       0          5,861 hold buffers
grt              -120.6     -5,222     -13.0      -26.7      269,099 overflow
================ ========== ========== ========== ========== =======================

The top was placed, clocked and routed against lane views written from the
lane's global routes (``ABSTRACT_STAGE=7_grt``), so that it could run while
the lane was in detailed routing. A ``make`` from a clean checkout builds the
top against the routed lane's views, so its databases will differ from
these. Excerpts are in ``runs/top_grt.txt``.

The first tree stopped in hold repair (RSZ-0060, at the buffer limit with
8,885 buffers) with -392 ps left at the staging macros' write data::

     1   11.81   32.56  268.80  582.08 v u_lane3/out_data[61] (rxc_lane)
    12   94.62   21.75   57.25  645.26 ^ clkbuf_leaf_100_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                477.46  210.99  856.24 ^ u_staging3.u_sram_low.u_macro/wclk (fakeregfile_128x64)
                                -320.54   slack (VIOLATED)

The write data comes straight from a lane's output registers, which the
lane's own tree clocks early, while the macro's clock pin had been hung on
the leaf of the nearest top flop, 211 ps of wire away. The tree stage now
clocks a macro that a lane feeds from that lane's clock pin, and gives each
of the top's macro pins a buffer of its own at the pin. Before hold repair
the worst hold then read -137.5 ps (the host-side read pointer into the
same macros, and mailbox flops behind a clock gate), and repair met it with
5,861 buffers. The price is setup at the same pins: after global routing
the lane's write data misses the earlier macro clock by 120.6 ps at SS. A
hang point between the lane's clock pin and the leaf is the next step.

The worst setup path after the tree, -130 ps from ``core_rst_n`` into the
reset synchronizer, was the constraint's. The reset pins' input delay
counted from the registers' mean clock arrival, which put the whole tree
into a bound meant to count from the pin. The reset budgets now count from
the clock port.

Global routing overflowed, and the stage now stops on overflow unless told
otherwise::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1829401        427623           23.38%            29 /  2 / 21472
  M6             2290763        429109           18.73%            67 /  2 / 171498
  Total         13428755       2068088           15.40%            128 / 50 / 269099

Binned by place, the overflow of a trial route lies over lanes 1 and 2
(x from 300 to 700 um) between y = 130 and 160 um, just below the lanes'
north edge, where 223 of each lane's pins sit on M5 between x = 100 and
200 um of the lane. The lanes block M1 to M5, so the top's wires to those
pins run on M6 over the lanes. The 14 um band north of the lanes is full,
and a single global cell there held 46 wires against a capacity of 3. The
floorplan's pin placement and band are the cause, and the fix belongs to
the next pass.

To reach a GDS all the same, the top was let through with overflow, no
repair on the global routes and one detailed pass (``ROUTE_ALLOW_CONGESTION``,
``ROUTE_REPAIR=0``, ``ROUTE_END_ITERATION=0``). A first attempt on 7 threads
grew to 17 GB beside the lane's route and was stopped to keep that route
alive. The second, on 4 threads, stood at 30% with 475,876 violations after
36 minutes, and was stopped when the lane's database was lost, because the
top's GDS needs the lane's and the machine went to the lane.

Own checks on the global-route netlists
---------------------------------------

The scan shift simulation passed on netlists written from both levels'
``7_grt`` databases: all 8 lane chains of 1,909 flops and all 36 chains of
the top, 1,024 bits through each (``runs/scan_grt.txt``). The four-state
checks passed on the top's RTL (14 writes) and the lane's RTL (528 cycles)
(``runs/xcheck.txt``).

Flat timing ran on stand-ins written from both levels' ``7_grt``
databases (``make checks-fixtures FIXTURE_STAGE=7_grt``), which carry the
built clock trees but the placement estimate of the parasitics
(``runs/flat_grt.txt``). Every one of the 70,533 registers had a clock
arrival in both modes. The sessions failed:

========== ============ =========== ======================================
session    setup (ps)   hold (ps)   port registers outside 30 ps
========== ============ =========== ======================================
func SS    -108.0       -150.3      1,272 of 2,246, worst +205.4 ps
func FF    +98.3        -88.7       972 of 2,246, worst +145.2 ps
shift SS   +551.6       -66.6       1,272 of 2,246
shift FF   +724.9       -84.8       972 of 2,246
========== ============ =========== ======================================

The cause shows in the mean arrivals at SS: the top's own registers at
913.6 ps and the lanes' at 742.5 to 814.7 ps, so the lanes run 99 to 171 ps
ahead of the top. The top's tree delays its own registers to the lanes'
``max_clock_tree_path`` (455 ps at SS in the early views), which is the
latest of a lane's registers, not their mean. The worst hold paths are
``rx_data`` inputs into the ingress registers, whose 20 ps minimum input
delay counts from the mean arrival that the lanes pull down. Balancing the
top to the lanes' mean insertion is the next step, and it can only be seen
flat.

What was not run
----------------

The top's detailed route, final stage, GDS and sign-off, a whole
``signoff run`` of the lane (it ran in groups, and its ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` groups ran in CI instead), the
lane's sign-off on a converged route, flat timing on extracted parasitics,
the level targets on final databases (``check-levels``), the drop of both
levels and ``make signoff`` as a whole. Each stands in ``signoff/pending``
or in the README's open items.
