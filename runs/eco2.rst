ECO 2
=====

ECO 2 repairs three faults that tests at the ports found in the RTL of
releases 1.1 and 1.2, and times the reset bound that the layout did not
time (run record Reset bound at the ready and valid gates). The RTL and
testbench changes are the patches eco/eco2_rtl.patch and eco/eco2_tb.patch,
which ``make eco2-src`` applies after ECO 1's patches to copies under
build/eco2/src. The repaired RTL is laid out again from synthesis, at
952 ps for the block (``make eco2-TARGET``, signoff/pagosa_l1d_eco2.toml)
and at 869 ps for the grade (``make eco2-grade-TARGET``,
signoff/pagosa_l1d_1150_eco2.toml), both with the grade's flow on the
released floorplan plan.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - fault
     - cause
     - repair
   * - mask change lost after ``presetn`` during a sweep
     - ``way_sweep`` is reset by ``rst_n`` alone. The sweep of the old change
       ran on while ``presetn`` took the crossing to idle, and its end pulsed
       ``applied``, which the crossing took as the acknowledge of the resent
       1111. Lookup and allocation then kept the old mask while STATUS read
       1111.
     - One flop, ``taken``, cleared while the crossing is idle and set when
       ``way_sweep`` takes a request. Only a change taken since the crossing
       left idle is acknowledged, so the old sweep runs to its end without
       an acknowledge and the resent mask is then applied as a new change.
       The mask crossing's ``pclk`` side and the error-event crossing were
       read for the same cause and found sound (a reading, not a run).
   * - first stores to clean lines cost more than one cycle each
     - The dirty-bit queue made no offer in the cycle after an issue, so at
       most one tag write left every second cycle. With a first store every
       cycle the four entries filled, and a store that found no room was
       replayed, about four cycles each.
     - The queue offers in every cycle, skipping the entry that issued in
       the cycle before, counts that entry as room, takes a forced slot at
       once when the last offer found its tag macro busy and the room is
       three or less, and holds six entries. Only ``dirty_queue`` changed.
   * - stores that keep one quarter number drain at half rate
     - Stage A marked a whole quarter number busy for the drain whenever a
       pipe used it, from the quarter add, and the store buffer drained only
       into a quarter number that was not so marked.
     - The store buffer offers two pending entries on different data macros
       from flops, chosen a cycle ahead. Stage A takes the first unless a
       pipe's way enables read its macro, and otherwise the second, and
       registers its choice. A victim read now blocks only its own way's
       macros. The second offer has a write-data register of its own,
       chosen per quarter in M by a registered select.

Tests at the ports
------------------

