==============================
PAGOSA-L1D integration notes
==============================

PAGOSA-L1D is delivered as one hard block of 276.075 by 220.860 um on
ASAP7, built flat and routed on M1 to M7. It holds 82,268 standard cells
and 20 SRAM macros, runs ``clk`` at 0.952 ns and ``pclk`` at 10 ns, and
has two modes, functional (``func``) and scan shift (``shift``). The
behaviour at its ports is specified in the PAGOSA-L1D interface document,
and its structure in the PAGOSA-L1D specification. This document gives
what the chip must provide at the block's boundary: pins, clocks, resets,
budgets, scan, supply and the constraints to carry up.

The block is signed off and released as 1.0 (commit c995d94): the whole
sign-off of run final-2 (``make signoff`` on a clean checkout of that
commit) ends in SIGNOFF PASS with an empty pending list, and so does the
release run release-1 on the same build. Its layout is the one of run final-1, byte for byte,
so the figures of either run hold for it. The margins and open items that
an integrator should know are listed at the end.

ECO 1 changes the error log (PAGOSA-L1D interface, section Error log) and
raises hold at FF, as an ECO on the routed database of 1.0. Its views come
from ``make eco1-backend`` in ``build/eco1/views``, with the same files as
below. Its abstract has the footprint and pins of 1.0, and its timing models
differ on the APB ports and the L2 refill inputs (section ECO 1). Release
1.1 (commit 5033413) carries ECO 1: ``make signoff`` on its clean checkout
(run eco1-clean) and the release run release-1.1 on the same build end in
SIGNOFF PASS, with the figures of run eco1-final. Its views in
``build/eco1/views`` are now the released set, and 1.0's stay for a chip
that keeps the old error-log rule.

Views
=====

``make views`` writes every hand-off file into ``build/views`` from the
routed design, and ``make handoff`` adds their checks. None of them is
committed. The last column gives the make target that writes each file.
The technology set-up is written into ``build/kit`` instead.

.. list-table::
   :header-rows: 1
   :widths: 28 57 15

   * - file
     - content
     - target
   * - ``pagosa_l1d.gds``
     - routed layout on M1 to M7, with the SRAMs as the kit's abstracts
     - ``views-gds``
   * - ``pagosa_l1d.lef``
     - abstract: 814 pins on the interface's edges (west and east on M4, south on M5), ``clk`` and ``pclk`` as clock pins, ``VDD`` and ``VSS`` on the M7 straps, obstructions over the block on M1 to M7
     - ``views-lef``
   * - ``pagosa_l1d_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the functional mode at SS, TT and FF, one corner a session
     - ``views-liberty``
   * - ``pagosa_l1d_ss_clocks.txt``, ``_tt_clocks.txt``, ``_ff_clocks.txt``
     - early and late arrival of the register that the port budgets count from, beside each model
     - ``views-liberty``
   * - ``pagosa_l1d.v``, ``pagosa_l1d_physical.v``
     - routed netlist as signed off, without and with the decap, filler and tap cells
     - ``views-netlist``
   * - ``pagosa_l1d.spef``
     - extracted parasitics of the routed netlist
     - ``views-netlist``
   * - ``pagosa_l1d_func.sdc``, ``pagosa_l1d_shift.sdc``
     - constraints of each mode as sign-off reads them, self-contained, with the block-only lines marked (section Constraints)
     - ``views-sdc``
   * - ``pagosa_l1d.sdc``
     - the functional constraints as the layout tool writes them from the routed design, port by port, with the register clock pins that the port delays count from
     - ``views-sdc``
   * - ``pagosa_l1d_scan.txt``
     - the eight scan chains in shift order, the lockup latch, the polarity of every stage, and the shift and capture settings (section Scan)
     - ``views-scan``
   * - technology set-up
     - M1 to M7 technology LEF, tracks, RC set-up, GDS layer map and KLayout technology, written by ``flow/tech_setup.py`` (Technology set-up)
     - ``kit``

