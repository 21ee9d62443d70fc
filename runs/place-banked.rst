Banked halt array: placement congestion
=======================================

A trial global route of the placed design (run real2, HALT_BITS 5) overflowed
in the west strip. Of the 7,350 nets that crossed x = 40 um between y = 80 and
140 um, 6,100 belonged to the halt array. Synthesis built each 256-to-1 read
tree from gates that paired arbitrary sets and put each flop's fill mux where
the fill data came from, so no placement could keep the array's wires local. A
placement of the flops in tiles by set and bit made it worse (HPWL 2.73 M um
against 2.41 M um), because the trees did not follow the tiles.

The array was split into eight banks of 32 sets (commit fc9d145), each with its
own row decode, 32-to-1 reads and compares and one clock gate per entry, and a
final 8-to-1 select outside. Synthesis keeps each bank as a hierarchy (commit
5608e88), since without it the eight identical row decodes were merged into one
that fanned out to every bank.

.. list-table::
   :header-rows: 1

   * - figure
     - flat array (real2)
     - banked array (real3)
   * - standard cells
     - 86,695
     - 75,709
   * - placed WNS / TNS, ps / ns
     - -2.6 / -0.003
     - +36.5 / 0
   * - stage A slack, ps
     - n/a
     - +45.0 (arrival 836 ps)
   * - trial global route overflow
     - 553k
     - 6,905
   * - average use M2 / M4 / M6
     - 72 / 76 / 76%
     - 37 / 50 / 47%
   * - WNS on global-route parasitics, ps
     - n/a
     - -45.6

Run real3: ``make synth layout layout-congestion layout-check
layout-picture`` at commit 323a30e, HALT_BITS 5, SS with ideal clocks, OCV 5%
and 30 ps uncertainty, scan flops and clock gates in. The die is 270.0 x
216.0 um (1.25 to 1) at 66.0% utilization before placement and 67.9% placed.
Eight chains of 2,133 and 2,134 flops. The floorplan and scan check passed.

The worst placed ends are the request queue's state update from its head
pointer (764 ps of logic), the macro address from the stage A offset (742 ps)
and the store buffer's free count (718 ps), all near +36 ps. The bank change
also cut the cell count by 11,000, which moves the choice of HALT_BITS.

Not checked in this run: clock tree, hold after repair, detailed routing and
the fast corner.
