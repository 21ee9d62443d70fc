Hold at FF after the ECO stage
==============================

Run hb8-final2 ended the ECO stage at -2.1 ps hold at FF in the layout's
timer, and sign-off read -3.8 ps on 13 scan hops between halt flops in both
modes. The ECO's own repair had reached every one of these ends, and its
table ended at +5.0 ps, the flow's hold margin.

Cause
-----

The misses were made after the repair, by the ECO's detailed route. The
clock wires were compared after each step of the stage. Repair and the
incremental global route left every clock net as it was, and the detailed
route then moved 30 clock leaf nets whose pins had not changed, to make way
for the new hold buffers beside them. The worst end lies at the far end of
``clknet_leaf_114_clk``, which grew from 60.3 to 63.5 um. The wire delay
from its leaf buffer to the clock gate of ``g_bank[1]`` row 12 way 0 rose
from 35.2 to 49.5 ps at FF, so the capture clock came 14.8 ps later and the
end went from +12.7 ps before the stage to -2.1 ps after it. The leaf nets of
the next two sign-off misses (``clknet_leaf_100_clk`` and
``clknet_leaf_78_clk``) grew by 6.9 and 6.8 um.

.. code-block:: text

   before the ECO   clkbuf_leaf_114_clk/Y   53.68 fF  26.91 ps slew
                    .../g_row[12].g_way[0].u_gate.u_cell/CLK   108.36 ps slew  35.22 ps wire  191.39 ps
                    slack 12.71 (MET)
   after the ECO    clkbuf_leaf_114_clk/Y   57.21 fF  17.96 ps slew
                    .../g_row[12].g_way[0].u_gate.u_cell/CLK   150.52 ps slew  49.47 ps wire  205.57 ps
                    slack -2.10 (VIOLATED)

The other suspects were ruled out. Repair sees the SS and FF scenes of both
modes, and it had met these ends at FF in its own view. Sign-off extracts once with the
kit's single set of rules, and its SS, TT and FF parasitics are the same
file, so one SPEF for every corner is what sign-off reads too. The SI nets
took hold buffers in the same repair, so they are neither fixed nor excluded,
and setup repair found nothing to do. Naming every clock net to the router
as a net to route first and give way last moved the same 30 nets.

Measured against sign-off on the same layout, the layout's timer read hold
at FF better by at most 3.2 ps (1.1 ps on average) on the 355 ends under
8 ps, and by 1.7 ps on the worst end. On the layout of run hold-eco1 below
the figures were 3.2 ps and 1.0 ps on 237 ends.

Fix
---

The ECO stage now repairs, routes and extracts in rounds, at most four,
until hold on the extracted routes reaches 4 ps, which covers that 3.2 ps.
Each round repairs to the flow's hold margin of 5 ps. Each later round adds
few cells, so the router moves few wires and the loss shrinks.

.. list-table::
   :header-rows: 1

   * - round
     - cells added
     - hold after routing, ps
   * - 1
     - 884
     - -2.1
   * - 2
     - 133
     - +3.3
   * - 3
     - 5
     - +5.0

Run hold-eco1 is the ECO stage of this script (commit 2cff7fa) on the
detailed route of run hb8-final2. It took 2 min 33 s on 8 threads and left
the router with no violation, and a second run wrote the same routed DEF.
Sign-off's slack, electrical and routing checks read that DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - run hb8-final2
     - run hold-eco1
   * - layout's timer, setup / hold WNS, ps
     - +28.4 / -2.1
     - +28.3 / +5.1
   * - hold buffers of the ECO
     - 884
     - 1,022
   * - sign-off setup, func SS / TT / FF, ps
     - +12.2 / +123.2 / +181.4
     - +13.0 / +126.6 / +187.3
   * - sign-off setup, shift SS / TT / FF, ps
     - +223.2 / +425.3 / +539.4
     - +222.8 / +425.0 / +539.2
   * - sign-off hold, func SS / TT / FF, ps
     - +9.4 / +9.8 / -3.8
     - +9.1 / +9.8 / +2.9
   * - sign-off hold, shift SS / TT / FF, ps
     - +9.4 / +9.8 / -3.8
     - +9.1 / +9.8 / +2.9
   * - router violations
     - 0
     - 0

The slack check now fails only on the two pending rows of hold at FF, which
are taken off the list.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        42 of 44 items passed
         fail pending/hold/func/FF: nothing fails under the pending row pagosa_l1d:slack:hold/func/FF: remove the row
         fail pending/hold/shift/FF: nothing fails under the pending row pagosa_l1d:slack:hold/shift/FF: remove the row
   figures: wire_length_um=1.317e+06 period_ns=0.952 setup_slack_ns=0.012959 hold_slack_ns=0.002861