The read-back of the LEF and Liberty abstracts in a wrapper top and the
load of the scan description in the simulator are recorded in the run
records LEF abstract read-back, Liberty abstract read-back and Scan
description and netlists (run views-1, on the layout of run hb8-final2).
The checks of the views (pin sides and layers, arcs and checks at every
used port, the scan load), each with its bad input, passed on the views of
run final-2 within ``make signoff``.

Pins
====

Signal pins lie on the die edge, each 0.024 by 0.084 um on a routing
track: on M4 at the west and east edges and on M5 at the south edge. No
pin is on the north edge. Positions are measured from the south-west
corner of the die, along the edge, in run hb8-final2. The LEF abstract
gives every pin exactly. In the table *p* is the pipe, 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 10 34

   * - ports
     - dir
     - edge
     - layer
     - pins
     - position, um
   * - ``core_req{p}_wdata``
     - in
     - west
     - M4
     - 128
     - y 166.6 to 218.5
   * - ``core_req{p}_base``
     - in
     - west
     - M4
     - 80
     - y 133.9 to 166.2
   * - ``core_req{p}_offset``
     - in
     - west
     - M4
     - 24
     - y 124.1 to 133.5
   * - ``core_req{p}_id``, ``_signed``, ``_size``, ``_op``, ``_valid``
     - in
     - west
     - M4
     - 26
     - y 112.6 to 123.7
   * - ``core_req{p}_ready``
     - out
     - west
     - M4
     - 2
     - y 113.4 to 113.9
   * - ``rst_n``, ``clk``
     - in
     - west
     - M4
     - 2
     - y 111.4 and 109.5
   * - ``core_ret{p}_valid``, ``_err``, ``_id``
     - out
     - west
     - M4
     - 20
     - y 94.4 to 108.1
   * - ``core_ret{p}_data``
     - out
     - west
     - M4
     - 128
     - y 2.5 to 93.7
   * - ``l2_rfl_data``
     - in
     - east
     - M4
     - 128
     - y 127.6 to 218.4
   * - ``l2_rfl_valid``, ``l2_rfl_id``, ``l2_rfl_ready``
     - in, out
     - east
     - M4
     - 5
     - y 124.0 to 126.9
   * - ``l2_req_*``
     - out, in
     - east
     - M4
     - 40
     - y 95.4 to 123.3
   * - ``l2_wb_data``, ``l2_wb_valid``, ``l2_wb_ready``
     - out, in
     - east
     - M4
     - 130
     - y 2.5 to 94.7
   * - ``pclk``, ``presetn``
     - in
     - south
     - M5
     - 2
     - x 2.5 and 3.1
   * - ``apb_*``
     - in, out
     - south
     - M5
     - 81
     - x 3.7 to 52.2
   * - ``scan_en``, ``scan_mode``
     - in
     - south
     - M5
     - 2
     - x 52.9 and 53.5
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - M5
     - 8
     - x 54.1 to 58.3
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - in, out
     - south
     - M5
     - 8
     - x 249.0 to 272.2

The supply pins are the M7 straps of ``VDD`` and ``VSS`` (section Supply).
The abstract obstructs M1 to M7 over the whole block, so chip wiring must
not cross it on any layer.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - clock
     - period
     - pin
     - note
   * - ``clk``
     - 0.952 ns
     - west, M4, y 109.5
     - cache clock of the core and L2 ports
   * - ``pclk``
     - 10 ns
     - south, M5, x 2.5
     - APB clock, asynchronous to ``clk``

In ``shift`` both clocks run at 10 ns from the tester, in phase, because
chain 0 passes from ``pclk`` flops to ``clk`` flops through a lockup
latch. Each clock has its own tree inside the block. The port budgets count
from the mean clock arrival at the block's port registers, which lies this
far behind the clock pin (whole sign-off of run hb8-final):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mean arrival at the port registers, ps
     - SS
     - TT
     - FF
   * - ``clk``, 3,104 registers
     - 325
     - 241
     - 195
   * - ``pclk``, 70 registers
     - 138
     - 100
     - 79

