Trial synthesis for COLUMNS
===========================

The lane was synthesized with ``flow/synth.tcl`` at the SS corner and 943 ps,
once with ``COLUMNS`` = 3 (the planned value) and once with 2, on the RTL of
commit 633a225 (2026-12-22, yosys 0.69). Cells count every mapped cell but
the two tie cells; there are no buffers at this stage.

========= ====== ====== =========== ============= ==================
COLUMNS   cells  flops  clock gates cell area um2 of it in flops um2
========= ====== ====== =========== ============= ==================
3         70,978 17,109 592         10,295        not split out
2         59,731 15,270 447         8,936         4,453
========= ====== ====== =========== ============= ==================

The lane is estimated at about 21,000 cells and is held to at most 1.5 times
its planned 42,000 at synthesis, so 63,000. With three columns it is over that
bound, and with two it is the nearest we can come to the estimate, so
``COLUMNS`` is set to 2. Four columns would move further away.

Half of the cell area is flops. A column costs three 64-byte line buffers
with their spill and tail registers (about 1,840 flops) and the logic that
writes them. Most of the rest sits in parts that do not depend on the column
count: the output queue's nine line slots of 563 bits (5,067 flops), which
hold the worst case of three records per stream for one fragment, the
12-beat buffer in front of the column update (1,560 flops), and the front's
tags, release queue and window pipeline (about 3,300 flops).

The lane is therefore about 2.8 times the estimate. Its outline follows from
the measured area, not the other way round: 8,936 um2 of cells, about 1,100
um2 more once every flop is a scan flop, some 10% for the clock tree, hold
buffers and repair, and 2,715 um2 of macros come to about 13,700 um2, which at
46% utilization and 2:1 is about 244 x 122 um. The first floorplan uses that
outline, and the final one is set from the placed area at RTL freeze.
