First route: supply via spacing
===============================

Run B2 was the first run through clock trees and detailed routing (commit
0dc3bb4, HALT_BITS 5, die 270.0 by 216.0 um). Timing held through the back
end, and the signal nets routed clean. The supply nets did not.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, ps
     - hold WNS, ps
   * - placement, ideal clocks
     - +36.5
     - -8.9
   * - after the clock tree and repair
     - +8.6
     - +5.3
   * - after repair at global route
     - +1.2
     - n/a

The router's final check listed 41,040 V6 cut spacing markers on VDD and VSS
(18,624 and 22,416), 237 M6 markers of the rectangle-only rule on VSS near
x = 79.1 um, and 2 M4 spacing markers at the supply pins of two tag macros
near x = 148.4 um. Its logs were not kept beyond these counts.

The V6 markers came from two grids that both cut V6 at each crossing of an
M6 strap and an M7 strap above a rail. The rail stack from M2 to M7 puts one
cut row on the rail, and the M6 to M7 via array of the mesh puts two rows
40 nm either side of it, so cuts stood 8 nm apart. The M6 markers were stack
pads that stuck out past the end of an M6 strap, and the M4 pair came from the
two tag macros of a pair that abut, with pins of the two nets meeting at the
shared edge.

The fixes went into the grid (commit 427d896: a 78 nm cut pitch on the stacks,
no mesh via where a stack already cuts, strap ends stretched over the stack
pads) and the floorplan (commit 4cbd573: the inner tag macro of each pair 2 um
off the outer one). The next route is recorded in the runs table.