The port registers of ``clk`` lie within 29 ps of their mean. The chip's
tree must therefore clock the core's and the L2's port registers at the
arrival of ``clk`` at the block's pin plus the latency above, or charge the
difference to its side of the budgets. The arcs of the timing models start
at the block's clock pins and so include this latency.

Timing models
=============

The delay arcs of the timing models carry no on-chip variation, while
their checks do, so the chip applies its own derates to them. With 5% on
cells and nets, a model in a top reads the block's input setup within 4 ps
and its outputs 5 to 26 ps below the block's own timing in run views-1
(Liberty abstract read-back, section Timing in a top). ``scan_in[0]``
feeds the first
``pclk`` flop of chain 0, so in ``func`` its path is a crossing from
``clk``, which the block bounds to 952 ps. The models leave that bound out
and read up to 398 ps too optimistic there, so a chip that times its scan
input from the models must bound that path itself.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - reset
     - domain
     - behaviour
   * - ``rst_n``
     - ``clk``
     - Active low, asserted asynchronously, released through a two-flop synchronizer on ``clk``. It clears the cache, the store buffer, the miss entries and the L2 channel state.
   * - ``presetn``
     - ``pclk``
     - Active low, asserted asynchronously, released through a two-flop synchronizer on ``pclk``. It returns the registers to their reset values.

Each domain can be reset alone, and the other keeps running (PAGOSA-L1D
interface, section Resets). The ready and valid outputs of a domain fall as
soon as its reset is asserted, through one AND gate each, within one
``clk`` period of the pin (section Budgets). Every other flop
has a synchronous reset, so a domain's logic is cleared only at edges of
its own clock while its synchronized reset is low. Its clock must therefore
run during the reset. A low pulse of any length resets its domain, because
the synchronizer then holds the synchronized reset low for two more edges
of its clock.

The release order is free. A domain's synchronized reset is released at
the second or third edge of its clock after the pin rises.
``core_req{p}_ready`` rises at the ``clk`` edge that releases the
synchronized reset and ``l2_rfl_ready`` one edge later, and ``apb_pready``
rises one ``pclk`` edge after the synchronized reset is released. The
crossings between the domains stay idle until both
resets have been released, each side seeing the other's release through a
synchronizer, so a release of either domain first loses no mask change and
no error event. At power-up the testbench asserts both with both clocks
running, releases ``presetn`` first and ``rst_n`` four ``clk`` cycles
later.

``rst_n`` must reach the core's request side and the L2's channel state at
the same time as the block, because neither side can finish a transfer that
the other has forgotten (PAGOSA-L1D interface, section Reset of the clk
domain). ``scan_mode`` and ``scan_en`` must be held at 0 in functional
operation. In test, ``scan_mode`` at 1 bypasses both synchronizers, and
the tester drives the reset pins straight into the logic.

Budgets
=======

The input and output delays of every port are given in the PAGOSA-L1D
interface, section Port timing and electrical conditions, together with
the driver (``BUFx2_ASAP7_75t_L``) and the 4 fF load that sign-off
uses. Both count from the mean clock arrival of the section
Clocks. For the chip they mean:

- A path from a chip flop to a block input, clock to output included, may
  take at most the input delay (380 ps on ``core_*``, 475 ps on ``l2_*``,
  5 ns on ``apb_*``). It needs no minimum, because the block meets hold on
  its inputs with a minimum input delay of 0.
- A path from a block output to a chip flop may take at most the output
  delay, setup included. The block was timed against a minimum output
  delay of 0, so the chip's path from the pin to its flop must be at least
  as long as that flop's hold time.
- A heavier load than 4 fF on an output, or a weaker driver than
  ``BUFx2_ASAP7_75t_L`` on an input, moves the block's side of the budget,
  and the Liberty models then give the real figure.

Every port is registered inside the block, and no input reaches an output
through logic, so no path crosses the block combinationally. The only
exception is the assertion of a reset, which reaches the ready and valid
outputs through the reset gates within one ``clk`` period of the reset
pin. It is asynchronous to ``clk``, and the core is being reset at the
same time. In ``func`` it passes through the clear-to-output arc of the
reset synchronizer, which a timer must be told to time (in OpenROAD,
``::sta_preset_clear_arcs_enabled``), and ``make reset-bound-check`` times
it so on every routed layout.

