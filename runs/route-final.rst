Final route at RTL freeze
=========================

Run hb8-final rebuilt the design from synthesis with the two dirty-bit queue
fixes of DR-31 (RTL commit ed12c23) and the shift constraints of DR-29
(commit 334fbd3), on the flow of run hb8-route4. ``make route gds views
clock-offsets`` took 15 min 51 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, ps
     - TNS
     - hold WNS, ps
     - figures
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 82,268 standard cells, 20,150 flops, SLVT 9.5%
   * - placement and repair
     - n/a
     - 0
     - n/a
     - die 276.075 x 220.860 um, 66.08% before repair, 68.08% placed
   * - clock tree and repair
     - +20.6
     - 0
     - +5.5
     -
   * - detailed route, extracted
     - +31.5
     - 0
     - -6.7
     - 0 router violations; global route overflow 5,579 at the 0.25
       adjustment, 0.6% of the die above the detailed router's capacity
   * - ECO on the routed database
     - +39.5
     - 0
     - +5.0
     - 152 hold ends repaired with 844 cells, 0 router violations, 71.1%

The netlist change moved the die by 0.675 um in width and 0.540 um in height
against run hb8-route4, and the feed points of the grid stayed where they
were. The SRAM clock lead is 52.3 ps at SS, 39.5 ps at TT and 33.0 ps at
FF. The floorplan and scan check, the strap share (M6 29.7%, M7 29.3%) and
the GDS layer check pass on this layout.

.. code-block:: text

   worst slack max 31.47      (7_2_droute, extracted)
   worst slack min -6.68
   [INFO RSZ-0046] Found 152 endpoints with hold violations.
   eco: 844 cells added
   worst slack max 39.51      (7_route, extracted)
   worst slack min 5.03

The whole sign-off of this layout is recorded in
`whole sign-off of run hb8-final <signoff-final.rst>`_.