The worst hold end in sign-off is now ``g_bank[3]`` row 11 way 1 at SI,
+2.9 ps, which the layout's timer reads at +5.4 ps. Sign-off's worst setup
end is the same in both runs, a port path from ``l2_rfl_valid`` to
``u_refill.line_data[68]``, which the layout's timer reads 18 ps better.
The +24.5 ps of run hb8-final was measured on a layout with other shift
constraints and port buffers, and its paths were not compared with these.

Rebuild with the new supply grid
--------------------------------

Run hold-eco2 rebuilt the layout from the floorplan at commit bfb9c6c, with
the supply grid of run grid-2 and this ECO script. The routing stage's own
session ended at +45.4 ps setup and -3.1 ps hold, but the ECO stage, which
reads the routed database afresh, started at +21.5 and -16.9 ps. Its worst
ends were input port paths from ``l2_rfl_data`` to ``u_refill.line_data``.
Their budget counts from a register near the mean clock arrival, and the
constraints choose that register when they are read, before the extracted
wires. That is the likely reason for the 13.8 ps between the two sessions,
and the registers that each chose were not compared. One round added 1,675
hold buffers and reached the target.

.. code-block:: text

   worst slack max 21.49
   worst slack min -16.87
   [INFO RSZ-0046] Found 516 endpoints with hold violations.
   eco: round 1, 1675 cells added
   eco: round 1, hold 5.00, setup 21.00 on the extracted routes
   worst slack max 18.95
   worst slack min 5.00

Sign-off's slack and electrical checks of run hold-eco2 pass, 42 of 42 and
13 of 13. The layout's timer read hold at FF better than sign-off by at most
2.4 ps (1.0 ps on average) on the 259 ends under 8 ps.

.. list-table::
   :header-rows: 1

   * - sign-off, run hold-eco2, ps
     - SS
     - TT
     - FF
   * - setup, func
     - +9.7
     - +132.1
     - +192.5
   * - setup, shift
     - +244.7
     - +453.9
     - +563.1
   * - hold, func
     - +16.3
     - +10.7
     - +3.7
   * - hold, shift
     - +16.3
     - +10.7
     - +3.7

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=0.952 setup_slack_ns=0.009721 hold_slack_ns=0.003706

Setup at SS in sign-off is 3.3 ps lower than in run hold-eco1, on the same
port paths from ``l2_rfl_valid`` to ``u_refill.line_data``, which the
layout's timer reads at +30.2 ps. Whether the hold buffers of the port input
paths cost that setup was not traced.

Reading the extracted wires ahead of the constraints as well, as sign-off
does, was tried on the layout of run hb8-final2. It brought the layout's
timer within 7.5 ps of sign-off on the ``l2_rfl_valid`` path, against
18.5 ps, but read other ends up to 69 ps worse than sign-off, and the setup
WNS fell from +28.7 to +5.5 ps. One session with four scenes chooses one
register for all of them, where sign-off chooses one a corner, so the order
was left as it was.

Where the gap comes from (run gap-1)
------------------------------------

