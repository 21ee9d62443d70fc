First routes at eight halt bits
===============================

Run hb8-route took HALT_BITS 8 from the fixed grid (record Supply grid: V6
cut spacing and tag macro pins) through the clock tree, global and detailed
routing, with ports buffered ahead of the tree and a setup margin of 20 ps
and slew and load margins of 15% in the repair (commit 80770ba). Each stage
is run by make on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - WNS, ps
     - TNS, ns
     - hold WNS, ps
     - figures
   * - floorplan to resize
     - 1 min 20 s
     - +43.3
     - 0
     - -2.9 (ideal clocks)
     - 68.0% placed, die 275.40 x 220.32 um
   * - clock tree and repair
     - 3 min 37 s
     - +10.3
     - 0
     - +5.4
     - 69.9%, 40,850 um\ :sup:`2` with macros, 5,092 hold buffers
   * - global route, before repair
     - 9 s
     - -21.4
     - -0.216
     - -9.6
     - overflow 4,387 at a 0.25 adjustment, 0.8% of the die above the
       detailed router's capacity
   * - global route, after repair
     - 45 s
     - +32.6
     - 0
     - +5.2
     - 41,166 um\ :sup:`2` with macros, 70%
   * - detailed route, extracted
     - 82 s routing
     - +27.1
     - 0
     - +0.9
     - 0 violations from the 6th iteration, 1,272,487 um of wire, 1,504,969
       vias

The routed netlist holds 99,644 standard cells (16,882 um\ :sup:`2`, SLVT
16.7%). A fresh run of the router's checker on ``7_route.odb`` found nothing.
The GDS merge took 1 min 33 s and has no shape above M7, the hand-off views
took 1 min 34 s, and the SRAM clock lead came out at 54.7 ps (SS), 39.4 ps
(TT) and 31.4 ps (FF).

Sign-off's slack and electrical checks on this layout (``--only
slack,electrical``, 18 min) passed the functional mode at every corner and
failed the shift mode and the slew limit:

.. code-block:: text

   fail slew/func/SS: 153 pins over; worst u_stage_a.u_halt.g_bank[1]...halt_q[7]$_DFF_P_/SE
        0.3686 ns (at most 0.32)
   fail setup/shift/SS: -0.03484 ns, presetn to u_apb.prdata[6]$_SDFFE_PP0P_/D;
        26 of 43721 endpoints miss
   fail hold/shift/SS: -0.12684 ns, u_event_crossing.acknowledge_toggle_q$_DFFE_PP_/QN to
        u_event_crossing.u_acknowledge_sync.first_q$_DFF_P_/D; 6 of 43710 endpoints miss

Every shift miss ends at the D pin of a scan flop, which the shift
constraints now cut (commit c2f2fef). The slew misses are all on the scan_en
tree. Both constraint files hold scan_en by case analysis, and the layout's
timer gives such a net no slew, so the repair never saw the tree: a BUFx2
drove 24 enable pins over about 110 um. Sign-off's timer computes slews on
constant nets too.

Fix
---

The routing stage now repairs the shift mode beside the functional one, at
both corners, and leaves scan_en free in its shift mode, so that the enable's
tree is timed and buffered. In run hb8-route2 the repair at global route
found 153 slew violations, against 128 before, and the repair of the four
scenes took 3 min 9 s. After detailed routing, sign-off's timer read on the
routed DEF still found 54 SE pins over the limit in shift mode, at worst 328.5
ps, because the wires came out longer than at global route. Run hb8-route3
keeps 30% of the slew and load limits in hand instead of 15% (commit
0914aa4). It also took the stitch change of commit f48b364, which keeps the
pclk head of chain 0 off a synchronizer's first stage and removes the scan
outputs' tie buffers.

Run hb8-route3 missed hold by 2.2 ps after detailed routing, on scan hops
between halt flops of bank 1, which had +5.1 ps at global route. The routing
stage now ends at ``7_2_droute.odb``, and an ECO stage (``flow/eco.tcl``,
commit eaba1a8) reads it with its extracted parasitics, repairs setup and
hold in all four scenes, legalizes only the new cells, routes what changed
and places the filler. Run hb8-route4 is the committed flow from the clock
tree on.

.. code-block:: text

   worst slack max 39.52      (7_2_droute, extracted)
   worst slack min -2.23
   [INFO RSZ-0046] Found 86 endpoints with hold violations.
   eco: 1013 cells added
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 39.37      (7_route, extracted)
   worst slack min 4.81

.. list-table::
   :header-rows: 1

   * - figure, routed and extracted
     - run hb8-route
     - run hb8-route2
     - run hb8-route3
     - run hb8-route4
   * - setup WNS, ps
     - +27.1
     - +14.5
     - +39.4
     - +39.4
   * - hold WNS, ps
     - +0.9
     - +1.0
     - -2.2
     - +4.8
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - worst SE pin slew, the layout's timer, ps
     - not timed
     - 335
     - 298
     - 298
   * - standard-cell area, um\ :sup:`2`
     - 16,882
     - not counted
     - not counted
     - 17,162
   * - route stage time
     - 2 min 43 s
     - not timed alone
     - not timed alone
     - 4 min 20 s, and 1 min 50 s for the ECO

In run hb8-route4 the routed netlist holds 102,151 standard cells (SLVT
6.5%), the design area is 41,445 um\ :sup:`2` at 71%, and global routing
left 1.0% of the die above the detailed router's capacity (overflow 4,642 at
the 0.25 adjustment). The SRAM clock lead is 54.7 ps (SS), 40.6 ps (TT) and
33.2 ps (FF), so the macros are clocked early at every corner, by less than
the 50 ps aimed at the slow corner at the faster ones.

Not checked in runs hb8-route2 to hb8-route4: sign-off's slack and
electrical checks on their own. The whole sign-off of run hb8-route4 is in
the record Whole sign-off of run hb8-route4.