Constraints
===========

``pagosa_l1d_func.sdc`` and ``pagosa_l1d_shift.sdc`` are the block's own
constraints of each mode, written by ``scripts/handoff_sdc.py`` from
``constraints/func.sdc`` and ``constraints/shift.sdc`` with the files they
source inlined. Times are in ps and loads in fF, as in the kit's Liberty.
The sign-off counts each port delay from the mean clock arrival at the port
registers through a ``-reference_pin`` that its own helper adds after the
clock tree. The hand-off files give the plain ``-clock`` form instead, so
that any timer reads them, and their port delays count from the clock edge
at the pin. The clocks are propagated only when the Tcl variable
``::clock_tree_built`` is 1, as in the flow, so a timing run of the routed
block alone sets it before reading the file.

Each file was read into the layout tool's timer on the routed database of
run hb8-final2 and written out again (``write_sdc``), beside the block's own
files of the same mode. Before the clock tree the two outputs are the same
byte for byte in both modes. With the clock tree flag set they differ only
in the ``-reference_pin`` of the port delays.

Lines that end in ``;# block only`` constrain the block when it is timed
alone. The rest apply at the chip level too, when the chip is timed flat
with the block's netlist and parasitics. Inner pins are leaf pins of the
flat netlist (``u_core_req0_ready_gate.u_cell/Y``), which the chip must
prefix with the block's instance path.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - lines
     - scope
     - at the chip level
   * - clocks, uncertainty, propagated clocks
     - block only
     - The chip creates its own clocks at their sources. The block was timed with 30 ps of setup and 8 ps of hold uncertainty.
   * - ``set_case_analysis`` on ``scan_en`` and ``scan_mode``
     - chip
     - Held on the chip nets that drive the two pins, 0 in ``func`` and 1 in ``shift``.
   * - timing derates
     - chip
     - 5% on cells and nets, and 10% on the SRAM macros, whose views are typical only (section SRAM timing views).
   * - drivers, loads, input and output delays
     - block only
     - Replaced by the chip's own paths (section Budgets).
   * - ``clk`` and ``pclk`` crossings, 952 ps ``set_max_delay`` and hold cut
     - chip
     - Written with the chip's names of the two clocks and limited to the block's instance, so that no other path between those clocks is cut.
   * - reset pins, 952 ps ``set_max_delay`` and hold cut
     - chip
     - Written with the block's ``rst_n`` and ``presetn`` pins as ``-through`` points of the chip's reset paths.
   * - reset gates, 952 ps ``set_max_delay -probe`` to the gate outputs
     - chip
     - With the instance path. ``-probe`` is the OpenROAD timer's option that keeps the clocked paths through those pins timed to the ports, and another timer needs its own equivalent. In ``func`` the paths run through the synchronizers' clear-to-output arcs, which the OpenROAD timer leaves out unless ``::sta_preset_clear_arcs_enabled`` is set, and without them the two bounds match no path in that mode.
   * - reset to the ready and valid ports, ``set_false_path -setup``
     - block only
     - The chip's own reset constraints cover the assertion beyond the block's pins.

The reasons of every exception stand beside it in the files. The
endpoints that each exception covers are recorded in Timing exceptions of
the committed constraints.

Only the two modes are constrained. Scan capture (``scan_mode``
1, ``scan_en`` 0) has not been timed.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - use
   * - ``scan_mode``
     - 1 in test. It bypasses both reset synchronizers.
   * - ``scan_en``
     - 1 during shift. It also drives the test enable of every clock gate, so all clocks run during shift.
   * - ``scan_in[i]``, ``scan_out[i]``
     - serial input and output of chain *i*, 0 to 7. ``scan_out`` carries no function outside test.

