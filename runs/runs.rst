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
     - `synthesis counts <synth-counts.rst>`__
   * - synth-hb4
     - 703b120
     - synthesis
     - +35 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`__
   * - synth-hb5
     - 703b120
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`__
   * - synth-hb6
     - 703b120
     - synthesis
     - -48 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`__
   * - synth-hb8
     - 703b120
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`__
   * - real_b
     - af0d660
     - placement
     - -47.2
     - -3.4
     - n/a
     - n/a
     - n/a
     - n/a
     - `first placements <place-floorplan.rst>`__
   * - real2
     - 43dec6a
     - trial global route
     - -2.6
     - -0.003
     - -8.8 (ideal clocks)
     - 553k
     - n/a
     - 13,557
     - `first placements <place-floorplan.rst>`__
   * - real3
     - 323a30e
     - trial global route
     - +36.5
     - 0
     - -8.9 (ideal clocks)
     - 6,905
     - n/a
     - 12,836
     - `banked halt array <place-banked.rst>`__
   * - B2
     - 0dc3bb4
     - detailed route
     - +1.2 (global route)
     - n/a
     - +5.3 (clock tree)
     - 1.1% of the die over capacity
     - 41,040 V6, 237 M6, 2 M4, all on the supplies
     - n/a
     - `first route: supply via spacing <route-b2.rst>`__
   * - synth-banked-hb2
     - f98a954
     - synthesis
     - -22.8 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,225
     - `synthesis counts <synth-counts.rst>`__
   * - synth-banked-hb4
     - f98a954
     - synthesis
     - -21.3 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,186
     - `synthesis counts <synth-counts.rst>`__
   * - synth-banked-hb5
     - f98a954
     - synthesis
     - -48.8 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,663
     - `synthesis counts <synth-counts.rst>`__
   * - synth-banked-hb6
     - f98a954
     - synthesis
     - 0.0 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,122
     - `synthesis counts <synth-counts.rst>`__
   * - synth-banked-hb7
     - f98a954
     - synthesis
     - -2.4 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,498
     - `synthesis counts <synth-counts.rst>`__
   * - synth-banked-hb8
     - f98a954
     - synthesis
     - -6.7 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,980
     - `synthesis counts <synth-counts.rst>`__
   * - hb8-place
     - a933d51
     - trial global route
     - +13.6
     - 0
     - -5.2 (ideal clocks)
     - 4,116
     - 44,521 on the grid alone
     - 16,459 (with taps)
     - `supply grid <grid-vias.rst>`__
   * - hb8-route
     - 80770ba
     - detailed route
     - +27.1
     - 0
     - +0.9
     - 4,387
     - 0
     - 16,882
     - `first routes at eight halt bits <route-hb8.rst>`__
   * - hb8-route2
     - 80770ba, with the shift scenes of 0914aa4
     - detailed route
     - +14.5
     - 0
     - +1.0
     - n/a
     - 0
     - n/a
     - `first routes at eight halt bits <route-hb8.rst>`__
   * - hb8-route3
     - f48b364, with 0914aa4
     - detailed route
     - +39.4
     - 0
     - -2.2
     - 4,642
     - 0
     - n/a
     - `first routes at eight halt bits <route-hb8.rst>`__
   * - hb8-route4
     - eaba1a8
     - ECO after detailed route
     - +39.4
     - 0
     - +4.8
     - 4,642
     - 0
     - 17,162
     - `first routes at eight halt bits <route-hb8.rst>`__
   * - hb8-final
     - ed12c23
     - ECO after detailed route
     - +39.5
     - 0
     - +5.0
     - 5,579
     - 0
     - n/a
     - `final route at RTL freeze <route-final.rst>`__
   * - hb8-final2
     - ca243b5
     - ECO after detailed route
     - +28.4
     - 0
     - -2.1
     - 5,432
     - 0
     - n/a
     - `final route at RTL freeze <route-final.rst>`__
   * - grid-1
     - ed12c23 (grid of bfb9c6c before its last fix)
     - ECO after detailed route
     - +45.5
     - 0
     - +5.0
     - 6,448
     - 2 (M6 spacing of the grid)
     - 42,080 (design area)
     - `supply grid <grid-ir.rst>`__
   * - grid-2
     - ed12c23 (grid of bfb9c6c)
     - ECO after detailed route
     - +19.0
     - 0
     - +5.0
     - 5,121
     - 0
     - 41,780 (design area)
     - `supply grid <grid-ir.rst>`__
   * - hold-eco1
     - ed12c23 (ECO of 2cff7fa on the route of hb8-final2)
     - ECO after detailed route, in rounds
     - +28.3
     - 0
     - +5.1
     - 5,432
     - 0
     - n/a
     - `hold at FF after the ECO stage <hold-eco.rst>`__
   * - hold-eco2
     - ed12c23 (grid of bfb9c6c, ECO of 2cff7fa)
     - ECO after detailed route, in rounds
     - +19.0
     - 0
     - +5.0
     - n/a
     - 0
     - n/a
     - `hold at FF after the ECO stage <hold-eco.rst>`__
   * - ci6
     - ed12c23 (flow of 8c3c372)
     - CI on a clean clone, steps side by side, 38 min 07 s on a shared machine
     - +28.3
     - 0
     - +5.1
     - n/a
     - 0
     - n/a
     - `CI steps side by side <ci-parallel.rst>`__
   * - early-sdc1
     - ed12c23 (constraints of 3b11f1d, placed DEF of hb8-final2)
     - early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `timing exceptions <constraints-exceptions.rst>`__
   * - views-0
     - ed12c23 (layout of hb8-final2)
     - hand-off views, Liberty read-back without derates
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Liberty abstract read-back <views-liberty.rst>`__
   * - views-1
     - ed12c23 (layout of hb8-final2, flow 35657d6)
     - hand-off views and read-backs
     - +15.9 (views session)
     - 0
     - -2.1 (FF)
     - n/a
     - 0 (top read-back)
     - n/a
     - `LEF abstract read-back <views-lef.rst>`__, `Liberty abstract read-back <views-liberty.rst>`__
   * - pw-1
     - ed12c23 (layout of grid-2, sign-off configuration of faf7792)
     - power and ir checks with the specification's macro power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `supply grid <grid-ir.rst>`__
   * - final-1
     - ed12c23 (clean checkout of ac89c26)
     - whole sign-off: FAIL on the stale VDD pending row alone, 26 checks passed
     - +26.8 (sign-off)
     - 0
     - +0.8 at FF (sign-off)
     - n/a
     - 0
     - 17,475
     - `whole sign-off of run final-1 <signoff-closure.rst>`__
   * - ci7
     - ed12c23 (clean clone of a1bb716)
     - CI, steps side by side on an idle machine, 17 min 28 s, 7 of 7 passed
     - +12.3 (layout's timer)
     - 0
     - +5.0
     - n/a
     - 0
     - n/a
     - `CI steps side by side <ci-parallel.rst>`__
   * - gap-1
     - ed12c23 (routed database of run final-1)
     - timing only: the layout's timer against sign-off's extraction, 2 min 35 s
     - +12.3 (own extraction), +23.0 (sign-off's)
     - n/a
     - +5.0 at FF (own), +2.8 (sign-off's extraction)
     - n/a
     - n/a
     - n/a
     - `hold at FF after the ECO stage <hold-eco.rst>`__
   * - eco-hold8
     - ed12c23 (ECO stage of run final-1 again, hold target 7.5 ps, margin 8 ps, not committed)
     - ECO, then sign-off's slack and electrical checks
     - +12.8 (layout's timer), +26.9 (sign-off)
     - n/a
     - +8.0 at FF (layout's timer), +0.2 (sign-off)
     - n/a
     - 0
     - n/a (the layout tool's design area, macros included: 41,858 against 41,760 in final-1)
     - `hold at FF after the ECO stage <hold-eco.rst>`__
   * - final-2
     - ed12c23 (clean checkout of c995d94)
     - whole sign-off: SIGNOFF PASS, 27 checks passed, pending list empty; routed DEF equal to final-1's
     - +26.8 (sign-off)
     - 0
     - +0.8 at FF (sign-off)
     - n/a
     - 0
     - 17,475
     - `whole sign-off of run final-2 <signoff-pass.rst>`__
   * - release-1
     - ed12c23 (clone and build of run final-2, commit c995d94)
     - release sign-off (--release): SIGNOFF PASS, 29 checks passed, lock and record compared
     - +26.8 (sign-off)
     - 0
     - +0.8 at FF (sign-off)
     - n/a
     - 0
     - 17,475
     - `release run release-1 <signoff-pass.rst>`__
   * - ci8
     - ed12c23 (clean clone of eb810e5)
     - CI, steps side by side on an idle machine, 19 min 43 s, 7 of 7 passed
     - +12.3 (layout's timer)
     - 0
     - +5.0
     - n/a
     - 0
     - n/a
     - `CI steps side by side <ci-parallel.rst>`__
   * - slack10
     - ed12c23 (1.0 rebuilt by make at f426b22)
     - sign-off slack check on the rebuilt 1.0 layout, for the hold gap
     - +26.8 (sign-off)
     - 0
     - +0.8 at FF (sign-off)
     - n/a
     - n/a
     - 17,475
     - `ECO 1, hold at FF <eco1.rst>`__
   * - gap-2
     - ed12c23
     - make eco1-gap on the 1.0 layout against run slack10: FF hold gap 2.92 ps with sign-off's port references, 7.49 ps with the timer's own
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO 1, hold at FF <eco1.rst>`__
   * - drc-seed2
     - ed12c23
     - sign-off drc check on the 1.0 GDS with --seed 2: 0 markers outside the stock rules, 230,870 stock-rule markers, 129 of 644 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `releases, release 1.0 <../doc/releases.rst>`__
   * - eco1-a
     - 1.0 and eco/eco1_rtl.patch
     - first ECO layout; sign-off slack, electrical, frozen, goals: electrical failed on one slew (0.362 ns)
     - +26.8 (sign-off)
     - 0
     - +4.7 at FF (sign-off)
     - n/a
     - 0 (router)
     - n/a
     - `ECO 1 <eco1.rst>`__
   * - eco1-b
     - 1.0 and eco/eco1_rtl.patch
     - ECO layout with the SS repair; sign-off structure, frozen, equiv, electrical, slack, rtl all passed
     - +26.8 (sign-off)
     - 0
     - +4.7 at FF (sign-off)
     - n/a
     - 0 (router)
     - n/a
     - `ECO 1 <eco1.rst>`__
   * - eco1-bench
     - 1.0 and eco/ patches
     - sign-off lock, design, bench, mutants, coverage on the ECO configuration: all passed, 14 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO 1 testbench <eco1-bench.rst>`__
   * - eco1-seed2
     - 1.0 and eco/ patches
     - sign-off mutants with --seed 2 on the ECO configuration: 83.3% and 65%, under both bars
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO 1 testbench <eco1-bench.rst>`__
   * - eco1-seed2b
     - 1.0 and eco/ patches, commit 4d509ad
     - sign-off mutants with --seed 2 after the cases for its survivors: 90.0% and 75.0%, both bars passed, 19 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO 1 testbench <eco1-bench.rst>`__
   * - eco1-bench-s2
     - 1.0 and eco/ patches, commit 4d509ad
     - sign-off lock, design, bench, mutants, coverage on the ECO configuration: all passed, 93.3% and 85.0%, 99.66% of lines and 99.35% of branches, bench runs 26.2 s of processor time
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO 1 testbench <eco1-bench.rst>`__
   * - ci9
     - 1.0 and eco/ patches (clean clone of 2d2777b)
     - CI with the two ECO 1 steps, beside the whole sign-off of run eco1-final, 16 min 17 s, 9 of 9 passed
     - +12.3 (layout's timer, 1.0)
     - 0
     - +5.0 (1.0)
     - n/a
     - 0
     - n/a
     - `CI steps side by side <ci-parallel.rst>`__
   * - eco1-final
     - 1.0 and eco/ patches (build of eco1-b, flow and patches of 2d2777b)
     - whole sign-off of the ECO configuration with --record: SIGNOFF PASS, 29 checks passed, 61 min
     - +26.8 (sign-off)
     - 0
     - +4.7 at FF (sign-off)
     - n/a
     - 0
     - 17,488
     - `ECO 1 <eco1.rst>`__
   * - eco1-clean
     - 1.0 and eco/ patches (clean checkout of 5033413)
     - make signoff: 1.0 and ECO whole sign-offs both SIGNOFF PASS (28 and 29 passed, lock compared), every own check passed, 122 min 25 s; both routed DEFs equal the working build's
     - +26.8 (sign-off)
     - 0
     - +4.7 at FF (sign-off, ECO); +0.8 (1.0)
     - n/a
     - 0
     - 17,488
     - `ECO 1, Release 1.1 <eco1.rst>`__
   * - release-1.1
     - 1.0 and eco/ patches (clone and build of eco1-clean, commit 5033413)
     - release sign-off of the ECO configuration (--release): SIGNOFF PASS, 30 checks passed, lock and record compared, 53 min 17 s
     - +26.8 (sign-off)
     - 0
     - +4.7 at FF (sign-off)
     - n/a
     - 0
     - 17,488
     - `ECO 1, Release 1.1 <eco1.rst>`__
   * - eco1-gatesim-s2
     - 1.0 and eco/ patches, commit 713549f, ECO layout of release 1.1
     - sign-off gate-level runs of the ECO netlist with the bench cases of eco1-seed2b: 24 of 24 passed, 15 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO 1 testbench <eco1-bench.rst>`__
   * - ci10
     - 1.0 and eco/ patches (clean clone of 713549f, environment cleared to PATH and HOME)
     - CI, 8 of 9 passed: the checks step found no cell models without FLOW_HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `CI steps side by side <ci-parallel.rst>`__
   * - ci10b
     - 1.0 and eco/ patches (clean clone of 8c79ecc, environment cleared to PATH and HOME)
     - CI on an idle machine, 13 min 54 s, 9 of 9 passed
     - +12.3 (layout's timer, 1.0)
     - 0
     - +5.0 (1.0)
     - n/a
     - 0
     - n/a
     - `CI steps side by side <ci-parallel.rst>`__
   * - grade-m0
     - release 1.1 (5033413 with eco/ patches)
     - release 1.1's routed layout timed at 869 ps
     - -56.2
     - -6207
     - +4.7 (FF)
     - n/a
     - n/a
     - 17,489
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-a0
     - release 1.1's RTL, commit dc15716
     - routed, released flow at 869 ps; IR 3.26%
     - +16.6 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - 0 after detailed route
     - 0
     - 17,603
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-a0b
     - same
     - repeat of grade-a0 in another folder
     - same
     - same
     - same
     - same
     - 0
     - 17,603
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-a1
     - same
     - grid with M6 pieces; stopped in detailed route
     - n/a
     - n/a
     - n/a
     - 1,079 violations, rising
     - n/a
     - n/a
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-a2
     - same
     - grid with M3 ties; routed; IR 3.05%
     - -100.6 (layout's timer)
     - -7739
     - +3.5
     - 0
     - 0
     - n/a
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-a3
     - same
     - grade-a2's placement, hold repair with 30 ps setup margin; stopped after global route
     - -138.2 (global route)
     - -27702
     - n/a
     - n/a
     - n/a
     - n/a
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-a4
     - same, commit 2425abb
     - routed, clock buffers moved off far row ends
     - +16.5 (sign-off)
     - 0
     - +1.2 (sign-off, FF)
     - 0
     - 0
     - 17,616
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-so1
     - same
     - whole sign-off of grade-a4: 28 passed, ir failed (VDD 3.25%)
     - +16.5
     - 0
     - +1.2 (FF)
     - n/a
     - 0
     - 17,616
     - `1150 MHz grade <grade-1150.rst>`__
   * - ci11
     - clean clone of 4420ff5, environment cleared to PATH and HOME
     - CI with the grade's steps, 27 min 36 s, 15 of 15 passed
     - +16.5 (grade, sign-off of grade-a4)
     - 0
     - +1.2 (grade, FF)
     - n/a
     - 0
     - n/a
     - `CI steps side by side <ci-parallel.rst>`__
   * - grade-a5
     - release 1.1's RTL, commit 4420ff5
     - grid option (reach 2.0 um) and buffer move; routed; IR 2.94% and 2.76%
     - -43.6 (layout's timer)
     - -6138
     - +5.0
     - 0
     - n/a
     - n/a
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-p1
     - release 1.1's RTL, commit cd5b302
     - probe: global routing on the clock-tree databases of grade-a4 and grade-a5, with and without the row-end ties; the ties cost no setup, the loss came with grade-a5's placement
     - -59.2 (grade-a4's with ties, after global routing)
     - -3438
     - n/a
     - n/a
     - n/a
     - n/a
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-a6
     - release 1.1's RTL, commit 84859aa
     - grade-a4's placement and tree, row-end ties at the start of routing, buffer move, repair rounds until setup is met; routed
     - +3.1 (layout's timer)
     - 0
     - +5.0
     - 0
     - 0
     - 17,569
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-so2
     - same
     - whole sign-off of grade-a6: 28 passed, slack failed (hold at FF -0.5 ps at one data macro address pin); IR 2.95%
     - +19.3
     - 0
     - -0.5 (FF)
     - n/a
     - 0
     - 17,569
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-a7
     - release 1.1's RTL, commit a0e3787
     - grade-a6 with a buffer in front of each macro input under 11 ps of hold (one); routed
     - +3.1 (layout's timer)
     - 0
     - +5.0
     - 0
     - 0
     - 17,569
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-so3
     - same
     - whole sign-off of grade-a7: SIGNOFF PASS, 29 passed, pending list empty; IR 2.95% and 2.66%, 68 min 40 s
     - +19.3
     - 0
     - +2.2 (FF)
     - n/a
     - 0
     - 17,569
     - `1150 MHz grade <grade-1150.rst>`__
   * - ci12
     - clean clone of a0e3787, environment cleared to PATH and HOME
     - CI with the grade's row-end ties and repair stage, 26 min 33 s, 15 of 15 passed; grade DEF equal to grade-a7's
     - +3.1 (grade, layout's timer)
     - 0
     - +5.0 (grade, layout's timer)
     - n/a
     - 0
     - n/a
     - `CI steps side by side <ci-parallel.rst>`__
   * - grade-p2
     - release 1.1's RTL, commit 720e8bf
     - probe: hold at FF at every macro input of grade-a7's layout on the layout's and on sign-off's extraction; the gap lies in the extraction (launch clock 3.0, data 3.3, macro clock 0.4 ps at the thinnest pin), at most 7.8 ps among pins under 30 ps
     - n/a
     - n/a
     - +5.52 (thinnest macro pin, FF, sign-off's extraction; sign-off 5.51)
     - n/a
     - n/a
     - n/a
     - `1150 MHz grade <grade-1150.rst>`__
   * - grade-clean
     - clean clone of 7e8de83 beside the locked copy
     - make signoff: 1.0, ECO 1 and grade whole sign-offs all SIGNOFF PASS (28, 29 and 29 passed, lock compared), every own check passed, released DEFs equal, grade DEF equal to grade-a7's; 171 min 52 s
     - +19.3 (grade)
     - 0
     - +2.2 (grade, FF)
     - n/a
     - 0
     - 17,569
     - `1150 MHz grade <grade-1150.rst>`__
   * - release-1.2
     - same build
     - signoff run signoff/pagosa_l1d_1150.toml --release: SIGNOFF PASS, 30 passed, lock and record compared, nothing open; figures equal grade-so3's but the simulator's run time; 64 min 43 s
     - +19.3
     - 0
     - +2.2 (FF)
     - n/a
     - 0
     - 17,569
     - `1150 MHz grade <grade-1150.rst>`__
   * - ci13
     - clean clone of 810e7d8, environment cleared to PATH and HOME
     - CI, 36 min 28 s, 15 of 15 passed; slower cores than in ci12 (the grade's tree-stage repair took 40% more processor time for the same result); grade DEF equal to grade-a7's
     - +3.1 (grade, layout's timer)
     - 0
     - +5.0 (grade, layout's timer)
     - n/a
     - 0
     - n/a
     - `CI steps side by side <ci-parallel.rst>`__
   * - reset-1
     - release 1.1's RTL for the grade, 1.0's and ECO 1's for the releases, commit 0a4c6ff
     - grade, 1.0 and ECO 1 through the repair stage on the extracted routes, each DEF equal to the released one; assertion of the resets at the eight ready and valid gates with the clear arcs on: met at SS and FF on all three, worst +393.4 (grade, ``apb_pready``) and +460.0 (1.0)
     - +3.1 (grade, layout's timer)
     - 0
     - +5.0 (grade, layout's timer)
     - n/a
     - 0
     - n/a
     - `Reset assertion at the ready and valid gates <reset-bound.rst>`__
   * - eco2-bench2
     - 17b05ad
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - design 14 of 14, bench 16 of 16 on the three repairs; first_store_cycles 405, ops_per_cycle 2; `ECO 2 <eco2.rst>`__
   * - eco2-mut1
     - 17b05ad
     - mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lock, coverage and mutant checks passed; `ECO 2 <eco2.rst>`__
   * - eco2-b0
     - 5033413 (released RTL)
     - detailed routing
     - +32.1 (placed)
     - 0
     - n/a
     - n/a
     - 14
     - n/a
     - the grade's flow at 952 ps; router stopped at the west strip's east edge; `ECO 2 <eco2.rst>`__
   * - eco2-b1
     - 5033413 (released RTL)
     - detailed routing
     - n/a
     - n/a
     - n/a
     - n/a
     - 84
     - n/a
     - no row-end ties; same band; `ECO 2 <eco2.rst>`__
   * - eco2-b2
     - 5033413 (released RTL)
     - detailed routing
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 2 um strip-edge keepout; `ECO 2 <eco2.rst>`__
   * - eco2-g1
     - 17b05ad without the queue repair
     - placement
     - -22.7
     - -278.9
     - n/a
     - n/a
     - n/a
     - n/a
     - the grade at 869 ps, judged at placement; `ECO 2 <eco2.rst>`__
   * - eco2-b3
     - 17b05ad
     - repair rounds
     - +1.05
     - 0
     - +4.28
     - n/a
     - 0
     - n/a
     - the block at 952 ps with keepout, no ties; `ECO 2 <eco2.rst>`__
   * - eco2-so1
     - 17b05ad
     - whole sign-off of eco2-b3
     - +33.6
     - n/a
     - +3.2 (FF)
     - n/a
     - n/a
     - n/a
     - every check reached passed but ir (VDD 3.08%); stopped before drc and mutants; `ECO 2 <eco2.rst>`__
   * - eco2-g2
     - 17b05ad
     - detailed routing
     - -187.1
     - -9317.1
     - -35.0
     - n/a
     - 0
     - n/a
     - the grade; miss at the address select and on hold-buffered paths; `ECO 2 <eco2.rst>`__
   * - eco2-b4
     - 4d3b90f
     - repair rounds
     - +47.0
     - 0
     - +4.7
     - n/a
     - 0
     - n/a
     - addresses selected in M; `ECO 2 <eco2.rst>`__
   * - eco2-g3
     - 4d3b90f
     - repair rounds
     - -12.4
     - -126.9
     - +5.0
     - n/a
     - 0
     - n/a
     - misses only at the store buffer's second-offer flops; `ECO 2 <eco2.rst>`__
   * - eco2-b5
     - 56a5bd7
     - repair rounds
     - +40.5
     - 0
     - +5.0
     - n/a
     - 0
     - n/a
     - eco2-b4 with the row-end ties; `ECO 2 <eco2.rst>`__
   * - eco2-g3s
     - 4d3b90f
     - sign-off slack of eco2-g3
     - -4.1 (sign-off)
     - n/a
     - +2.8 (sign-off)
     - n/a
     - n/a
     - n/a
     - setup fails at the second offer's flops; `ECO 2 <eco2.rst>`__
   * - ci14
     - 0e330ed
     - CI, ECO 2 in CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 steps passed, equivalence of both ECO 2 netlists gave no answer; stopped; `ECO 2 <eco2.rst>`__
   * - eco2-b6
     - c798fd2
     - repair rounds (ci14)
     - +30.1
     - 0
     - +4.9
     - n/a
     - 0
     - n/a
     - the block's final RTL with keepout and ties; `ECO 2 <eco2.rst>`__
   * - eco2-g4
     - c798fd2
     - repair rounds (ci14)
     - +2.0
     - 0
     - +4.9
     - n/a
     - 0
     - n/a
     - the grade's final RTL; `ECO 2 <eco2.rst>`__
   * - eco2-b6s
     - c798fd2
     - sign-off slack of eco2-b6
     - +49.1 (sign-off)
     - n/a
     - -9.6 (sign-off, FF)
     - n/a
     - n/a
     - n/a
     - hold misses at the L2 refill data inputs; `ECO 2 <eco2.rst>`__
   * - eco2-g4s
     - c798fd2
     - sign-off slack of eco2-g4
     - +42.6 (sign-off)
     - n/a
     - -1.6 (sign-off, FF)
     - n/a
     - n/a
     - n/a
     - hold misses at the L2 refill data inputs; sign-off equivalence 6 of 6; `ECO 2 <eco2.rst>`__
   * - eco2-eq1
     - c798fd2
     - equivalence trial
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the grade's netlist with the reset named: no answer, budget used up at 1,988 s; `ECO 2 <eco2.rst>`__
   * - ci15
     - fa45334
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 of 16 passed in 65 min 11 s; grade DEF equal to grade-a7's; `CI steps side by side <ci-parallel.rst>`__
   * - eco2-eq2
     - c798fd2
     - equivalence trial
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the block synthesized: no answer in 7 min with x of the reference free, proved in 1 min with x don't-care; `ECO 2 <eco2.rst>`__
   * - eco2-eq3
     - c798fd2
     - equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both routed netlists of eco2-b7 and eco2-g7 proved in about 2 min each with x don't-care; `ECO 2 <eco2.rst>`__
   * - eco2-b7s
     - c798fd2
     - sign-off slack of eco2-b6, rebuilt
     - +49.1 (sign-off)
     - n/a
     - -9.6 (sign-off, FF)
     - n/a
     - n/a
     - n/a
     - the same figures as eco2-b6s on the layout rebuilt byte for byte (eco2-b7); `ECO 2 <eco2.rst>`__
   * - eco2-b8
     - c798fd2
     - port hold stage
     - +14.2
     - 0
     - +4.2
     - n/a
     - 0
     - n/a
     - 204 hold buffers with each corner's port references; `ECO 2 <eco2.rst>`__
   * - eco2-g8
     - c798fd2
     - port hold stage
     - +7.6
     - 0
     - +4.2
     - n/a
     - 0
     - n/a
     - 82 hold buffers with each corner's port references; `ECO 2 <eco2.rst>`__
   * - eco2-b8s
     - c798fd2
     - sign-off slack of eco2-b8
     - +20.6 (sign-off)
     - n/a
     - +1.5 (sign-off, FF)
     - n/a
     - n/a
     - n/a
     - slack and electrical passed; `ECO 2 <eco2.rst>`__
   * - eco2-g8s
     - c798fd2
     - sign-off slack of eco2-g8
     - +30.6 (sign-off)
     - n/a
     - +3.1 (sign-off)
     - n/a
     - n/a
     - n/a
     - slack and electrical passed; `ECO 2 <eco2.rst>`__
   * - ci16
     - 98515fc
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ECO 2 alone: 13 of 13 passed in 15 min 54 s; `CI steps side by side <ci-parallel.rst>`__
   * - eco2-checks-1
     - c798fd2
     - own checks of eco2-b8 and eco2-g8
     - +14.2, +7.6
     - 0
     - +4.2
     - n/a
     - 0
     - n/a
     - make eco2-checks and eco2-grade-checks in the clone of ci16: every step passed; `ECO 2 <eco2.rst>`__
   * - eco2-so2
     - c798fd2
     - whole sign-off of eco2-b8
     - +20.6 (sign-off)
     - n/a
     - +1.5 (sign-off, FF)
     - n/a
     - 0 outside stock rules
     - 18,309
     - SIGNOFF PASS, 29 passed, IR 2.40%/2.30%; `ECO 2 <eco2.rst>`__
   * - eco2-so3
     - c798fd2
     - whole sign-off of eco2-g8
     - +30.6 (sign-off)
     - n/a
     - +3.1 (sign-off, FF)
     - n/a
     - 0 outside stock rules
     - 17,926
     - SIGNOFF PASS, 29 passed, IR 2.59%/2.75%; `ECO 2 <eco2.rst>`__
   * - eco2-clean
     - c798fd2
     - make signoff (clone of 98515fc)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every step passed in 119 min 38 s, runs eco2-so2 and eco2-so3 within it; `ECO 2 <eco2.rst>`__
   * - ci17
     - 1ee48c4
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 passed in 19 min 15 s, both routed DEFs equal to eco2-b8's and eco2-g8's; `CI steps side by side <ci-parallel.rst>`__
   * - eco2-d1
     - trial (not committed)
     - placement, block and grade
     - +15.2 block, -5.1 grade
     - 0, -5.1
     - n/a
     - n/a
     - n/a
     - see record
     - drain data selected in M, drain pick before the enable flops: 210 ps after the way enables; `ECO 2 <eco2.rst>`__
   * - eco2-d2
     - trial (not committed)
     - placement, block and grade
     - +12.7 block, +25.0 grade
     - 0
     - n/a
     - n/a
     - n/a
     - see record
     - late terms formed beforehand, macro enables formed in M; `ECO 2 <eco2.rst>`__
   * - eco2-d3
     - trial (not committed)
     - detailed routing (block, stopped)
     - +2.3 block, -101.1 grade (placed)
     - -4,500 grade
     - n/a
     - n/a
     - about 250 on M6 at x = 59 to 61 um, not converging
     - see record
     - refill write-data registers in stage A's region, drain logic outside it; `ECO 2 <eco2.rst>`__
   * - eco2-d4
     - 43ddd56
     - port hold stage, block and grade
     - +34.7 block, -0.02 grade
     - 0, -0.02
     - +4.2, +4.3
     - n/a
     - 0
     - 13,201 block, 13,312 grade
     - region mended; placed +33.6 and +29.1; 83,816 and 84,486 cells; `ECO 2 <eco2.rst>`__
   * - eco2-d4s
     - 43ddd56
     - sign-off slack of eco2-d4
     - +47.2 block, +10.2 grade (sign-off)
     - n/a
     - +2.5 block, +2.0 grade (sign-off)
     - n/a
     - n/a
     - n/a
     - slack and electrical passed on both; `ECO 2 <eco2.rst>`__
   * - eco2-f1
     - 7a1d483
     - sign-off function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lock, design, bench 16 of 16, coverage 99.51/98.93%, mutants 28 of 30 and 15 of 20; `ECO 2 <eco2.rst>`__
   * - ci18
     - 7a1d483
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14 of 14 passed in 21 min 6 s, both routed DEFs equal to eco2-d4's; `CI steps side by side <ci-parallel.rst>`__
   * - eco2-so4
     - 7a1d483
     - whole sign-off, block
     - +47.2 (sign-off)
     - n/a
     - +2.5 (sign-off, FF)
     - n/a
     - 0 outside stock rules
     - 17,810 placed
     - SIGNOFF PASS, 29 passed, IR 2.66%/2.49%; `ECO 2 <eco2.rst>`__
   * - eco2-so5
     - 7a1d483
     - whole sign-off, grade
     - +10.2 (sign-off)
     - n/a
     - +2.0 (sign-off, FF)
     - n/a
     - 0 outside stock rules
     - n/a
     - SIGNOFF PASS, 29 passed, IR 2.82%/2.77%; `ECO 2 <eco2.rst>`__
   * - eco2-clean2
     - 7a1d483
     - make signoff (clone of ci18)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every step passed in 151 min 56 s, runs eco2-so4 and eco2-so5 within it; `ECO 2 <eco2.rst>`__
   * - eco2-c1
     - e94a45c, 36d677b
     - simulation, case C
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - pairs in three phases: 12 of 24 choices at 1.674 to 1.783 accesses a cycle before the repair, 2.000 in all 24 after, at HALT_BITS 8 and 2; `ECO 2 <eco2.rst>`__
   * - eco2-e1
     - trial (not committed)
     - detailed routing (grade, stopped)
     - +12.9 block (routed), -156.3 grade (global route)
     - 0 block, -61,868 grade
     - +4.2 block
     - 13,346 grade
     - 0 block
     - see record
     - taken entry found by its macro number; the grade's drain write data missed at global routing; `ECO 2 <eco2.rst>`__
   * - eco2-f2
     - trial (not committed)
     - sign-off function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 16 of 16, coverage 99.51/98.93%, mutants 28 of 30 and 15 of 20; `ECO 2 <eco2.rst>`__
   * - eco2-e2
     - 36d677b
     - port hold stage, block and grade
     - +16.6 block, +3.1 grade
     - 0, 0
     - +4.9, +4.3
     - 7,775 grade (global route)
     - 0
     - 13,143 block, 13,267 grade
     - taken entry found by the drained way and quarter; placed +18.1 and +1.0; `ECO 2 <eco2.rst>`__
   * - eco2-e2s
     - 36d677b
     - sign-off slack of eco2-e2
     - +21.7 block, +11.3 grade (sign-off)
     - n/a
     - +3.2 block, +3.3 grade (sign-off)
     - n/a
     - n/a
     - n/a
     - slack and electrical passed on both; `ECO 2 <eco2.rst>`__
   * - eco2-f3
     - 36d677b
     - sign-off function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 16 of 16, coverage 99.51/98.93%, mutants 28 of 30 and 15 of 20; `ECO 2 <eco2.rst>`__
   * - ci19
     - 36d677b
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14 of 14 passed in 17 min 57 s, both routed DEFs equal to eco2-e2's; `CI steps side by side <ci-parallel.rst>`__
   * - eco2-so6
     - 36d677b
     - whole sign-off, block
     - +21.7 (sign-off)
     - n/a
     - +3.2 (sign-off, FF)
     - n/a
     - 0 outside stock rules
     - 17,336 placed
     - SIGNOFF PASS, 29 passed, IR 2.41%/2.55%; `ECO 2 <eco2.rst>`__
   * - eco2-so7
     - 36d677b
     - whole sign-off, grade
     - +11.3 (sign-off)
     - n/a
     - +3.3 (sign-off, FF)
     - n/a
     - 0 outside stock rules
     - n/a
     - SIGNOFF PASS, 29 passed, IR 2.71%/2.66%; `ECO 2 <eco2.rst>`__
   * - eco2-clean3
     - 36d677b
     - make signoff (clone of ci19)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every step passed in 149 min 21 s, runs eco2-so6 and eco2-so7 within it; `ECO 2 <eco2.rst>`__
