First placements: stage A region and strip widths
=================================================

The first placement of the full netlist (HALT_BITS 6, RTL at commit af0d660,
flow at commit 6d58a08) missed stage A by far. The enable flops sat
beside their macros and the halt array spread over both strips, so the path
from the operands through the halt read to the enable flops crossed the die.
Placement runs of that netlist, each changing one cause that the paths and the
picture showed, gave the figures below (SS, ideal clocks, OCV and 30 ps
uncertainty, scan flops and clock gates in, run folder real_b).

.. list-table::
   :header-rows: 1

   * - change
     - WNS ps
     - TNS ns
   * - first floorplan, density 0.60
     - -633 (stage A)
     - -200.8
   * - stage A cells held in a region of the west strip
     - -165
     - -54.4
   * - west strip 68% of the strips' width
     - -99
     - -23.8
   * - density 0.70
     - -55
     - -6.1
   * - core pins ordered by their paths
     - -49
     - -9.5
   * - setup repair at high effort, every reachable end closed
     - -47.2
     - -3.4

The RTL then moved the port valids off the request queue's payload selects
(commits ddf5ba8, 65d33a1), and with HALT_BITS 5 the placed WNS was -2.6 ps
(run real2, flow 9040a94). A trial global route of that placement overflowed
on every horizontal layer (M2 72%, M4 76%, M6 76% average use, overflow 553k),
with the hot spot in the west strip at the height of the middle band. The
record of the banked halt array gives the cause and the fix.

Not checked in these runs: clock tree, hold, routing and the fast corner.
