Whole sign-off of run hb8-route4
================================

The whole sign-off (``signoff run signoff/pagosa_l1d.toml -j 4``) read the
routed DEF and the GDS of run hb8-route4, built by the flow at commit eaba1a8.
The constraints changed (commit 334fbd3) after the run had started and before
its timing sessions read them, so the slow functional session read the new
``resets.sdc`` with the old ``func.sdc`` and stopped:

.. code-block:: text

   ERROR slack        0 of 1 items passed, 3747 s
           error run: openroad exited with 1: Error: constraints/resets.sdc:5:
           can't read "reset_bound": no such variable

Every check that rests on that session ended the same way, and so did power
and IR drop. These checks count as failed and must run again on the same
layout.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - passed
     - lock, design, size, placement, grid, macros, LVS, equivalence (41
       min), bench (16 of 16), coverage, RTL, routing (no router marker, open
       or short)
   * - not applicable
     - rebuilt, frozen, antenna (the kit has no antenna rules)
   * - failed on a stale pending row only
     - structure and crossings: nothing failed under the rows for the scan
       output drivers and the chain 0 crossing, which the stitch of commit
       f48b364 cleared, so both rows were removed
   * - could not run (constraints changed during the run)
     - parasitics, slack, clocks, electrical, sdc, exceptions, constrained,
       corners, power, IR drop
   * - could not run (the testbench changed during the run)
     - mutants: the new test tagerr failed on the RTL with no mutant on
       (cycle 18264, dirty-bit queue case)

The timing sessions that did finish read the old constraints throughout and
give these worst slacks. The slew reports of those four sessions have no
violation, so the scan_en tree now meets the limit.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, ps
     - hold, ps
   * - func, TT
     - +163
     - +8.1
   * - func, FF
     - +219
     - +3.0
   * - shift, SS
     - +3,779
     - +16.2
   * - shift, TT
     - +4,135
     - +8.1

The DRC windows that had finished reported about 3,000 markers each, mostly
of the via width rules (V2.M3.AUX.2 to V6.M7.AUX.2) on the stacked supply
vias, and M4.S.5, M5.S.5 and M5.W.2. The verdicts of the DRC, gate
simulation and goals checks are not in this record.
