Whole sign-off of run final-1
=============================

The next whole run on the emptied pending list, final-2, ends in SIGNOFF
PASS on the same layout; it is recorded in runs/signoff-pass.rst.

Run final-1 is ``make signoff`` on a clean clone of commit ac89c26, with its
build folder empty. It rebuilt the design from the frozen RTL (ed12c23)
through synthesis, the grid of commit bfb9c6c, placement, clock trees,
routing, the ECO in rounds of commit 2cff7fa, the GDS and the hand-off
views, then ran the whole sign-off (``signoff run signoff/pagosa_l1d.toml
--record -j 6``, 108 minutes) and the project's own checks. It was the only
whole run on the machine. The commits after ac89c26 change no file that the
build or the sign-off reads, apart from the pending list (below).

Verdict
-------

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 3706 s
           fail pending/drop/VDD: nothing fails under the pending row pagosa_l1d:ir:drop/VDD: remove the row
   PASS  drc          3 of 3 items passed, 5840 s
   PASS  clocks       16 of 16 items passed, 6478 s
   PASS  sdc          23 of 23 items passed, 6479 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL pagosa_l1d (not signed off): 26 passed; failed: ir; not applicable: lock, frozen,
        antenna, rebuilt, levels, faults, record

Every check passed its items. The one failure is the pending row of the VDD
drop, which the run itself found met (2.63%) and asks to remove. The row was
written from run pw-1 on the placement of grid-2, where two clock buffers at
a channel's row end read 3.22%; this build placed them elsewhere. The row is
removed in commit 30858ba, and signoff/pending is empty. A whole run after
that removal, which would give the verdict of an empty list, was not made.
Lock reads N/A because the clone has no locked copy beside it to compare
with; the limits file is the locked one.

Figures
-------

.. list-table::
   :header-rows: 1

   * - class
     - before (whole sign-off of hb8-final, or the run named)
     - final-1
   * - static IR drop, VDD
     - 108 mV, 15.4%
     - 18.4 mV, 2.63%
   * - static IR drop, VSS
     - 153 mV, 21.8%
     - 18.3 mV, 2.61%
   * - power at the workload (TT)
     - 152.1 mW, of it 104.7 mW in the macros
     - 92.9 mW, of it 45.5 mW in the macros
   * - DRC markers outside the stock rules
     - 144 (M5.W.3)
     - 0
   * - hold at FF, both modes
     - -3.8 ps (hb8-final2)
     - +0.8 ps
   * - hold at SS and TT
     - +9.4 and +9.8 ps (hb8-final2)
     - +13.1 and +9.9 ps
   * - setup, func at SS, TT and FF
     - +24.5, +151.1, +214.6 ps
     - +26.8, +154.1, +207.6 ps
   * - setup, shift at SS, TT and FF
     - +223.2 ps at SS (hb8-final2)
     - +240.2, +439.9, +531.7 ps
   * - exceptions, excepted endpoints of 88,174
     - 15, 28,096 (shift cuts since withdrawn)
     - 14, 7,954
   * - electrical, sdc, constrained
     - failed (port buffer, shift cuts)
     - passed

The other figures of the run: 82,268 cells synthesized, die 276.075 by
220.860 um (60,974 um2, the locked goal), 106,089 placed cells at 71.0%,
1,357,078 um of wire and 1,630,287 vias with 0 router violations, clock
latency 326.5 ps at SS with 96.9 ps of skew and 31.3 ps at the port
registers, bench 16 of 16 and gate-level bench 24 of 24, coverage 99.66% of
lines and 99.13% of branches, mutants 93.3% and 85.0% (survivors 5, 6, 91,
96, 104, as in runs/mutants.rst).

The own checks of the run pass: scan shift through all eight chains (5,100
cycles), four-state reset on the synthesized and routed netlists, no shape
on V7 to V9, straps at 29.7% of M6 and 29.3% of M7, the floorplan and scan
check (66.08% before repair, SLVT 14.2%, chains of 2,517 to 2,518), the
routed slack (+12.3 ps setup and +5.0 ps hold in the layout's timer), 0
router violations, and the equivalence of the routed netlist with the RTL.
``make signoff`` took 141 min 28 s and ended with ``make signoff: failed:
sign-off``, its sign-off step alone. The checks of the hand-off views were
run after it on the same build (``make handoff test-views-check``, not yet
part of ``make signoff`` at ac89c26): all 814 ports have their pin on the
right side and layer, the models of SS, TT and FF have an arc at all 360
outputs and a setup and hold check at all 417 used inputs, all 20,142 scan
flops load as the scan description says, and each of the three bad inputs
is rejected.

Causes and fixes
----------------

* IR drop: the M6 mesh stopped at every macro halo, so the M7 straps over
  the macro rows were joined only in the middle band; each macro row now has
  M6 straps and the pieces are joined across the halos and channels
  (bfb9c6c, runs/grid-ir.rst). The macros had also drawn the placeholder
  power of the kit's views on top of the specification's 2.5 and 1.0 mW; the
  views that sign-off reads now carry none of their own (faf7792).
* DRC: the M5 patches of rail stacks clipped by the east macro column's halo
  came out 336 nm, an even multiple of 24 nm; the grid stage widens such
  patches by 12 nm (bfb9c6c).
* Hold at FF: the ECO's detailed route moved 30 clock leaf nets after the
  hold repair; the ECO now repairs, routes and extracts in rounds until the
  routed hold reaches 4 ps (2cff7fa, runs/hold-eco.rst). This build needed
  two rounds (1,113 and 67 cells).

Weaknesses
----------

* Hold at FF is +0.8 ps in sign-off against +5.0 ps in the layout's timer,
  a gap of 4.2 ps, more than the 3.2 ps that the ECO's 4 ps target was set
  to cover (runs/hold-eco.rst).
* The IR margin is 2.6 mV on VDD. The rows of the narrow channels between
  macro columns can have their only rail stack of one net 3.5 um from the row
  end, and two clock buffers placed there read 3.22% in run pw-1
  (runs/grid-ir.rst).
* The layout's timer reads setup on the L2 input ports about 20 ps better
  than sign-off, because the constraints pick the port budgets' reference
  register before the parasitics are read (runs/hold-eco.rst). Sign-off's
  +26.8 ps is the figure that counts.
* Timing and power through the SRAMs rest on their typical-only views.
* DRC ran on 129 of the die's 644 windows, as the check draws them.