The eight chains hold 2,517 or 2,518 flops each, stitched by location
after global placement (run hb8-final2). Chain 0 begins with the 120
``pclk`` flops, followed by one lockup latch, and every other flop is
on ``clk``. The scan flops (``SDFH``) have an inverting output only, so
the data inverts at each hop, and chains 2 and 6, which hold an odd number
of flops, invert from ``scan_in`` to ``scan_out``. ``pagosa_l1d_scan.txt``
lists each chain in shift order with the inversion of every hop. The
project's scan shift simulation shifted every chain of the committed
flow's routed netlist for 5,100 cycles without an error (CI). The scan
ports keep the 380 ps budget of the core ports in both modes. During
shift the tester holds ``rst_n`` and ``presetn`` at 1, because
``scan_mode`` joins them straight to the logic.

Supply
======

``VDD`` and ``VSS`` are pins on the block's vertical M7 straps, 0.544 um
wide and 4.736 um apart for each net, which run the height of the core (y
2.151 to 218.709 um). The straps take about 15% of the M7 tracks for each
net.
There is no supply pin on another layer.

The static IR drop of sign-off feeds each rail at 30 points on its M7
straps, 50 um apart in both directions starting at the die edges (six
columns and five rows), which model the chip's bumps over the block. The
positions stand in ``signoff/pagosa_l1d.toml`` as ``power.sources``. The
chip must feed each rail at those points or more densely, or the block's
drop no longer holds. The die has no metal above M7, so those feeds are
the chip's bump connections, and their design belongs to the chip. The 3%
limit is this level's share, and the drop of the chip's own network up to
those points comes on top of it.

The power check of the whole sign-off of run final-1 gives 92.9 mW at
the typical corner (0.7 V, workload run, ``func`` mode), which is about
133 mA on each rail. Of this, 45.5 mW is the macros' power: the 2.5 mW of a
data macro and 1.0 mW of a tag macro that the specification gives for IR
analysis, which sign-off adds to each as if it were enabled in every cycle,
and their output switching. The flow's copies of the macro views carry no
power of their own. The figure is therefore an estimate and, for the
macros, an upper bound. The static drop in the same run is 18.4 mV (2.63%)
on VDD and 18.3 mV (2.61%) on VSS.

SRAM timing views
=================

The data and tag macros (``fakeram_256x128``, ``fakeram7_256x34``) have
one typical Liberty view, with 218 ps from clock to output and 50 ps of
setup and hold. The same view is used at SS, TT and FF, derated by 10% on
both edges instead of the 5% of the other cells. Every figure on a path
into or out of a macro is therefore an estimate: stage M into the macros,
stage T out of them, the macros' clock lead of about 50 ps over the
registers, and the macro power. Hold into the macros at FF and setup out
of them at SS rest on the derate rather than on a view of that corner.
No port path passes through a macro, so the port arcs of the Liberty
models do not depend on the macro view. The worst setup slack at SS in
the whole sign-off of run final-1 is 26.8 ps (``func``).

Open items
==========

``signoff/pending`` is empty, and the whole sign-off of run final-2 ends
in SIGNOFF PASS. The margins that an integrator should know are small:
hold at FF is +0.8 ps in sign-off, on the L2 refill data inputs, and the
static drop on VDD is 2.6 mV under its limit, with a weak spot at the row
ends of the narrow channels between macro columns (supply grid record,
section Macro power). The L2 refill data inputs are therefore the ports
whose hold at FF depends most on how the chip drives them: the Liberty
models give their hold checks, and the chip should keep its budget at
these inputs as the constraints state it. A session of the layout tool's
timer at FF alone, with sign-off's extraction, reads one of them,
``l2_rfl_data[15]``, at -1.3 ps, where sign-off reads +5.2 ps. The cause
is the register that the port budgets count from, which each timer picks
as the one nearest its own mean clock arrival, and which lies 6 ps apart
at FF between the two (ECO 1 record, section Hold at FF). The chip times
these inputs against the arrival that the ``_clocks.txt`` file beside each
model gives.

Beyond that, scan capture is not timed (section Constraints), and every
macro figure is an estimate (section SRAM timing views).

ECO 1
=====

ECO 1 keeps a logged uncorrectable error event until software clears
ERR_LOG or resets ``pclk``, and counts the events delivered meanwhile in
ERR_MISSED. Software that cleared ERR_LOG after each read works as before;
software that read ERR_LOG only now and then now finds the first
uncorrectable event rather than the last event.