Run final-1 ended the ECO at +5.0 ps of hold at FF in the layout's timer,
and sign-off read +0.8 ps, a gap of 4.2 ps, more than the 3.2 ps that the
hold target above allows for. Run gap-1 timed the routed database of run
final-1 four ways in one session of the layout tool (script
``flow/timing_gap.tcl``, run by hand on 4 threads with the environment
that ``make timing-gap`` now gives it, on copies of ``7_route.odb`` and
``7_route.spef`` and sign-off's SS extraction of run final-1; 2 min 35 s),
in ps:

.. list-table::
   :header-rows: 1

   * - parasitics and constraints
     - hold SS
     - hold FF
     - setup SS
     - setup FF
   * - the ECO's extraction, read once for all scenes (``own``)
     - +10.73
     - +5.04
     - +12.34
     - +184.71
   * - the same file read once a scene (``per_scene``)
     - +10.73
     - +5.04
     - +12.34
     - +184.71
   * - sign-off's extraction of the layout (``signoff``)
     - +13.12
     - +2.81
     - +23.03
     - +190.45
   * - that extraction, constraints read after it (``sdc_after``)
     - +13.12
     - +2.56
     - +26.60
     - +184.69
   * - sign-off, run final-1
     - +13.1
     - +0.8
     - +26.8
     - +207.6

Shift mode reads the same hold figures in each row. Three findings:

- Reading the parasitics once for every scene, as the ECO does, gives the
  same figures as reading them once a scene, so a single read is not the
  cause here.
- Sign-off's extraction of the same database accounts for 2.2 of the
  4.2 ps at FF and for 10.7 ps of the setup gap at SS. The two extractions
  differ net by net: on ``l2_rfl_data[42]`` the ECO's file gives 0.246 fF to
  ground and sign-off's 0.216 fF, of which 0.004 fF to other nets, with the
  same resistance to within 0.5 ohm (129.0 against 129.5 ohm, 17.2 ohm in the
  via). Which setting of the two extraction runs makes the difference was not
  found.
- The rest, 2.0 ps at FF, is on the L2 refill data inputs. The port budgets
  count from a register pin near the mean clock arrival, and sign-off, which
  times one corner a session, picks that pin at FF; the layout's timer picks
  one pin for all four scenes. Its external delay at FF is 184.5 ps on
  ``l2_rfl_data[15]``, and sign-off's 179.9 ps on ``l2_rfl_data[42]``.
  Reading the constraints after the parasitics (``sdc_after``) brings setup
  at SS within 0.2 ps of sign-off, but not hold at FF.

One corner a session (run gap-1, second part)
---------------------------------------------

``make timing-gap`` also times the block at FF alone
(``flow/timing_gap_ff.tcl``: fast libraries only, sign-off's FF
extraction, then the functional constraints), since sign-off times one
corner a session; run gap-1 ran it by hand as above. On the layout of run final-1 it reads hold -1.30 ps, on
``l2_rfl_data[15]`` to ``u_refill.line_data[143]``, with the port reference
at 180.62 ps; sign-off reads that same path at +5.24 ps and its worst end,
``l2_rfl_data[42]``, at +0.8 ps with the reference at 179.9 ps. The
layout's timer gives the port itself 5.5 ps and its input buffer 21.6 ps on
this path, where sign-off's report of the neighbouring ``l2_rfl_data[42]``
gives 1.0 and 13.5 ps. The difference was not traced further. It is listed
as a weakness: a timer that times the corner as sign-off does, but with the
layout tool's libraries and delay calculation, puts one L2 refill data
input 1.3 ps short of hold at FF, where sign-off, which governs, finds
every path met.

A higher target does not close it (run eco-hold8)
--------------------------------------------------

Run eco-hold8 repeated the ECO stage of run final-1 from its routed
database (``7_2_droute.odb``) with the ECO's hold target raised from 4 to
7.5 ps and the repair margin from 5 to 8 ps, an edit made in a scratch copy
and not committed, and then ran sign-off's slack and electrical checks on
the result (``signoff run ... --only slack,electrical -j 4``, 34 min):

.. list-table::
   :header-rows: 1

   * - figure
     - final-1 (target 4 ps, margin 5 ps)
     - eco-hold8 (target 7.5 ps, margin 8 ps)
   * - cells added, rounds 1 and 2
     - 1,113 and 67
     - 2,078 and 157
   * - layout's timer after the last round, hold FF / setup SS
     - +5.02 / +12.83
     - +7.97 / +12.83
   * - sign-off, hold at SS, TT, FF
     - +13.1, +9.9, +0.8
     - +13.1, +12.5, +0.2
   * - sign-off, setup func at SS, TT, FF
     - +26.8, +154.1, +207.6
     - +26.9, +154.0, +207.1
   * - router violations, electrical
     - 0, 13 of 13
     - 0, 13 of 13

Twice the hold buffers raised hold at TT and left hold at FF lower, at
+0.2 ps. The five worst ends at FF in sign-off are all L2 refill data
inputs (``l2_rfl_data[42]``, ``[0]``, ``[73]`` ...), at +0.2 to +1.5 ps,
and the next ones sit at +12.9 ps. The layout's timer does not see these
port paths as short, since its reference register for the port budgets,
chosen once for all scenes, reaches FF about 4.6 ps later than the one that
sign-off picks at FF. What would close the gap is hold repair of the input
ports against a reference picked at FF, for instance by timing the ports of
the FF scene with constraints read in a session of that corner alone. It
was not built or run, since it changes the layout and needs a whole
sign-off run; the hold margin at FF stays a listed weak margin.

Not checked
-----------

Sign-off ran its slack, electrical and routing checks only. The layout's
timer has no TT scene, so its TT figures are missing. The leaf net to the
clock gate of ``g_bank[1]`` row 12 way 0 gives that pin 108 to 150 ps of
slew at FF, and the clocks check, which judges clock slew, was not run on
either layout. Run hold-eco2 got no routing check in sign-off, and its
router reported no violation.
