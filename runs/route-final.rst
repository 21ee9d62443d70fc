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

Committed flow: run hb8-final2
------------------------------

The early sign-off of the clean-clone CI run rejected the shift constraints
of run hb8-final (DR-29), and the whole sign-off found ``core_req1_valid``
without its port buffer. Run hb8-final2 restores the shift constraints
without cuts (commit 3b11f1d) and keeps the nets between the ports and their
buffers from the clock tree stage on (commit 7c6c21f). It is the layout
that CI builds; two clean-clone builds gave the same routed DEF byte for
byte.

.. list-table::
   :header-rows: 1

   * - figure
     - run hb8-final
     - run hb8-final2
   * - clock tree, setup / hold WNS, ps
     - +20.6 / +5.5
     - +6.0 / +5.1
   * - detailed route, setup / hold WNS, ps
     - +31.5 / -6.7
     - +28.7 / -3.6
   * - after the ECO, setup / hold WNS, ps
     - +39.5 / +5.0
     - +28.4 / -2.1
   * - global route overflow
     - 5,579
     - 5,432
   * - router violations
     - 0
     - 0
   * - utilization, routed
     - 71.1%
     - 71.3%
   * - sign-off slack
     - 42 of 42 (with the cut constraints)
     - 40 of 42, hold -3.8 ps at FF in both modes on 13 scan hops
   * - sign-off electrical
     - port buffer missing on ``core_req1_valid``
     - 13 of 13

The setup WNS of run hb8-final2 is 11 ps lower, and its worst paths were
not compared with those of run hb8-final. The hold misses are scan hops between halt
flops, which the ECO stage's repair does not reach. They stand in
signoff/pending.
