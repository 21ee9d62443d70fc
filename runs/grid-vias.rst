Supply grid: V6 cut spacing and tag macro pins
==============================================

Run hb8-place took HALT_BITS 8 through placement with the grid of run B2.
Before routing, the grid alone was checked with the router's checker on
``3_pdn.odb``, with the unplaced standard cells removed in a scratch session.
The check takes two seconds, against a full route, and it reported the same
classes of marker as the detailed route of run B2:

.. code-block:: text

   Viol/Layer          M1     M6     V6
   Cut Spacing          0      0  44284
   Open               513      0      0
   Rect Only            0    237      0
   [WARNING DRT-9916] 2 violation(s) among cells, or of supplies at pads,
   fill and blockages, are not counted (first: Metal Spacing on M4)

The M1 opens are those of the removed cells. Every V6 marker was an 8 nm gap
between two cuts of one net. Where an M6 strap lies on a rail, the rail's
stacked via puts one row of V6 cuts on the rail's centre line, and the
strap's own M6 to M7 array puts two rows 40 nm above and below it. The M6
markers lay where a strap ended at its last via at the edge of a pair channel
(x = 126.2, 145.1 and 180.8 um) while the stacked via beside it kept its M6
pad, which then stuck out of the strap's end. The two M4 markers, listed by
the checker's full run, lay between tag macros 0 and 1 and between 2 and 3,
which abutted, so that the top supply pin of one met the bottom pin of the
other net.

The stacks also used the default cut pitch, which leaves 34 nm between V6
cuts where the deck wants 45 nm. The router does not flag that, and sign-off's
DRC would.

Fix
---

The grid stage now gives both stacks (M2 to M7 at the rails, M4 to M7 at the
macros) a cut pitch of 0.078 um, which leaves 46 nm between cuts on every cut
layer of the stack. After the grid is built, each strap via array that
overlaps a rail stack of its net is removed, because the stack already joins
the strap to the M7 strap there, and each strap end is stretched over the
stacked via pads that it touches (commit 427d896). Tag macros 1 and 2 stand
2 um off macros 0 and 3 (commit 4cbd573).

.. code-block:: text

   pdn: 5646 M6 strap vias dropped beside rail stacks, 239 strap ends stretched
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - figure
     - run hb8-place
     - run hb8-route
   * - V6 cut spacing markers on the grid
     - 44,284
     - 0
   * - M6 rect-only markers on the grid
     - 237
     - 0
   * - M4 spacing markers at the tag macros
     - 2
     - 0
   * - least V6 cut spacing in the stacks, nm
     - 34
     - 46
   * - placed WNS / TNS, ps
     - +13.6 / 0
     - +43.3 / 0
   * - trial global route overflow
     - 4,116
     - 3,297
   * - router violations after detailed routing
     - not routed
     - 0

The placed slack moved with the new tag positions, not with the grid. The
drop of the strap vias and the wider cut pitch lower the number of cuts
between the layers. The static IR drop of the new grid is measured by
sign-off's ir check, which this run did not include.
