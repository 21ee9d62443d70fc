Supply grid: static IR drop and the M5.W.3 markers
==================================================

The whole sign-off of run hb8-final read a static drop of 108 mV (15.4%) on
VDD at ``clkbuf_leaf_7_clk`` (78.1, 10.0 um) and 153 mV (21.8%) on VSS at
``u_tag_w0.u_macro`` (157.0, 196.7 um), against 21 mV (3% of 0.7 V). Its DRC
check found 144 markers of M5.W.3 at x = 249.339 to 249.675 um. Run grid-1
builds the grid of this record on the netlist of run hb8-final2 and takes it
through routing. Run grid-2 is the same after a fix of the strap joining,
and is what the committed grid stage builds.

Cause of the drop
-----------------

The M6 straps stopped at every macro. Each macro grid covers its macro and
the 1 um halo, and pdngen leaves the core grid's straps on M5 and M6 out of
that area, while the M7 straps run on over it. In the two macro rows (y = 2
to 88 um and 132 to 218 um, x = 58 to 250 um) M6 ran only in short pieces in
the channels, so the M7 straps there were joined to each other only in the
middle band between the rows and in the strips west and east of the macros.
A strap without a feed point then carried its macros' and cells' current
over 45 to 85 um of M7. The grid stage's later pass drops nothing wrongly.
Every strap via array that it removes lies under a rail stack of its own net,
and on the old grid each of the 2,534 VDD and 2,798 VSS crossings of an M6
strap with an M7 strap of its net had a V6 via. The rail stacks and the macro
stacks were complete as well.

Counts on the grid stage of the netlist of run hb8-final2, where a full mesh
has about 102 M6 straps of 272 um and 5,800 crossings a net:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - grid-2
   * - M6 strap length, VDD / VSS, um
     - 11,242 / 12,542
     - 26,557 / 27,026
   * - M6 x M7 strap crossings of a net, VDD / VSS
     - 2,534 / 2,798
     - 5,697 / 5,796
   * - of these joined by a V6 via, VDD / VSS
     - 2,534 / 2,798
     - 5,501 / 5,485
   * - M6 strap in the channel at the VDD worst point (x = 58 to 102, y = 2 to 88 um), um
     - 0
     - 1,716 (full mesh 1,740)
   * - strap via arrays M6 to M7 there
     - 0
     - 312
   * - M6 strap over tag macro 0 (x = 150 to 164, y = 174 to 218.7 um), um
     - 0
     - 280 (full mesh 280)
   * - macro M4 to M7 stacks of a data macro and net
     - 327 to 440
     - 195 to 284

Hand calculation
----------------

Each layer carries current one way only. M7 gives 0.401 x 4.736 / 0.544 =
3.5 ohm/sq along y and M6 gives 0.38 x 2.16 / 0.16 = 5.1 ohm/sq along x, so
the mesh spreads current from a feed point like a sheet of sqrt(3.5 x 5.1) =
4.2 ohm/sq. About 217 mA a rail over 30 feed points gives 7.2 mA a point, and
a disc of 28 um radius (the area of the 50 um array) drawn from a point 2 um
across (one M6 pitch, below which the current stays on the fed strap) drops
7.2 mA x 4.2 / (2 pi) x (ln 14 - 0.5) = 10 mV. The feed points over the
macro rows carry more than the mean, because the macros draw 105 of the
152 mW, so 15 to 20 mV is expected on the full mesh. The ir check of
grid-1 measured 28.7 mV, and that of grid-2 29.4 mV. The sheet estimate leaves out the fed M7 strap
itself, which carries a feed point's current alone for the first few um
(0.74 ohm/um), and that the macros' current gathers in the middle band
between the macro rows.

On the old grid a data macro's 7.9 mA came up on its three or four M7 straps
of each net. Such a strap of 0.544 um has 0.74 ohm/um, so 2 mA spread along
60 um of it alone drops 2 mA x 44 ohm / 2 = 44 mV, and the straps of the
neighbouring macros add to it. That is the 108 and 153 mV that sign-off
measured.