Each case is in the patched testbench and was seen to fail on the released
RTL (rtl/ with ECO 1's patches) and to pass on the repair. The cases of the
second and third faults run at the start of ``workload``, because the
sign-off command allows twelve bench runs; the first fault's cases end
``preset``. Figures at HALT_BITS 8, the bench's default; those at HALT_BITS
2 come from private builds with the default changed in a copy.

.. list-table::
   :header-rows: 1

   * - case
     - released RTL
     - repaired RTL
   * - ``presetn`` 3, halfway and 25 ``pclk`` cycles before the end of a
       sweep to 0001 and 0110, 1000 and 0011 under traffic, 0001 with 0110
       written as ``presetn`` rises
     - 9 failures, the first ``mask 1111 in use after presetn, yet 4 of 4
       lines of set 20 were read again in the second round``
     - passes, no line read again in any case
   * - 256 pairs, each with a first store to a clean line (bound 512 cycles)
     - 620 cycles (63 replays); 974 at HALT_BITS 2
     - 387 cycles alone, 405 in ``workload`` after the quarter case; 468 at
       HALT_BITS 2
   * - 512 stores to quarter 2, the way turning with every store (bound 1.01
       cycles a store)
     - 1.930 cycles a store
     - 1.000
   * - the same stores paired with loads of quarter 3 (bound 1.98 accesses a
       cycle)
     - 1.024 accesses a cycle
     - 2.000

On the integrated patches the sign-off command's design check passed 14
of 14 items and its bench 16 of 16 (run eco2-bench2), with ops_per_cycle 2,
store_stream_per_cycle 1.001, load_latency 5 and first_store_cycles 405.
Its lock, coverage and mutant checks passed (run eco2-mut1).

Layout
------

A layout run of the released flow's kind at 952 ps was first tried on the
released RTL, to see the grade's flow at the block's clock. With the grade's
row-end ties (run eco2-b0) the router left 14 violations, and without them
(run eco2-b1) 84, all on M2 to M6 between x = 57 and 62 um: the east edge of
the west strip beside the west macro column, where every wire from the strip
climbs to M6 to cross macros that block M1 to M4. That placement held 555
cells in the two microns next to the halo against 434 in the released
grade's. A soft placement blockage of 2 um there (``STRIP_EDGE_KEEPOUT``,
flow/place.tcl) left 275 and routed with no violation after 18 passes (run
eco2-b2). The block's settings keep it, and keep the ties as well since run
eco2-so1 (below).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - what changed
     - result
   * - eco2-b0
     - released
     - the grade's flow at 952 ps
     - placed +32.1 ps; router stopped with 14 violations
   * - eco2-b1
     - released
     - no row-end ties
     - router stopped with 84 violations, same band
   * - eco2-b2
     - released
     - 2 um keepout beside the west macro column
     - router clean; stopped in the ECO stage for eco2-b3
   * - eco2-g1
     - first and third repairs
     - the grade's flow at 869 ps
     - 84,919 cells; placed -22.7 ps at one store-buffer offer flop
       (TNS -278.9 ps), against -34.3 ps (TNS -853.4 ps) for the released
       RTL with the same flow (run reset-1's rebuild of grade-a7)
   * - eco2-b3
     - ECO 2
     - the block: 952 ps, keepout, no ties
     - 84,659 cells, SLVT 8.3%; placed +40.0 ps, tree +26.9 ps, routed with
       no violation, setup +1.05 ps and hold +4.28 ps in the layout's timer
       after one repair round (worst ends: ``l2_rfl_valid`` to the refill
       line buffer's enables)
   * - eco2-g2
     - ECO 2
     - the grade: 869 ps, the grade's settings
     - 84,646 cells, SLVT 10.3%; placed -0.9 ps, tree +11.0 ps; -270.8 ps
       after global routing and -187.1 ps after detailed routing, at the
       data address flops, whose select the way enables drove, and on
       paths through hold buffers; stopped in the repair rounds
   * - eco2-b4
     - addresses selected in M
     - as eco2-b3
     - 84,402 cells; placed +54.0 ps, tree +40.3 ps, routed clean, setup
       +47.0 ps and hold +4.7 ps in the layout's timer
   * - eco2-g3
     - addresses selected in M
     - as eco2-g2
     - 85,123 cells; placed -81.5 ps at the store buffer's second offer,
       tree +22.2 ps, -59.9 ps after global routing, routed clean; setup
       -12.4 ps (TNS -126.9 ps) and hold +5.0 ps after four repair rounds,
       every failing end a flop of the second offer
   * - eco2-b5
     - addresses selected in M
     - eco2-b4 with the row-end ties again
     - routed clean; setup +40.5 ps and hold +5.0 ps in the layout's timer
   * - eco2-b6
     - offers side by side (commit c798fd2)
     - the block, keepout and ties (built by CI run ci14)
     - 84,619 cells; placed +53.0 ps, routed clean; setup +30.1 ps and hold
       +4.9 ps in the layout's timer; reset bound +433.2 ps at SS
   * - eco2-g4
     - offers side by side (commit c798fd2)
     - the grade (built by CI run ci14)
     - 83,660 cells; placed +29.1 ps, routed clean; setup +2.0 ps and hold
       +4.9 ps in the layout's timer; reset bound +329.7 ps at SS

Whole sign-off of eco2-b3 (run eco2-so1)
----------------------------------------

``signoff run signoff/pagosa_l1d_eco2.toml --record -j 6`` on the layout of
run eco2-b3 passed every check that it reached but ir: lock, placement,
size, structure, grid, design, crossings, frozen (4 of 4, against the
released floorplan), lvs, equiv, electrical, parasitics, slack (42 of 42),
corners, coverage, macros, bench, power, rtl, gatesim (24 of 24) and
routing. Setup was +33.6, +143.4 and +187.7 ps at SS, TT and FF, and hold
+18.4, +9.3 and +3.2 ps. The ir check failed::

    fail drop/VDD: 3.0776 % (at most 3), 21.5 mV at clkbuf_leaf_128_clk (78.948, 196.83)

The clock buffer sits at a row end beside the north macro row, where the
grade's row-end ties would have joined the rail to a stack, so the block's
settings take the ties back (run eco2-b5 routed clean with them). The run
was stopped before the drc and mutants checks, because the RTL had moved on
(the addresses chosen in M), and it recorded nothing.

Sign-off's timing of the last layouts
-------------------------------------

``signoff run --only slack`` (with ``electrical`` where named) on the
routed layouts, each into a folder of its own:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - setup at SS
     - hold
     - verdict
   * - eco2-g3s
     - eco2-g3 (commit 4d3b90f)
     - -4.1 ps
     - +2.8 ps
     - fail, setup
   * - eco2-b6s
     - eco2-b6
     - +49.1 ps
     - -9.6 ps at FF (169 ends), -2.9 ps at TT (12 ends)
     - fail, hold; electrical 13 of 13
   * - eco2-g4s
     - eco2-g4
     - +42.6 ps
     - -1.6 ps at FF (7 ends)
     - fail, hold; electrical 13 of 13

Every hold miss lies on an L2 refill data input (``l2_rfl_data`` to the
refill line buffer's flops), the ends that missed hold at FF in release 1.0
and that ECO 1 repaired against sign-off's port references. The grade's flow
repairs hold against the layout's own pick of the reference register, which
reads these ends better than sign-off does (run record Hold at FF after the
ECO stage). Sign-off read setup 19 ps better than the layout's timer on
the block and 41 ps better on the grade. Sign-off's equivalence check passed
6 of 6 on eco2-g4's netlist.

Equivalence
-----------

The project's equivalence step (the equivalence tool, through
tools/equiv.sh) ended with no answer on both netlists of CI run ci14, after
19 minutes on the grade and 43 on the block, where it proved the released
layouts in one to two minutes::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be presetn=0, rst_n=0

A trial with the reset named (``reset: {rst_n: 0, presetn: 0}``, three
cycles) ended with no answer too, its search budget used up at 1,988 s (run
eco2-eq1). The same job on the block's synthesized netlist gave the same
verdict after 7 minutes (run eco2-eq2), so the cause lay in the RTL and not
in the layout. The reference step reported it::

    warning build/eco2/src/rtl/dirty_queue.sv:279: this read of set can pass the end of [0:5]: simulation gives x there, the netlist any value, another synthesis another one (use 2^n entries, or --undefined)

The six-entry dirty-bit queue reads its entries by a three-bit slot number
(``set``, ``way``, ``word`` and ``stale`` at the offered slot), so the
reference holds x for slots 6 and 7, where the language leaves the value
free, and the job asked the netlist to equal every value of that x. With
x in the reference taken as don't-care, the same job proved the synthesized
block in one minute (run eco2-eq2) and both routed netlists in about two
minutes each (run eco2-eq3). tools/equiv.sh now makes that choice when the
reference step names an x, so the released RTL, which has none, is checked
as before.

Hold at the L2 refill inputs
----------------------------

Sign-off read the block's L2 refill data inputs 9.6 ps short of hold at FF
(run eco2-b6s, repeated exactly as eco2-b7s on the same layout rebuilt on
this machine)::

    Startpoint: l2_rfl_data[71] (input port clocked by clk)
    Endpoint: u_refill.line_data[71]$_DFFE_PP_
      0.2136   u_stage_a.u_halt.g_bank[7].u_bank.g_row[17].g_way[3].halt_q[6]$_DFF_P_/CLK
      0.2792   data required time
     -0.0096   slack (VIOLATED)

The port budgets count from the register whose clock arrival lies nearest
the mean. Sign-off times each corner in a session of its own and picks that
register on its own extraction. The repair stage reads the constraints
with all corners loaded and before the parasitics, and a session of this
timer that reads them so counted the budgets from
``u_refill.line_data[112]``, whose clock arrives 437 ps late at SS, far from
the mean. The repair stage read these ends met. A session of this timer at FF alone on the same
layout read the path at -14.05 ps (capture clock 8 ps later than sign-off's)
and picked a register 2.8 ps later on its early edge than sign-off's. Around
the mean the registers' early edges spread widely: of those within 0.5 ps of
the mean, the early edges range from 214.0 to 222.6 ps at FF, and sign-off's
pick lay 4.4 ps below this timer's mean.

The ECO 2 builds therefore add a stage after the repair rounds
(``PORT_HOLD_TARGET`` in flow/eco2/block.mk and flow/eco2/grade.mk). A
session at SS alone reads the constraints as sign-off does and writes the
register it picks. A session at FF alone picks, among the registers within
5 ps of the mean (``PORT_REFERENCE_WINDOW``), the one of earliest early
arrival, which gives the inputs the least hold. The repair then runs with
every corner loaded and each corner's constraints counted from its own
register, so that hold at FF is repaired with setup at SS in view. It adds
only buffers, up to a hold target of 4 ps. A first version repaired in a
session at FF alone, and after the buffers it put on the ``l2_rfl_valid``
branch a session at SS alone read -18.8 ps of setup on the L2 refill enable
path to ``u_refill.line_data[6]``, so the repair needs both corners in
view.

.. list-table::
   :header-rows: 1

   * - figure
     - block, eco2-b6s
     - block, eco2-b8 and eco2-b8s
     - grade, eco2-g4s
     - grade, eco2-g8 and eco2-g8s
   * - buffers added by the stage
     - n/a
     - 204
     - n/a
     - 82
   * - hold at FF before the stage, this timer
     - n/a
     - -20.05 ps
     - n/a
     - -6.07 ps
   * - layout's timer, setup and hold
     - +30.1, +4.9 ps
     - +14.2, +4.2 ps
     - +2.0, +4.9 ps
     - +7.6, +4.2 ps
   * - sign-off setup at SS
     - +49.1 ps
     - +20.6 ps
     - +42.6 ps
     - +30.6 ps
   * - sign-off hold
     - -9.6 ps at FF (169 ends)
     - +1.5 ps at FF
     - -1.6 ps at FF (7 ends)
     - +3.1 ps
   * - router violations
     - 0
     - 0
     - 0
     - 0

The layout's timer figures after the stage are those of its own references,
sign-off's at SS and the early one at FF. The block's worst hold end at
sign-off is now a hop between two halt flops at +1.5 ps. This timer read
every end at +4.2 ps or more, so the gap there is at least 2.7 ps; the
largest gap measured at flops for ECO 1 was 2.92 ps (run gap-2). Both configurations passed sign-off's slack and
electrical checks (runs eco2-b8s and eco2-g8s, ``--only slack,electrical``).

Own checks (run eco2-checks-1)
------------------------------

``make eco2-checks`` and ``make eco2-grade-checks`` ran in the clone of CI
run ci16 after its CI run, on the layouts that CI had built (routed DEFs of
eco2-b8 and eco2-g8), and every step passed:

.. list-table::
   :header-rows: 1

   * - check
     - block
     - grade
   * - scan
     - 8 chains of 2,562 to 2,563 flops, 20,503 flops, every chain shifted
     - the same
   * - utilization before repair, placed
     - 66.79%, 68.66%
     - 66.66%, 68.94%
   * - SLVT share of the routed netlist
     - 16.7% (17,885 of 106,942 cells)
     - 17.2% (18,523 of 107,620 cells)
   * - straps, M6 and M7
     - 29.7% and 29.3% of the tracks
     - the same
   * - reset bound, worst gate
     - +433.2 ps at SS (``apb_pready``, 952 ps)
     - +329.7 ps at SS (``apb_pready``, 869 ps)
   * - layout's timer, setup and hold
     - +14.2, +4.2 ps
     - +7.6, +4.2 ps
   * - router violations
     - 0
     - 0
   * - abstract
     - views and their checks passed
     - footprint and 816 pins equal the block's abstract

Four-state reset, GDS layers, floorplan, keep-outs, equivalence with the
patched RTL and the bad inputs of each check passed too.

Drain into idle macros
----------------------

Two further cases at the ports showed drain cycles that the two offers
still lost. In the first, pairs turn their stores over four data macros,
two ways in quarter 0 and two in quarter 1, and each load reads the macro
stored two pairs before, so two macros that hold pending entries are idle
in every cycle. In the second, the quarter streams run over sets whose lines
share their low two tag bits in pairs, so at HALT_BITS 2 each lookup enables
two ways and two macros of the quarter stay idle. Both offers, chosen a
cycle ahead without regard to the macros that the pipes would read, often
fell on the read macros, and the cycle passed without a drain while the
buffer filled. The cases open ``workload``, and ``make
eco2-workload-halt2`` runs that run on a copy of the patched RTL whose
default is two halt bits (the sign-off command allows no parameter
override in a bench). Figures from the bench in Verilator (previous RTL)
and the simulator with assertions on (repair).

.. list-table::
   :header-rows: 1

   * - case (bound)
     - previous RTL, HALT_BITS 8
     - previous RTL, HALT_BITS 2
     - repair, 8 and 2
   * - 512 pairs turning over four macros, each load on the macro stored
       two pairs before (1.98 accesses a cycle)
     - 1.610 (636 cycles)
     - 1.610
     - 2.000
   * - 512 stores to quarter 0 over lines whose low two tag bits match in
       pairs (1.01 cycles a store)
     - 1.000
     - 1.066 (546 cycles)
     - 1.000
   * - the same stores paired with loads of quarter 1 (1.98 accesses a
       cycle)
     - 2.000
     - 1.852 (553 cycles)
     - 2.000

In the repair every data macro offers one of its pending entries from
flops, and stage A takes any offer whose macro no pipe reads and no slot
uses: the first in a quarter that no pipe uses, from flops, or else the
lowest free way of pipe 0's quarter and then of pipe 1's. It registers the
drained macro, and in M the store buffer drives that entry's set and data
to the macro pins, where the macro enables are now formed from the
pipe-read, slot and drain flops. The second offer's write-data register
and select are gone. A macro that holds an entry of a flush offers that
entry first, so other macros keep draining during a flush. Every bench run
passed on the repair at both sizes.

The layout was judged at placement, on both configurations side by side.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - block placed
     - grade placed
     - note
   * - eco2-d1
     - data selected in M, enable flops in A
     - +15.2 ps
     - -5.1 ps
     - ``data_write`` -5.1 ps in the grade, 210 ps of drain logic after the way enables; write data into the macros +58 ps (+154 ps before)
   * - eco2-d2
     - late terms formed beforehand, macro enables formed in M
     - +12.7 ps
     - +25.0 ps
     - drain flops +21.3 and +25.2 ps; flushes still drained alone
   * - eco2-d3
     - flush entries first within their macro
     - +2.3 ps
     - -101.1 ps (TNS -4,500 ps)
     - block's router stopped improving at about 250 violations on M6 at x = 59 to 61 um
   * - eco2-d4
     - eco2-d3, placement region mended
     - +33.6 ps
     - +29.1 ps
     - drain flops +91.6 and +55.3 ps; routed with no violation

Run eco2-d3's violations lay at the west strip's east edge, where wires
climb to M6 to cross the macros (record section Layout). The placement
holds stage A's flops and the fan-in of its enable flops in a west-strip
region, leaving out registers named as quarter write data. With the macro
enables formed in M, the refill's write-data registers (512 flops, under a
new name) fell into the region and the drain logic out of it, so the
refill's data crossed the strip edge twice. The region now takes the fan-in
of the drain and pipe-read flops and leaves the refill registers out
(flow/place.tcl), which leaves the released netlists' region as it was.

Routed (run eco2-d4), the block read +34.7 ps setup and +4.2 ps hold in the
layout's timer and the grade -0.02 ps and +4.3 ps (a store-buffer match
to the load return data), both with no router violation. Sign-off's slack
and electrical checks (run eco2-d4s):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 903 s
   PASS  slack        42 of 42 items passed, 905 s
   figures: period_ns=0.952 setup_slack_ns=0.047177 hold_slack_ns=0.002523

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 978 s
   PASS  slack        42 of 42 items passed, 980 s
   figures: period_ns=0.869 setup_slack_ns=0.010161 hold_slack_ns=0.002005

The first block is the block's and the second the grade's. Sign-off read
the grade 10.2 ps better than the layout's timer.

The sign-off command's lock, design, bench, coverage and mutant checks
passed on the repair (run eco2-f1): bench 16 of 16, coverage 99.51% of
lines and 98.93% of branches, mutants 28 of 30 and 15 of 20 caught. Of the
seven survivors none lies in the new drain logic. The store buffer's
offered group, a survivor before, is gone with its code, and a new one
lies in the byte merge of port 0 into entry 1, a released line.

Whole sign-off (runs eco2-so2 and eco2-so3, make signoff eco2-clean)
--------------------------------------------------------------------

``make signoff`` ran in the clone of CI run ci16 (commit 98515fc) beside the
locked copy, after that CI run had built both layouts, and took 119 min
38 s: ``make signoff: every step passed``. Its whole sign-off of the block
(run eco2-so2, ``signoff run signoff/pagosa_l1d_eco2.toml --record -j 6``,
48 min) and of the grade (run eco2-so3, signoff/pagosa_l1d_1150_eco2.toml,
68 min) both ended in SIGNOFF PASS, 29 checks passed each, with the pending
list empty, and the own checks and view checks of both layouts passed
again. Their figures went into runs/signoff.csv under ``pagosa_l1d_eco2``
and ``pagosa_l1d_1150_eco2``.

.. code-block:: text

   SIGNOFF PASS pagosa_l1d_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pagosa_l1d_1150_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - block (eco2-so2)
     - grade (eco2-so3)
   * - setup at SS, TT, FF (func)
     - +20.6, +125.2, +181.5 ps
     - +30.6, +122.1, +171.2 ps
   * - setup at SS (shift)
     - +156.2 ps
     - +166.6 ps
   * - hold at SS, TT, FF
     - +15.7, +10.8, +1.5 ps
     - +19.6, +11.2, +3.1 ps
   * - worst setup end
     - ``l2_rfl_valid`` to ``u_refill.line_data[6]``
     - ``l2_rfl_valid`` to ``u_refill.line_data[220]``
   * - static drop, VDD and VSS
     - 2.40% (16.8 mV), 2.30% at 95.66 mW
     - 2.59% (18.1 mV), 2.75% at 104.3 mW
   * - synthesized cells
     - 84,619
     - 83,660
   * - bench
     - 16 of 16, 2.000 a cycle, latency 5, store stream 1.001, 256 first-store pairs in 405 cycles
     - 16 of 16, 2.000 a cycle, latency 5, store stream 1.001, 366 cycles
   * - frozen, equivalence, gate simulation
     - 4 of 4, 6 of 6, 24 of 24
     - 4 of 4, 6 of 6, 24 of 24
   * - DRC
     - 0 markers outside the stock rules in 129 windows (235,218 in stock rules, not judged)
     - 0 outside the stock rules (235,446 in stock rules)
   * - coverage, lines and branches
     - 99.53%, 98.96%
     - the same
   * - mutants, all and control
     - 93.3%, 70.0% (bar 70%)
     - the same

The block's report (run eco2-so2), check by check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  crossings    9 of 9 items passed, 164 s
   PASS  frozen       4 of 4 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  lvs          7 of 7 items passed, 468 s
   PASS  coverage     3 of 3 items passed, 500 s
   PASS  bench        16 of 16 items passed, 576 s
   PASS  parasitics   3 of 3 items passed, 671 s
   PASS  electrical   13 of 13 items passed, 671 s
   PASS  slack        42 of 42 items passed, 674 s
   PASS  corners      11 of 11 items passed, 674 s
   PASS  macros       11 of 11 items passed, 826 s
   PASS  rtl          7 of 7 items passed, 1259 s
   PASS  power        4 of 4 items passed, 1453 s
   PASS  ir           2 of 2 items passed, 1692 s
   PASS  routing      6 of 6 items passed, 1870 s
   PASS  clocks       16 of 16 items passed, 2112 s
   PASS  exceptions   3 of 3 items passed, 2112 s
   PASS  constrained  19 of 19 items passed, 2112 s
   PASS  sdc          23 of 23 items passed, 2112 s
   PASS  gatesim      24 of 24 items passed, 2285 s
   PASS  drc          3 of 3 items passed, 2479 s
   PASS  mutants      2 of 2 items passed, 2832 s
   PASS  goals        3 of 3 items passed, 0 s
   ir drop/VDD 2.4024 % (at most 3), 16.8 mV at clkbuf_leaf_71_clk (79.218, 198.99)
   setup/func/SS 0.020616 ns (at least 0), l2_rfl_valid to u_refill.line_data[6]$_DFFE_PP_/D

The block's static drop with the row-end ties is 2.40%, where the layout
without them read 3.08% (run eco2-so1). The mutant draw leaves eight
survivors, three of them in lines that ECO 2 added (the dirty-bit queue's
pending count and offered-slot compare, the store buffer's offered group);
they are listed as a weak point and have no better test yet.

Whole sign-off of the drain repair (runs eco2-so4 and eco2-so5, make signoff eco2-clean2)
-------------------------------------------------------------------------------------------

``make signoff`` ran in the clone of CI run ci18 (commit 7a1d483) beside
the locked copy, after that CI run had built both layouts. The block's
whole sign-off (run eco2-so4, 66 min) ended in SIGNOFF PASS with 29 checks
passed and the pending list empty. The workload at HALT_BITS 2 and the
block's own checks and view checks passed (``eco2-checks: every step
passed``: SLVT 16.9% of the routed netlist, reset bound +527.8 ps at SS,
814 pins on their sides, every flop loaded by the scan description).
The grade's whole sign-off (run eco2-so5, 80 min) ended in SIGNOFF PASS
with 29 checks passed as well. Its worst setup end is the drain's write
data in M (store-buffer entry address to ``u_data_w1_q0`` ``wd_in[96]``,
+10.2 ps), the path that the weak points name. The grade's own checks and
view checks passed (SLVT 21.0% of the routed netlist, footprint and 816
pins equal the released abstract's), and ``make signoff`` ended with
``make signoff: every step passed`` after 151 min 56 s.

.. code-block:: text

   SIGNOFF PASS pagosa_l1d_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pagosa_l1d_1150_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - block (eco2-so4)
     - grade (eco2-so5)
   * - setup at SS, TT, FF (func)
     - +47.2, +170.2, +219.2 ps
     - +10.2, +101.3, +150.5 ps
   * - setup at SS (shift)
     - +215.9 ps
     - +205.1 ps
   * - hold at SS, TT, FF
     - +13.2, +10.9, +2.5 ps
     - +18.4, +10.7, +2.0 ps
   * - worst setup end
     - ``core_req1_offset[0]`` to ``u_queue.a_quarter[0]``
     - store-buffer entry address to ``u_data_w1_q0`` ``wd_in[96]``
   * - static drop, VDD and VSS
     - 2.66% (18.6 mV), 2.49% at 95.49 mW
     - 2.82% (19.8 mV), 2.77% at 106.1 mW
   * - synthesized cells
     - 83,816
     - 84,486
   * - bench
     - 16 of 16, 2.000 a cycle, latency 5, store stream 1.001, four-macro pairs 2.000, shared halt bits 1.000 and 2.000, 256 first-store pairs in 256 cycles
     - 16 of 16, the block's figures
   * - DRC
     - 0 markers outside the stock rules (237,440 in stock rules, not judged)
     - 0 outside the stock rules (242,373 in stock rules)
   * - coverage, lines and branches
     - 99.51%, 98.93%
     - the same
   * - mutants, all and control
     - 93.3%, 75.0% (bars 85% and 70%)
     - the same

The block's report (run eco2-so4), check by check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  crossings    9 of 9 items passed, 219 s
   PASS  frozen       4 of 4 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 595 s
   PASS  equiv        6 of 6 items passed, 653 s
   PASS  electrical   13 of 13 items passed, 1037 s
   PASS  parasitics   3 of 3 items passed, 1040 s
   PASS  slack        42 of 42 items passed, 1044 s
   PASS  corners      11 of 11 items passed, 1044 s
   PASS  coverage     3 of 3 items passed, 1047 s
   PASS  bench        16 of 16 items passed, 1120 s
   PASS  macros       11 of 11 items passed, 1198 s
   PASS  rtl          7 of 7 items passed, 1984 s
   PASS  power        4 of 4 items passed, 2448 s
   PASS  routing      6 of 6 items passed, 2622 s
   PASS  ir           2 of 2 items passed, 2704 s
   PASS  gatesim      24 of 24 items passed, 2773 s
   PASS  drc          3 of 3 items passed, 3414 s
   PASS  mutants      2 of 2 items passed, 3901 s
   PASS  exceptions   3 of 3 items passed, 3947 s
   PASS  clocks       16 of 16 items passed, 3947 s
   PASS  constrained  19 of 19 items passed, 3947 s
   PASS  sdc          23 of 23 items passed, 3948 s
   PASS  goals        3 of 3 items passed, 0 s
   ir drop/VDD 2.663 % (at most 3), 18.6 mV at clkbuf_leaf_90_clk (59.994, 130.41)
   setup/func/SS 0.047177 ns (at least 0), core_req1_offset[0] to u_queue.a_quarter[0]$_DFF_P_/D

An entry's first cycle in the buffer
------------------------------------

A third case at the ports (case C) showed a drain cycle that the per-macro
offers still lost. Four lines of each of 32 sets sit one to a way and are
dirty. For three of them, X, Y and Z, 288 pairs run in three phases: a
store to quarter 1 of X with a load of quarter 2 of Y, a store to quarter 2
of Y with a load of quarter 3 of Z, and a store to quarter 3 of Z with a
load of quarter 0 of Y. Every store needs a new entry, and in every phase a
macro that holds a pending entry is idle, so one entry can drain each
cycle. The bench runs all 24 choices of X, Y and Z after the four-macro
pairs in ``workload`` and fails a choice under 1.98 accesses a cycle
(``FIGURE three_phase_per_cycle``, the lowest).

Run eco2-c1, the simulator with assertions on, testbench of commit e94a45c:

.. list-table::
   :header-rows: 1

   * - RTL
     - HALT_BITS 8
     - HALT_BITS 2
   * - ECO 2 before the repair (commit 9bbbdf2)
     - 12 of 24 choices fail: 1.674 (344 cycles) or 1.783 (323 cycles), every choice with X below Y; the other 12 at 2.000; ``BENCH FAIL 12 failures``
     - the same 12 failures, the same figures
   * - repair (commit 36d677b)
     - 2.000 in all 24 choices; all twelve bench runs pass
     - 2.000 in all 24; all twelve bench runs pass

Each macro chose its offer a cycle ahead from the pending set, and an entry
that W wrote in cycle *t* joined that set at the edge after *t*, so it was
first offered in cycle *t* + 2. In its first cycle its macro could be idle
while the pipes read every offered macro. In the repair a macro is offered
in every cycle in which it holds a pending entry that did not drain in the
cycle before, and chooses in that cycle the entry it would drain (a flush
entry first, else the lowest); the choice is registered, and in M the
entry of the drained macro is taken. The cause is gone for flushes too,
since a flush's entries are chosen in the cycle the flush asks for them.
Stage A now asserts that a cycle in which an offered macro is used by no
pipe and no slot drains one; with its late terms cut (a copy of the RTL,
not kept) the ``workload`` run stopped on that assertion.

The first-store figure of ``workload`` depends on the random tags that the
run draws, and case C draws before it: with case C the run gave 431 cycles
on the repair, and with the first-store test moved ahead of the other cases
in a private copy of the bench, 387 on both RTLs (bound 512, 256 in the
bench before case C).

The layout was judged at placement and global route, on both
configurations side by side.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - block
     - grade
   * - eco2-e1
     - the repair, the taken entry found by its macro number (as before)
     - placed +60.1 ps; routed with no violation, +12.9 ps setup, +4.2 ps hold in the layout's timer
     - placed +18.8 ps (drain write data +42.2 ps); -79.3 ps at global routing, -156.3 ps after its repair and reroute (overflow 13,346), every miss on the drain's write data into the data macros; stopped in detailed routing
   * - eco2-e2
     - the taken entry found by the drained way and quarter (commit 36d677b)
     - placed +18.1 ps (drain write data +76.9 ps); routed with no violation, +16.6 and +4.9 ps
     - placed +1.0 ps (ends at core request inputs; drain write data +61.0 ps); -64.8 ps at global routing, -34.0 ps after its repair (overflow 7,775); routed with no violation, -21.5 ps, then +3.1 and +4.3 ps after two repair rounds

The drain's write data path runs from the drained macro's flop in stage A
through the selection of the taken entry, the fan-out of that select to the
entry's 128 data bits, the 16-entry data mux and the quarter's refill mux to
the macro pins, which are clocked ahead of the logic (in eco2-d4's routed grade
the gated entry flops were clocked 170 ps after the macros, in eco2-e2's
the drain flops 116 ps after). In eco2-e1 the select compared each entry's
macro number with the one-hot drained macro, six gates from the entry's
address flop in the grade's placement. Since drain_taken is one-hot, the
drained macro is the one whose way and whose quarter both match, so
eco2-e2 takes an OR of four drain_taken bits for each way and each quarter
and picks them by the entry's way and quarter: four gates from the drain
flop in the routed grade. Its worst path to the macros' write data had
+3.25 ps in the layout's timer (from ``drain_taken[14]``).

Sign-off's slack and electrical checks of eco2-e2 (run eco2-e2s):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 877 s
   PASS  slack        42 of 42 items passed, 878 s
   figures: period_ns=0.952 setup_slack_ns=0.021735 hold_slack_ns=0.003195

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1003 s
   PASS  slack        42 of 42 items passed, 1005 s
   figures: period_ns=0.869 setup_slack_ns=0.011321 hold_slack_ns=0.003259

The first block is the block's and the second the grade's. The worst setup
end of both is an L2 refill input (``l2_rfl_valid`` to ``u_refill.line_data``),
and the worst hold end a scan hop between halt flops at FF.

The sign-off command's lock, design, bench, coverage and mutant checks
passed on eco2-e1's RTL (run eco2-f2) and on eco2-e2's (run eco2-f3); the
lock check had no locked copy beside that work copy and compared nothing: bench 16 of 16 with
``three_phase_per_cycle`` 2.000, coverage 99.51% of lines and 98.93% of
branches, mutants 28 of 30 and 15 of 20 caught, the seven survivors those
of run eco2-f1 (none in the drain logic).

Whole sign-off of the first-cycle repair (runs eco2-so6 and eco2-so7, make signoff eco2-clean3)
-----------------------------------------------------------------------------------------------

``make signoff`` ran in the clone of CI run ci19 (commit 36d677b) beside
the locked copy, after that CI run had built both layouts, with the
environment cleared to ``PATH`` and an empty ``HOME``. The block's whole
sign-off (run eco2-so6, 63 min) and the grade's (run eco2-so7, 80 min)
ended in SIGNOFF PASS with 29 checks passed each and the pending list
empty. The workload at HALT_BITS 2 passed, the block's own checks and view
checks passed (SLVT 17.2% of the routed netlist, reset bound +472.6 ps at
SS, 814 pins on their sides), the grade's as well (SLVT 21.6%, reset bound
+445.2 ps, footprint and 816 pins equal the released abstract's), and
``make signoff`` ended with ``make signoff: every step passed`` after 149
min 21 s. The worst setup end of both is an L2 refill input, and the
drain's write data into the macros is no longer the grade's worst end.

.. code-block:: text

   SIGNOFF PASS pagosa_l1d_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pagosa_l1d_1150_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - block (eco2-so6)
     - grade (eco2-so7)
   * - setup at SS, TT, FF (func)
     - +21.7, +148.9, +206.7 ps
     - +11.3, +110.6, +154.4 ps
   * - setup at SS (shift)
     - +209.1 ps
     - +202.6 ps
   * - hold at SS, TT, FF
     - +16.3, +10.7, +3.2 ps
     - +16.9, +11.7, +3.3 ps
   * - worst setup end
     - ``l2_rfl_valid`` to ``u_refill.line_data[193]``
     - ``l2_rfl_valid`` to ``u_refill.line_data[468]``
   * - worst hold end (FF)
     - a scan hop between two halt flops
     - a scan hop between two halt flops
   * - static drop, VDD and VSS
     - 2.41% (16.8 mV), 2.55% (17.8 mV) at 96.8 mW
     - 2.71% (19.0 mV), 2.66% (18.6 mV) at 106.8 mW
   * - synthesized cells
     - 82,791
     - 84,024
   * - bench
     - 16 of 16, 2.000 a cycle, latency 5, store stream 1.001, four-macro pairs 2.000, pairs in three phases 2.000, shared halt bits 1.000 and 2.000, 256 first-store pairs in 431 cycles
     - 16 of 16, the block's figures
   * - DRC
     - 0 markers outside the stock rules (235,453 in stock rules, not judged)
     - 0 outside the stock rules (236,726 in stock rules)
   * - coverage, lines and branches
     - 99.51%, 98.93%
     - the same
   * - mutants, all and control
     - 93.3%, 75.0% (bars 85% and 70%)
     - the same

The block's report (run eco2-so6), check by check, with the worst item of ir and slack from its report.json:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 67 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 150 s
   PASS  crossings    9 of 9 items passed, 232 s
   PASS  frozen       4 of 4 items passed, 321 s
   PASS  bench        16 of 16 items passed, 589 s
   PASS  equiv        6 of 6 items passed, 603 s
   PASS  lvs          7 of 7 items passed, 670 s
   PASS  parasitics   3 of 3 items passed, 1014 s
   PASS  electrical   13 of 13 items passed, 1014 s
   PASS  slack        42 of 42 items passed, 1019 s
   PASS  corners      11 of 11 items passed, 1019 s
   PASS  coverage     3 of 3 items passed, 1290 s
   PASS  macros       11 of 11 items passed, 1388 s
   PASS  rtl          7 of 7 items passed, 2006 s
   PASS  power        4 of 4 items passed, 2388 s
   PASS  routing      6 of 6 items passed, 2502 s
   PASS  ir           2 of 2 items passed, 2686 s
   PASS  gatesim      24 of 24 items passed, 2741 s
   PASS  drc          3 of 3 items passed, 3440 s
   PASS  exceptions   3 of 3 items passed, 3478 s
   PASS  constrained  19 of 19 items passed, 3479 s
   PASS  clocks       16 of 16 items passed, 3479 s
   PASS  sdc          23 of 23 items passed, 3480 s
   PASS  mutants      2 of 2 items passed, 3780 s
   PASS  goals        3 of 3 items passed, 0 s
   ir drop/VSS 2.5464 % (at most 3), 17.8 mV at clkbuf_6_46__f_clk (186.084, 132.84)
   slack setup/func/SS 0.021735 ns (at least 0), l2_rfl_valid to u_refill.line_data[193]$_DFFE_PP_/D

Not done
--------

ECO 2 is not released: the release runs (``--release``) of both
configurations have not been made. The layouts signed off before this
repair (runs eco2-so2 to eco2-so5) are superseded and their figures stand
only in this record. Two mutant survivors in the dirty-bit queue have no
better test. The waiting time of an entry behind the drain's fixed order is
not bounded by any test.
