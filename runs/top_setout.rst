Top: holding buffers set out above their lanes
==============================================

What was run
------------

On the top's floorplan of the first pass (lane views from the lane's
one-pass route), two changes against the global-route overflow of the first
pass (269,099, of it 171,498 on M6 and 186,298 in the gcells between y = 140
and 150 um over lanes 1 and 2):

- the stacks from the M8 mesh down to the lanes' and bands' M5 straps limited
  to four rows of cuts (``VIA_ROWS=4`` in ``pdn_rxc_top.tcl``), so that their
  M6 pads are 0.288 um tall instead of 1.536 um (largest M6 supply shape in
  ``3_pdn.odb``). This change stays, although at global route it moved
  M6 only from 171,498 to 170,881 of overflow (resources +4.7%);
- each holding buffer's 1,048 entry registers set out before global placement
  in the north band above its own lane, bit ``b`` of every entry in column
  ``b`` of 131 across the lane's width, entry ``e`` in row ``e`` of eight in
  the middle of the band, held fixed while the placer ran and released for
  legalization (a script of the gpl stage, not kept).

Placement regions were tried first for the same purpose: an INCLUSIVE region
over the band above each lane, holding that buffer's registers. The global
placer counted every fixed cell of the die into each region (``Fixed
instances area: 2802.422 um^2`` in a region of 2,596.160 um2, ``Utilization:
-190.421 %``) and stopped with GPL-0305 (``RePlAce diverged during gradient
descent calculation``).

Result
------

The cells spread along the band as planned (462 to 3,510 cells in each
100 um of the band, where 14 to 34 stood above lanes 0 and 3 before), but
timing broke:

============== ============ =============== ============================
stage          setup (ps)   TNS (ps)        hold (ps)
============== ============ =============== ============================
place          -587.5       -771,773        -74.1 (before the tree)
cts, repair    -724.9       4,656 endpoints stopped after 1,300 repair moves
============== ============ =============== ============================

The worst path after placement runs from ``u_ingress.lane_q[0]`` at the die
center to ``u_buffer0.owed[1]`` above lane 0, through three chains of
buffers of 250 to 420 ps each (``place23740`` to ``place23736``,
``place23695`` to ``place23692``, ``place23365`` to ``place23364``). In the
RTL, ``word_valid`` and ``word_count`` are decoded at the center from
``lane_q`` and used in the buffer, in the same cycle, for its load, its
bypass to the feed register and its credit count; and the rotated word
depends on each buffer's write pointer through ``lane_tail`` at the center,
a second crossing in the same cycle (read from the RTL, not from a timing
report). With the buffers at the center these paths are short; with each
buffer above its lane they cross up to 400 um twice.

Decision
--------

The plan's floorplan (each lane's holding buffer above its lane, the
ingress at the center) and its one-cycle ingress-to-buffer control do not
fit together at 943 ps. The RTL needs a register stage between the ingress
and the buffers, or the tail kept at the center, before the buffers can
stand above their lanes; that is an RTL change after freeze, with this
record as its reason, and it is left to the next pass. This pass keeps the
placer's choice and routes the top with overflow allowed, as the first pass
did. The stage was stopped in the clock tree's setup repair.