Cause of the M5.W.3 markers
---------------------------

The markers are the M5 patches (DRCFILL) of the rail stacks on the VSS feed
strap at x = 249.424 um. That strap overlaps the halo of the east macro
column (x up to 249.272 um), so pdngen cuts each stack down to the strap's
378 nm outside the halo, and the M5 patch comes out 336 nm, 14 times the
24 nm minimum width. The deck forbids an even multiple on M5. Other clipped
stacks, at the tag macros, have patches of 414, 258 and 102 nm, which the
rule allows.

Fix
---

Each row of macros now has a macro grid of its own, with M6 straps of the
core's width and pitch and an offset from the macro's lower edge that puts
them on the rows of the core's straps, and M6 to M7 arrays at the core's cut
pitch. After pdngen, the pieces of each strap row are joined across the
halos and channels, unless a shape of the other net lies within 0.1 um of
the gap. A gap also stays open beside a stack pad of the strap's own net
that the strap would not cover, because pdngen ends a strap short of such a
pad on purpose. Run grid-1 lacked that second test and filled the gap at the
top VSS pin of tag macro 3, 37 nm from the pad, which the router reported as
two M6 spacing markers. The router's checker on the grid alone (the grid
stage's database with the unplaced cells removed) reads 2 markers for grid-1
and none for grid-2, which joins 1,721 gaps and leaves 2 open. pdngen leaves
out the macro stacks that an M6 strap of the other net would touch, which
costs about a third of them and adds well under 1 mV. Any M5 patch of the grid whose width is an
even multiple of 24 nm is widened by 12 nm (317 patches). The strap share is
unchanged at its peak, M6 29.7% and M7 29.3%, and the mean share of M6 rose
from 12.8% to 28.8% of its track length.

.. code-block:: text

   pdn: 1721 M6 strap gaps joined, 2 left open
   pdn: 5488 M6 strap vias dropped beside rail stacks, 0 strap ends stretched
   pdn: 317 M5 patches widened off an even multiple of the minimum width
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Results
-------

The drop fell to a quarter on VDD and a fifth on VSS. It is still above the 3%
limit, so the IR drop stays open. The M5 patches behind the M5.W.3 markers
are gone, which sign-off's DRC has still to confirm.

.. list-table::
   :header-rows: 1

   * - figure
     - hb8-final
     - grid-1
     - grid-2
   * - static drop on VDD, sign-off ir check
     - 108 mV (15.4%) at ``clkbuf_leaf_7_clk`` (78.1, 10.0 um)
     - 28.7 mV (4.10%) at ``macro_clock_leaf_7`` (151.0, 25.1 um)
     - 29.4 mV (4.21%) at ``clkbuf_leaf_70_clk`` (78.0, 189.3 um)
   * - static drop on VSS, sign-off ir check
     - 153 mV (21.8%) at ``u_tag_w0.u_macro`` (157.0, 196.7 um)
     - 28.3 mV (4.05%) at ``u_tag_w3.u_macro`` (157.0, 23.4 um)
     - 28.8 mV (4.12%) at ``clkbuf_5_29_0_clk`` (146.1, 74.0 um)
   * - power at the workload
     - 152 mW
     - 153 mW
     - 152 mW
   * - supply M5 shapes of an even multiple of 24 nm in x
     - 317 (144 DRC markers)
     - 0
     - 0
   * - router violations after the ECO stage
     - 0
     - 2
     - 0
   * - setup / hold after the ECO stage, layout's timer, ps
     - +39.5 / +5.0 (hb8-final2)
     - +45.5 / +5.0
     - +19.0 / +5.0

.. code-block:: text

   fail drop/VDD: 4.2061 % (at most 3), 29.4 mV at clkbuf_leaf_70_clk (77.976, 189.27)
   fail drop/VSS: 4.121 % (at most 3), 28.8 mV at clkbuf_5_29_0_clk (146.124, 73.98)