Its layout differs from 1.0's by 253 added and 81 removed cells and no
moved cell (run eco1-final). Hold at FF is +4.7 ps in sign-off, against
+0.8 ps in 1.0, and setup at SS is +26.8 ps as before. The pins and
footprint of the abstract are those of 1.0. The timing models change as
follows at SS (the other corners in proportion):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - arcs
     - change
   * - setup of ``apb_paddr``, ``apb_psel``, ``apb_penable`` and ``apb_pwrite``, and the minimum period of ``pclk``
     - up to 283 ps longer, with first table entries of at most 1.45 ns against the 5 ns that the budget leaves; the ``pclk`` period check rises from 1.14 to 1.38 ns against 10 ns
   * - hold of ``l2_rfl_data``
     - hold up to 29.6 ps shorter, because of the ECO's hold buffers; setup up to 46.5 ps longer, at most -83 ps against the 477 ps that the budget leaves
   * - clock to ``core_ret1_data``
     - up to 7.4 ps shorter
   * - any other arc
     - under 1 ps

1150 MHz grade
==============

The grade runs ``clk`` at 0.869 ns and is a new implementation of release
1.1's RTL on release 1.1's die, pins and supply grid (runs grade-a7 and
grade-so3). Its whole sign-off ended in SIGNOFF PASS (record 1150 MHz
grade, section Run grade-so3), and release 1.2 carries it (runs grade-clean
and release-1.2, section Release 1.2 of the same record). Its views come
from ``make grade-backend`` in ``build/1150/views``, with the same files as
for release 1.1.

What stays: the outline, every pin's side, layer, place and order, the
abstract's footprint (``scripts/compare_lef.py`` against release 1.1's
abstract passes), the supply straps and the function at the ports. What
differs:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.1
     - 1150 MHz grade
   * - ``clk`` period
     - 0.952 ns
     - 0.869 ns; port budgets unchanged in ps
   * - crossing and reset bounds (``set_max_delay``)
     - 952 ps
     - 869 ps
   * - mean ``clk`` arrival at the port registers, SS, TT, FF
     - 325, 241, 195 ps
     - 325, 243, 198 ps
   * - power at the workload, TT
     - 92.9 mW at 1.05 GHz
     - 103.7 mW at 1.151 GHz, 53.3 mW of it in the cells
   * - SRAM clock lead, SS, TT, FF
     - 53.3, 40.7, 34.3 ps
     - 46.5, 35.3, 29.7 ps

The port registers' mean arrival moves by at most 3 ps, so the chip's tree
can keep release 1.1's latency for the block. Every table of the timing
models changes, since the layout is new. At SS, against release 1.1's
models (``scripts/compare_liberty.py`` on the views of run grade-a7, first
table entry of each arc), clock to output moves by -100 to +162 ps
(``core_ret*``), -100 to +57 ps (``l2_req*``), -36 to +74 ps (``l2_wb*``)
and -56 to +103 ps (``apb_*``); input setup by -125 to +36 ps
(``core_req*``) and -117 to +83 ps (``l2_rfl*``); input hold by -60 to
+106 ps (``core_req*``) and -72 to +78 ps (``l2_rfl*``). Each stays within the port budgets, which the
grade's sign-off checks. The chip must time the block with the grade's
models, not with release 1.1's.

ECO 2
=====

ECO 2 repairs three faults at the ports of releases 1.0 to 1.2 (PAGOSA-L1D
releases, section Faults of releases 1.0 to 1.2). It is signed off in the
block and the grade (runs eco2-so6 and eco2-so7) and not released. Its
block and grade are laid out again from synthesis on the released die,
pins and supply grid, and their views come from ``make eco2-backend`` in
``build/eco2/block/views`` and ``make eco2-grade-backend`` in
``build/eco2/1150/views``, with the same files as below. Their pins, pin
order and outline are frozen against the released floorplan in sign-off.
No view of ECO 2 has been compared with the released ones, and its timing
models and power will differ from them.
