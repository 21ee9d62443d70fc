Runs
====

One row for each run of the flow that decided something. Stage is the last stage
reached. Slack figures are at SS with OCV and uncertainty unless the row says
otherwise, in ps. Area is the standard-cell area from the cell-count script.
Each record named in the last column gives the cause, the fix and the figures.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area um2
     - record
   * - synth-hb2
     - 703b120
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`_
   * - synth-hb4
     - 703b120
     - synthesis
     - +35 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`_
   * - synth-hb5
     - 703b120
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`_
   * - synth-hb6
     - 703b120
     - synthesis
     - -48 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`_
   * - synth-hb8
     - 703b120
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`_
   * - real_b
     - af0d660
     - placement
     - -47.2
     - -3.4
     - n/a
     - n/a
     - n/a
     - n/a
     - `first placements <place-floorplan.rst>`_
   * - real2
     - 43dec6a
     - trial global route
     - -2.6
     - -0.003
     - -8.8 (ideal clocks)
     - 553k
     - n/a
     - 13,557
     - `first placements <place-floorplan.rst>`_
   * - real3
     - 323a30e
     - trial global route
     - +36.5
     - 0
     - -8.9 (ideal clocks)
     - 6,905
     - n/a
     - 12,836
     - `banked halt array <place-banked.rst>`_
   * - B2
     - 0dc3bb4
     - detailed route
     - +1.2 (global route)
     - n/a
     - +5.3 (clock tree)
     - 1.1% of the die over capacity
     - 41,040 V6, 237 M6, 2 M4, all on the supplies
     - n/a
     - `first route: supply via spacing <route-b2.rst>`_
   * - synth-banked-hb2
     - f98a954
     - synthesis
     - -22.8 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,225
     - `synthesis counts <synth-counts.rst>`_
   * - synth-banked-hb4
     - f98a954
     - synthesis
     - -21.3 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,186
     - `synthesis counts <synth-counts.rst>`_
   * - synth-banked-hb5
     - f98a954
     - synthesis
     - -48.8 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,663
     - `synthesis counts <synth-counts.rst>`_
   * - synth-banked-hb6
     - f98a954
     - synthesis
     - 0.0 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,122
     - `synthesis counts <synth-counts.rst>`_
   * - synth-banked-hb7
     - f98a954
     - synthesis
     - -2.4 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,498
     - `synthesis counts <synth-counts.rst>`_
   * - synth-banked-hb8
     - f98a954
     - synthesis
     - -6.7 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,980
     - `synthesis counts <synth-counts.rst>`_
   * - hb8-place
     - a933d51
     - trial global route
     - +13.6
     - 0
     - -5.2 (ideal clocks)
     - 4,116
     - 44,521 on the grid alone
     - 16,459 (with taps)
     - `supply grid <grid-vias.rst>`_
   * - hb8-route
     - 80770ba
     - detailed route
     - +27.1
     - 0
     - +0.9
     - 4,387
     - 0
     - 16,882
     - `first routes at eight halt bits <route-hb8.rst>`_
   * - hb8-route2
     - 80770ba, with the shift scenes of 0914aa4
     - detailed route
     - +14.5
     - 0
     - +1.0
     - n/a
     - 0
     - n/a
     - `first routes at eight halt bits <route-hb8.rst>`_
   * - hb8-route3
     - f48b364, with 0914aa4
     - detailed route
     - +39.4
     - 0
     - -2.2
     - 4,642
     - 0
     - n/a
     - `first routes at eight halt bits <route-hb8.rst>`_
   * - hb8-route4
     - eaba1a8
     - ECO after detailed route
     - +39.4
     - 0
     - +4.8
     - 4,642
     - 0
     - 17,162
     - `first routes at eight halt bits <route-hb8.rst>`_
   * - hb8-final
     - ed12c23
     - ECO after detailed route
     - +39.5
     - 0
     - +5.0
     - 5,579
     - 0
     - n/a
     - `final route at RTL freeze <route-final.rst>`_
   * - hb8-final2
     - ca243b5
     - ECO after detailed route
     - +28.4
     - 0
     - -2.1
     - 5,432
     - 0
     - n/a
     - `final route at RTL freeze <route-final.rst>`_