The remaining drop lies over the macro rows and in the middle band between
them, where the macros draw most of the current, and the strips west and
east of the macros stay under 15 mV. It is the mesh's own resistance. With
the grid of grid-2 rebuilt on the routed design of run hb8-final2 and solved
by the layout tool with sign-off's powers and feed points (31.1 mV on VDD and
30.9 mV on VSS there), dividing the resistance of one kind of layer by ten
gave:

.. list-table::
   :header-rows: 1

   * - change
     - VDD, mV
     - VSS, mV
   * - none
     - 31.1
     - 30.9
   * - M6 ten times lower
     - 20.0
     - 17.6
   * - M7 ten times lower
     - 17.2
     - 13.5
   * - every cut layer ten times lower
     - 27.5
     - 26.5

More cuts can gain little. M7 is at the widest strap the layer allows, and
both layers are at the 30% strap share. A wider M6 strap at the same share
was tried on the grid stage (0.288 um every 3.24 um, 27.9% of M6). Its strap
pieces over the macros come within 0.1 um of the other net's stack pads at
540 gaps, which then stay open, and the same solver read 113 mV on VDD and
182 mV on VSS, so it was not taken further. Meeting 3% at the 50 um feed
array with 105 of the 152 mW in the macros needs more M6 and M7 than the 30%
share allows, or a denser feed array.

Macro power
-----------

Of the 152 mW in these ir checks the 20 macros drew 104.8 mW, 5.56 mW a data
macro. That is the power in the kit's fakeram views (internal power of
1.345 pJ an edge on the clock pin, the other pins and 129 uW of leakage,
about 3 mW at the workload's activity) plus the 2.5 or 1.0 mW that the
locked limits add to each instance as ``power.macro_mw``. The requirements
fix a macro's draw for IR analysis at those 2.5 and 1.0 mW, so the views'
placeholder power counted the macros twice. Commit faf7792 gives sign-off
the flow's copies of the two views, which drop their power groups and
leakage (timing unchanged), and the macros then draw the limits' 44 mW.
Run pw-1 is the power and ir checks of that configuration on the layout of
grid-2:

.. list-table::
   :header-rows: 1

   * - figure
     - grid-2, the views' power added
     - pw-1, the specification's macro power
   * - power at the workload
     - 152 mW
     - 93.2 mW
   * - static drop on VDD
     - 29.4 mV (4.21%)
     - 22.5 mV (3.22%) at ``clkbuf_leaf_70_clk`` (78.0, 189.3 um)
   * - static drop on VSS
     - 28.8 mV (4.12%)
     - under 3% (the check asked to remove the pending row)

.. code-block:: text

   PASS  power        4 of 4 items passed, 1867 s
   FAIL  ir           1 of 3 items passed, 2419 s
           fail drop/VDD: 3.2184 % (at most 3), 22.5 mV at clkbuf_leaf_70_clk (77.976, 189.27)

Only seven VDD pins read more than 20 mV, and every one is at the west end
of a row in the channel between the first and second macro columns, at
x = 77.4 to 78.0 um (y = 189.3 and 27.3 um). Everywhere else the drop is at
most 17.5 mV and mostly 12 to 15 mV. The rows of that channel run from
x = 77.382 to 83.268 um. The VDD strap at 76.56 um lies over the halo of the
macro west of them, so the only VDD rail stack of those rows is at 81.296 um,
and the two clock buffers at the row end draw their current along 3.5 um of
the 18 nm M1 and M2 rails. VSS has a stack at 78.928 um in the same rows. The
next fix is local to such row ends, for example a short strap piece and
stack at each row end beside a halo, or channel rows that start under the
strap. It was not tried.

Not checked: the whole sign-off's DRC on grid-2 (the M5 shapes were checked
on the routed database by a short odb script, and the router's checker
passed) and timing at sign-off. Grid-2 was placed anew, so its worst points
moved, while its drop stayed within 1 mV of grid-1's.

.. image:: ../doc/ir_map.png

The map (``scripts/ir_map.py`` on the voltage files of grid-2's ir check)
shows the worst drop in each 1 um square, blue for none to red at 21 mV,
magenta above it, and grey where no pin lies. VDD is on the left.
