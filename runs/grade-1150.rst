1150 MHz grade
==============

The grade is release 1.1's RTL (rtl/ with both patches of eco/, as ``make
eco1-src`` writes it) implemented again from synthesis with ``clk`` at
869 ps, on release 1.1's die, pins, macro places and supply grid. Its
constraint entry files are constraints/1150/, its settings
flow/1150/settings.mk, and ``make grade-TARGET`` builds TARGET of the
grade under build/1150/ (flow/grade.mk). Its sign-off configuration is
signoff/pagosa_l1d_1150.toml, whose frozen table holds the ports, pins, pin
order and outline of release 1.1's routed DEF. The budgets that these runs
were judged against are derived in the PAGOSA-L1D specification, section
1150 MHz grade.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - what changed
     - verdict
   * - grade-m0
     - release 1.1's routed layout
     - nothing: timed at 869 ps with the grade's macro draw
     - setup -56.2 ps at SS, IR 2.88%: the starting point
   * - grade-a0
     - new synthesis and layout at 869 ps
     - the grade's constraints and the released flow and grid
     - timing met at every corner; IR 3.26% on VDD at a clock buffer at a
       channel row end
   * - grade-a1
     - as grade-a0
     - grid: a copy of the rail stack at each row end far from the rail's
       stacks, joined by an M6 piece on every rail to the M7 strap over
       the halo
     - stopped in detailed routing: 114 violations rose to 1,079, mostly M6
       shorts and V6 cut spacing around the pieces
   * - grade-a2
     - as grade-a0
     - grid: an M3 piece beside those row ends, joined up by a stack on each
       rail under an M6 strap of the net
     - routed clean, but setup -100.6 ps in the layout's timer (-149.6 ps
       after global routing, against -64.4 ps in grade-a0); IR 3.05% at a
       clock buffer at another row end
   * - grade-a3
     - grade-a2's placement
     - hold repair kept off paths with under 30 ps of setup slack
     - stopped after global routing at -138.2 ps: the loss comes with the
       placement, not with the hold buffers
   * - grade-a0b
     - as grade-a0, in another build folder
     - nothing: a repeat of grade-a0
     - routed DEF byte-identical to grade-a0's (sha256 f1f08b57...)
   * - grade-a4
     - as grade-a0
     - the released grid; clock buffers on far row ends moved after
       detailed routing, ahead of the repair rounds on the extracted routes
     - the grade's layout: whole sign-off grade-so1 passes every check but
       ir, VDD 3.25% in the same channel
   * - grade-a5
     - new placement on the grid option
     - the grid option with a reach of 2.0 um, and the move of grade-a4
     - IR met (VDD 2.94%, VSS 2.76%), but setup -43.6 ps in the layout's
       timer after a 102 ps loss at global routing
   * - grade-p1
     - the clock-tree databases of grade-a4 and grade-a5
     - probe: global routing with and without the row-end ties
     - the ties cost no setup (-59.2 ps on grade-a4's placement with them,
       -64.4 without); the loss came with grade-a5's placement
   * - grade-a6
     - grade-a4's placement and tree
     - row-end ties at the start of routing; repair rounds also until
       setup is met
     - whole sign-off grade-so2: every check but slack, one macro pin
       0.5 ps short of hold at FF; IR 2.95%
   * - grade-a7
     - grade-a6's routes
     - a buffer in front of each macro input under 11 ps of hold (one)
     - the grade's layout: whole sign-off grade-so3, SIGNOFF PASS, 29
       checks

Run grade-m0: release 1.1 at 869 ps
-----------------------------------

``signoff run signoff/pagosa_l1d_1150.toml -D layout=build/eco1/layout -D
synth=build/eco1/synth/pagosa_l1d.v --only
power,ir,slack,clocks,sdc,electrical`` on the routed database of release
1.1, with the grade's constraints and macro draw. The worst setup ends at
SS in the functional mode, by class (``scripts/slack_classes.py`` on the
run's slack list):

.. code-block:: text

   class           worst ps ends missing  total ps  worst path
   load return        -56.2          112   -2015.1  u_tag_lookup.w_address[46]$_DFF_P_/QN -> u_stage_w.ret_data[101]$_DFFE_PP_/D
   stage A            -43.0          302   -3991.9  u_store_buffer.g_entry[11].entry_address_q[11]$_DFF_P_/QN -> u_stage_a.quarter_write_data[235]$_DFFE_PP_/D
   store buffer       -31.6           17    -142.2  u_tag_lookup.w_address[7]$_DFF_P_/QN -> u_store_buffer.g_entry[1].u_gate.u_cell/ENA
   request queue      -20.7            1     -20.7  u_tag_lookup.w_address[18]$_DFF_P_/QN -> u_queue.state[11][1]$_SDFFE_PP0P_/D
   input port         -18.6            5     -35.3  l2_rfl_valid -> u_refill.line_data[49]$_DFFE_PP_/D
   output port        -17.2            2     -31.8  u_clk_reset.second_q$_DFF_PN0_/QN -> l2_rfl_ready
   miss and L2         -1.9            1      -1.9  u_tag_w2.u_macro/rd_out[25] -> u_miss_unit.job_word[24]$_DFFE_PP_/D

Shift setup (+157.2 ps at SS) and hold (+13.1, +12.4 and +4.7 ps at SS,
TT and FF) are met. Of the 955 setup paths under 20 ps at SS, 312 carry
hold buffers on their trunk, 31.0 ns of them in all, and 139 of the 470
failing paths do (``flow/1150/trunk_holds.tcl`` on sign-off's SS
parasitics). The worst path carries three (91.9 ps), and the paths from
``u_tag_lookup.w_address[46]`` into the store-buffer entries carry up to
eight (226 ps). At the workload the cells draw 51.78 mW (11.86 mW of it
SLVT cells, 0.90 mW hold buffers), and the drop is 20.1 mV (2.88%) on VDD
and 20.0 mV (2.86%) on VSS.

Run grade-a0: the released flow at 869 ps
-----------------------------------------

``make grade-route``: synthesis at 869 ps, release 1.1's floorplan plan,
and the released placement, clock tree, repair and routing with their
settings, in 24 min 43 s with 8 threads. Then ``signoff run
signoff/pagosa_l1d_1150.toml --only
slack,clocks,electrical,power,ir,sdc,constrained,exceptions,frozen``.

.. list-table::
   :header-rows: 1

   * - figure
     - grade-m0 (release 1.1)
     - grade-a0
   * - synthesized cells (standard cells)
     - 82,294 (82,274), patched RTL at 952 ps
     - 80,871 (80,851)
   * - routed cells, of them hold buffers
     - 106,281, 13,643
     - 105,318, 12,116
   * - SLVT share of the routed netlist
     - 15.2%
     - 25.5%
   * - standard-cell area
     - 17,489 um2
     - 17,603 um2
   * - setup SS, TT, FF (func)
     - -56.2, +77.6, +124.5 ps
     - +16.6, +112.7, +152.8 ps
   * - setup SS (shift)
     - +157.2 ps
     - +167.8 ps
   * - hold SS, TT, FF (both modes)
     - +13.1, +12.4, +4.7 ps
     - +19.0, +10.3, +3.0 ps
   * - setup paths under 20 ps, with hold buffers on them
     - 955, 312
     - 7, 1 (five buffers, 117 ps, on ``w_address[24]`` to
       ``u_store_buffer.free_count[4]`` at +16.3 ps)
   * - cell power at the workload
     - 51.78 mW
     - 53.68 mW (17.25 mW SLVT, 0.75 mW hold buffers)
   * - static drop VDD, VSS
     - 2.88%, 2.86%
     - 3.26% (22.8 mV), 2.71%
   * - frozen ports, pins, pin order, outline
     - (the start itself)
     - 4 of 4 passed

Every class meets at SS (worst per class: store buffer +16.6, stage A
+20.2, input port +25.7, miss and L2 +26.7, load return +30.6, request
queue +30.8, output port +48.9 ps). The synthesis at 869 ps and the repair
behind the tree found room that release 1.1's layout did not have, and hold
repair at the tighter period left the trunks of the critical paths alone,
so no deliberate clock offset and no added SLVT measure was needed. The
layout's timer read the routed design at +2.1 ps setup and +5.0 ps hold,
14.5 ps and 2 ps worse than sign-off.

Hold at FF is +3.0 ps in sign-off. The repair aims at 5 ps in the layout's
timer (HOLD_MARGIN), and the gap between that timer and sign-off was
measured end by end at FF (``make grade-gap``, the layout's timer alone at
FF with its own extraction, against sign-off's slack list): among the 779
ends that it reads under 10 ps, sign-off reads them at most 2.87 ps worse
(median 1.04 ps), so the repair target covers the measured gap.

.. code-block:: text

   hold_gap: 8275 ends paired of 8275 in the layout's report
   hold_gap: under 6 ps here, 74 ends: gap median 1.00, largest 2.83 ps at u_stage_a.u_halt.g_bank[4].u_bank.g_row[13].g_way[3].halt_q[0]$_DFF_P_/SI (5.88 here, 3.05 at sign-off)
   hold_gap: under 10 ps here, 779 ends: gap median 1.04, largest 2.87 ps at u_stage_a.u_halt.g_bank[3].u_bank.g_row[10].g_way[3].halt_q[6]$_DFF_P_/SI (8.90 here, 6.03 at sign-off)

The IR check failed on VDD:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1392 s
           fail drop/VDD: 3.257 % (at most 3), 22.8 mV at clkbuf_5_22__f_clk (77.976, 188.73)

Only eight VDD pins read more than 21 mV, all at the west end of the rows
of the channel between the first and second data macro columns of the north
row (x = 77.4 to 78.3 um, y = 188.7 and 197.4 um), under three clock
buffers. The rows there run from x = 77.382 um, the VDD strap at 76.56 um
lies over the halo of the macro to the west, and the nearest VDD stack of
those rails is at 81.296 um, 3.9 um from the row end. The next worst spot,
20.8 mV, is two clock leaf buffers in the top row of the middle band under
the same macro (x = 60.4, y = 132.0 um), 1.9 um from a stack. This is the
weak spot that release 1.0's grid record named, and the grade's cell power
is 1.9 mW above release 1.1's at the same period.

Run grade-a1: M6 pieces on every rail
-------------------------------------

The grid stage of the grade (flow/1150/pdn.tcl) first copied the rail
stack, up to M6, to each row end whose nearest stack of the rail lies more
than 2.5 um away and whose net has an M7 strap within 1.6 um beyond the
end, and joined each copy by an M6 piece to that strap: 2,548 stacks, 1,919
pieces. The row ends found are the nine columns beside the macro halos
(VDD at x = 77.9, 150.9, 181.7 and 225.2 um, VSS at 58.0, 82.7, 146.1 and
186.5 um, and eight rails at 163.0 um), in both macro rows. Placement and
the clock tree ran as in grade-a0 (setup -41.6 ps before repair at the
tree against -40.2 ps), but detailed routing did not converge:

.. code-block:: text

   violations by iteration: 31955 13921 9358 6530 4338 199 181 147 132 114 112 157 115 351 1079
   (grade-a0: ... 185 54 35 105 35 35 59 35 15 2 0 0 0)

   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6
   Cut Short            0      0      0      0      0      0      0      0    231
   Cut Spacing          0      0      3      0      1      0      5      0    445
   Metal Spacing        0      0      0      0      0      1      0     81      0
   Rect Only            0      0      0      0      0      0      0    173      0

The pieces sit on every rail, 0.54 um apart, across the 1.6 um where every
M6 route over the macro rows leaves or enters a channel, and take about a
third of the M6 tracks there. The run was stopped.

Run grade-a2: M3 pieces at the row ends
---------------------------------------

The grid stage now places one M3 piece (0.09 um wide, on an M3 track) beside
each such column of row ends, with a VIA23 to every rail of the net that it
passes, and copies the rail stack, up to M6, only onto the rails that lie
under an M6 strap of the net, which already meets the M7 strap over the
halo: 17 pieces and 629 stacks. One run of rails was left out, which the
stage does where no M6 strap of the net passes over the run or a shape of
the other net lies in the way; which of the two applied was not traced. Current from a row end now flows at most
1.08 um along the piece to a stack. The M3 pieces take three M3 tracks at
each column of row ends, and no M6 track.

``make grade-route`` took 24 min 48 s. The router converged (8, 13, 4 and
then 0 violations in the last iterations), but timing did not hold:

.. list-table::
   :header-rows: 1

   * - figure (layout's timer, SS)
     - grade-a0
     - grade-a2
   * - setup after the tree and its repair
     - -40.2 ps
     - -41.6 ps
   * - setup after global routing, before its repair
     - -64.4 ps
     - -149.6 ps
   * - setup after that repair
     - -16.8 ps
     - -88.3 ps
   * - setup and hold of the routed design
     - +2.1, +5.0 ps
     - -100.6, +3.5 ps (TNS -7.74 ns)

The worst routed path runs from ``l2_rfl_valid`` to ``u_refill.line_data``
and carries seven hold buffers (164 ps), two of them right behind the input
buffer, on the trunk of every refill data path. Sign-off's power and ir
checks on this layout (``--only power,ir``) read 54.16 mW in the cells and
21.4 mV (3.05%) on VDD and 2.60% on VSS. The channel row ends at
x = 77.4 um no longer appear among the worst pins. The worst is now
``clkbuf_6_56__f_clk`` at (121.5, 137.43) um, at a row end at x = 120.85 um
whose VDD strap lies 1.67 um beyond it, just outside the 1.6 um reach of the
grid option.

Run grade-a3: hold repair off the trunks
----------------------------------------

grade-a2's placement was kept, and every hold repair of the clock tree and
routing stages was given a setup margin of 30 ps, so that a hold buffer
goes only where the path keeps that much setup slack. After the tree setup
was -41.6 ps and hold +2.1 ps, and after global routing setup was again
-138.2 ps (TNS -27.7 ns) before any hold repair on the routes. The loss
therefore comes between the tree and the global route of this placement,
not from the hold buffers, and the run was stopped there.

Run grade-a4: clock buffers off the far row ends
------------------------------------------------

The grid and the flow are grade-a0's. Once the design is detailed-routed,
the routing stage finds each stretch of a VDD rail that runs more than
2.5 um from the nearest stack of that rail to a row end, moves the clock
buffers and inverters that sit on such a stretch to its inner edge, with
every other cell locked, and routes their nets again
(flow/1150/eco_ir.tcl, called from the grade's hooks at the point
``routed``). The repair rounds on the extracted routes then take up the
clock arrivals that changed. A trial of the move on grade-a2's routed
database moved 61 buffers by up to 1.3 um, routed clean, and left hold at
-5.6 ps before any repair, which is why the move comes ahead of the repair
rounds.

85 buffers moved, by 1.1 um on average and 2.6 um at most, and their
nets routed clean. After the move the routed design read -3.2 ps setup and
-3.9 ps hold in the layout's timer, and three repair rounds brought it to
0.0 ps and +4.4 ps (750, 77 and 9 cells added). ``make grade-route`` took
about 25 minutes.

Run grade-so1: whole sign-off of grade-a4
-----------------------------------------

``make grade-gds``, then ``signoff run signoff/pagosa_l1d_1150.toml
--record -j 6`` (56 min 33 s), beside the locked copy. ``make grade-checks``
passed on the same layout: scan shift through all eight chains, four-state
reset of the synthesized and routed netlists, no M8, M9 or their vias,
straps within 30% of the M6 and M7 tracks, the floorplan and scan check,
SLVT 25.5% of the routed netlist's standard cells, equivalence with the
patched RTL, slack and router violations, the hand-off views and their
checks, and the abstract's footprint and 816 pins equal to release 1.1's.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1509 s
           fail drop/VDD: 3.2537 % (at most 3), 22.8 mV at clkbuf_leaf_152_clk (79.218, 193.05)
   PASS  mutants      2 of 2 items passed, 3367 s
   figures: ... bench_ops_per_cycle=2 bench_load_latency=5 synth_cells=80851 die_area_um2=60974 ... power_mw=104 period_ns=0.869 setup_slack_ns=0.0165
   SIGNOFF FAIL pagosa_l1d_1150 (not signed off): 28 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eco1-final)
     - grade-a0
     - grade-a4 (grade-so1)
   * - setup SS, TT, FF (func)
     - +26.8, +160.6, +207.5 ps
     - +16.6, +112.7, +152.8 ps
     - +16.5, +113.3, +146.3 ps
   * - setup SS (shift)
     - +240.2 ps
     - +167.8 ps
     - +167.7 ps
   * - hold SS, TT, FF (both modes)
     - +13.1, +12.4, +4.7 ps
     - +19.0, +10.3, +3.0 ps
     - +19.6, +11.9, +1.2 ps
   * - routed cells, of them hold buffers
     - 106,281, 13,643
     - 105,318, 12,116
     - 105,462, 12,260
   * - SLVT share of the routed netlist
     - 15.2%
     - 25.5%
     - 25.5%
   * - cell power at the workload
     - 51.78 mW (grade-m0)
     - 53.68 mW
     - 53.74 mW (17.29 mW SLVT)
   * - static drop VDD, VSS
     - 2.88%, 2.86% (grade-m0)
     - 3.26%, 2.71%
     - 3.25%, 2.75%
   * - mean ``clk`` arrival at the port registers, SS, TT, FF
     - 325, 241, 195 ps (integration notes)
     - 317, 236, 191 ps
     - 321, 240, 195 ps

Worst setup by class at SS: store buffer +16.5, stage A +20.6, input port
+23.2, miss and L2 +26.5, request queue +30.6, load return +32.2, output
port +51.9 ps, so stage A's add, halt read and compare end at the enable
flops in one cycle. Hold at FF is +1.2 ps. The repair rounds on the
extracted routes aim at 4 ps in their own session, which covers the gap
measured on release 1.0 (3.2 ps). On this layout that session read
+4.35 ps where sign-off reads +1.2 ps, and a session of the layout's timer
at FF alone (``make grade-gap``) reads +1.41 ps, against sign-off end by
end:

.. code-block:: text

   hold_gap: under 6 ps here, 90 ends: gap median 0.96, largest 2.65 ps at u_stage_a.u_halt.g_bank[4].u_bank.g_row[29].g_way[2].halt_q[4]$_DFF_P_/SI (5.58 here, 2.93 at sign-off)
   hold_gap: under 10 ps here, 881 ends: gap median 1.09, largest 4.40 ps at u_data_w1_q0.u_macro/addr_in[4] (9.81 here, 5.41 at sign-off)

The drop did not move with the buffers. Every VDD pin over 21 mV (26 of
them) lies in the rows of the north channel between the first and second
data macro columns, x = 77.4 to 80.2 um, y = 193.1 to 197.4 um, and the
endcap at the row end reads 22.68 mV with nothing drawing current beyond
the moved buffers at 79.2 um. The drop is therefore set by the current of
the clock leaf buffers of that channel along the rail from the channel's
one VDD stack at 81.3 um, and a move of 1 to 2 um does not change it. In
grade-a2 the M3 ties at the row ends cured this channel, so the grid option
is the measure that works on the drop, and its placement's loss at global
routing is what is left to solve.

Open (after run grade-so1)
--------------------------

The list below was written after grade-so1; the runs that follow it
settle the first and third items (grade-a6, grade-a7, grade-so3).


- The VDD drop, 3.25% against 3% on the grade's layout (grade-a4), is on
  signoff/pending with its cause, and the grade is not signed off. Three
  attempts were made on it (grade-a1, grade-a2, grade-a4). A fourth,
  grade-a5, the grid option with a 2.0 um reach and the move, meets it
  (2.94%) but misses setup.
- Hold at FF is +1.2 ps in sign-off, the thinnest margin of the grade.
- With the grid option, setup falls by 85 to 102 ps between the tree and
  global routing on both placements tried (grade-a2, grade-a5), against
  24 ps in grade-a0. The cause was not traced; the M3 ties and the stacks
  under the M6 straps near the channel mouths, where the macro pins are
  reached on M4, are the first suspects.
- Mutants and coverage also ran in grade-so1 and passed, on the grade's
  configuration, which has the same RTL and bench as ECO 1.

Run grade-a5: grid option with the move
---------------------------------------

``make grade-route GRADE_BUILD=build/1150b GRID_ROW_ENDS=1``: the grid
option with a reach of 2.0 um (21 M3 ties, 787 stacks), so that the row end
at x = 120.85 um of grade-a2 is tied too, and the move of grade-a4 (82
buffers). The run was first stopped in the clock tree stage to keep the
machine idle for run ci11, and then resumed from its placement.

.. list-table::
   :header-rows: 1

   * - figure (layout's timer, SS)
     - grade-a0
     - grade-a2
     - grade-a5
   * - setup after the tree and its repair
     - -40.2 ps
     - -41.6 ps
     - -61.3 ps
   * - setup after global routing, before its repair
     - -64.4 ps
     - -149.6 ps
     - -163.6 ps
   * - setup after that repair
     - -16.8 ps
     - -88.3 ps
     - -56.8 ps
   * - setup and hold of the routed design
     - +2.1, +5.0 ps
     - -100.6, +3.5 ps
     - -43.6, +5.0 ps (TNS -6.14 ns)

Sign-off's power and ir checks on this layout (``signoff run
signoff/pagosa_l1d_1150.toml -D layout=build/1150b/layout -D
synth=build/1150b/synth/pagosa_l1d.v --only power,ir``) read 54.65 mW in
the cells, 105.2 mW in all, and a drop of 20.6 mV (2.94%) on VDD and 2.76%
on VSS, under the limit. The worst VDD pins are now the clock leaf buffers
under the north macro row at x = 60 um, y = 131.5 um (20.55 mV), the second
spot of grade-a0. The ir check failed only because the pending row of the
VDD drop found nothing to cover on this layout:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1035 s
           fail pending/drop/VDD: nothing fails under the pending row pagosa_l1d_1150:ir:drop/VDD: remove the row

So the grid option with the wider reach, together with the move, meets the
drop, and what keeps the grade from sign-off is the setup lost at global
routing on the placements built over that grid. Setup was not run through
sign-off on this layout.

Probe grade-p1: where the setup went at global routing
------------------------------------------------------

On one clock-tree database the probe (flow/1150/probe_global_route.tcl, run
outside the flow with the flow's layers and adjustments, eight threads in
all over four runs) times setup on placement estimates, routes globally and
times again, with the supply shapes changed first: the ties of the grid
option taken off grade-a5's database (every supply shape that is not in the
list of grade-a4's grid stage, flow/1150/probe_supply_shapes.tcl: 7,919
shapes), or added to grade-a4's (flow/1150/row_end_ties.tcl). The probe
ran in the layout tool as the flow's stages run it (tools/tools.mk), two
threads each, with KIT, SDC, SHIFT_SDC, DONT_USE_CELLS, the routing layers
and ROUTING_ADJUSTMENTS set as the grade's stages set them; an earlier
copy of the script with the same steps gave the same figures. Setup at SS,
layout's timer, worst and the ends below zero after global routing:

.. list-table::
   :header-rows: 1

   * - clock-tree database
     - supply shapes
     - placement estimate
     - after global routing
     - ends below 0
     - wire after global routing
   * - grade-a4's
     - released grid
     - -33.5 ps
     - -64.4 ps
     - 394
     - 1,621,980 um
   * - grade-a4's
     - released grid and the ties (2.0 um reach)
     - -33.5 ps
     - -59.2 ps
     - 378
     - 1,627,648 um
   * - grade-a5's
     - released grid and the ties
     - -75.8 ps
     - -163.6 ps
     - 942
     - 1,684,268 um
   * - grade-a5's
     - the ties taken off
     - -75.8 ps
     - -156.4 ps
     - 1,168
     - 1,679,928 um

The ties cost nothing at global routing: on grade-a4's placement they
leave setup 5 ps better, and taken off grade-a5's they leave it where it
was. The loss comes with grade-a5's placement and clock tree, which
already read 42 ps worse on placement estimates and need 4% more wire and
three times the global routing time (110 s against 38 s). Up to the grid
stage the two databases differ only by the ties, and the placements come
out 0.1% apart in wire length (1,107,016 and 1,105,593 um before
legalization): the placement, its repair and the tree diverge from such a
small change, as the remark on grade-a0 already found for changes ahead of
placement. The worst ends of grade-a5 at global routing are the store
buffer's drain into stage A (``u_store_buffer`` entry addresses to
``u_stage_a.data_address``), as in grade-a4 but 100 ps further. So the
ties go in after the clock tree, at the start of the routing stage, where
they leave placement and tree as they are: GRID_ROW_ENDS = route, the
grade's default from run grade-a6 on.

Run grade-a6: the ties at the start of routing
----------------------------------------------

``make grade-route GRADE_BUILD=build/1150c`` with the grade's settings as
committed in 84859aa (GRID_ROW_ENDS = route, the default): synthesis,
floorplan, grid, placement, repair and clock tree as in grade-a4, whose
databases the run rebuilt byte for byte up to the tree (the DEFs of the
grid, the stitched placement and the repair, and the tree's database, are
identical); then, at the start of the routing stage, the row-end ties with
a reach of 2.0 um (21 M3 pieces, 787 stacks, one run of rails left out),
and the move of grade-a4 after detailed routing (66 buffers, 25.6 um in
all).

.. list-table::
   :header-rows: 1

   * - figure (layout's timer, SS)
     - grade-a4
     - grade-a6
   * - setup after the tree and its repair
     - -40.2 ps
     - -40.2 ps (the same database)
   * - setup after global routing, before its repair
     - -64.4 ps
     - -59.2 ps (as the probe's)
   * - setup after that repair
     - -16.8 ps
     - -7.3 ps
   * - setup and hold after detailed routing and the move
     - -3.2, -3.9 ps
     - -11.5, -2.0 ps
   * - repair rounds on the extracted routes (cells added)
     - 3 (750, 77, 9)
     - 4 (848, 54, 32, 4)
   * - setup and hold of the routed design
     - 0.0, +4.4 ps
     - +3.1, +5.0 ps
   * - router violations
     - 0
     - 0

The released rounds end once hold reaches 4 ps, and after the first round
setup stood at -0.09 ps, so the grade's repair stage (flow/1150/eco.tcl)
goes on while setup is negative, with a 3 ps setup margin after the first
round: the second round's routing then took hold to -6.9 ps, and the
third and fourth brought it back (-0.5, +5.0 ps) with setup at +3.15 ps.

Sign-off's power and ir checks after the first round (``--only power,ir``,
build/signoff/1150_a6) read 103.7 mW and a drop of 20.6 mV (2.95%) on VDD
at ``clkbuf_leaf_127_clk`` (60.6, 132.0 um), the spot under the north macro
row that grade-a5 also showed, and 2.66% on VSS. ``make grade-checks`` on
the routed layout passed every step: scan shift through the eight chains,
four-state reset of both netlists, no M8 or M9, straps, the floorplan and
scan check (18.2% SLVT placed, no cell within 1 um of a macro),
equivalence with the patched RTL, slack and router violations, the views
and their checks, and footprint and 816 pins equal to release 1.1's; SLVT
is 23.6% of the routed netlist's standard cells (25,119 of 106,564).

Run grade-so2: whole sign-off of grade-a6
-----------------------------------------

``make grade-gds GRADE_BUILD=build/1150c``, then ``signoff run
signoff/pagosa_l1d_1150.toml -D layout=build/1150c/layout -D
synth=build/1150c/synth/pagosa_l1d.v --record -j 6 --out
build/signoff/1150_so2`` beside the locked copy (86 min 8 s; the timing
audit at SS took 62 minutes of it, against 38 in grade-so1), with the
pending list empty:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 1516 s
           fail hold/func/FF: -0.000507 ns (at least 0), u_stage_a.data_address[92]$_DFF_P_/QN to u_data_w1_q0.u_macro/addr_in[4]; 1 of 43711 endpoints miss, by 0.000507 ns in all
           fail hold/shift/FF: -0.000507 ns (at least 0), u_stage_a.data_address[92]$_DFF_P_/QN to u_data_w1_q0.u_macro/addr_in[4]; 1 of 43710 endpoints miss, by 0.000507 ns in all
   PASS  ir           2 of 2 items passed, 1963 s
   SIGNOFF FAIL pagosa_l1d_1150 (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, the drop among them: VDD 2.95% (20.6 mV at
``clkbuf_leaf_127_clk``), VSS 2.66%, at 103.7 mW. Setup is +19.3 ps at SS
(+111.8 and +145.8 ps at TT and FF) and +100.6 ps in shift; hold is +18.2
and +10.3 ps at SS and TT. One end misses hold at FF by 0.5 ps, an address
pin of one data macro, whose setup slack at SS is 586 ps. ``make grade-gap
GRADE_BUILD=build/1150c GRADE_GAP_SIGNOFF=build/signoff/1150_so2`` pairs
the layout's timer at FF with sign-off end by end:

.. code-block:: text

   hold_gap: under 10 ps here, 569 ends: gap median 1.08, largest 6.50 ps at u_data_w1_q0.u_macro/addr_in[4] (6.00 here, -0.51 at sign-off)
   hold_gap: under 15 ps here, 2856 ends: gap median 0.92, largest 6.97 ps at u_data_w1_q0.u_macro/addr_in[5] (12.49 here, 5.51 at sign-off)

Of the 2,856 ends under 15 ps, the three with a gap over 4.2 ps are
``addr_in[3]`` to ``addr_in[5]`` of ``u_data_w1_q0`` (4.4, 6.5 and 7.0 ps);
over the 2,853 flop ends the gap is 0.91 ps at the median, 2.05 ps at the
95th percentile and 4.13 ps at most. The same pin had the largest gap in
grade-so1 (4.40 ps). The 4 ps target of the repair rounds covers the
flops, not these pins, so the grade's repair stage gets a step of its own
for macro inputs (run grade-a7).

Run grade-a7: a buffer in front of the macro pin
------------------------------------------------

``make grade-route GRADE_BUILD=build/1150c`` with the repair stage of
commit a0e3787, which restarted from grade-a6's detailed routes. Its four
rounds added the same cells and ended on the same slacks as grade-a6's
(848, 54, 32 and 4 cells; hold +5.01 ps, setup +3.15 ps), and the step for
macro inputs then found one pin under 11 ps of hold in this timer,
``u_data_w1_q0.u_macro/addr_in[4]`` at +5.96 ps, and put a BUFx2 in front
of it, 1.4 um west of the macro, outside its keep-out:

.. code-block:: text

   eco: macro round 1, 1 macro inputs under 11.0 ps of hold
   eco: buffer in front of u_data_w1_q0.u_macro/addr_in[4], hold 5.96 ps
   eco: round macro 1, 1 cells added
   eco: round macro 1, hold 5.01, setup 3.15 on the extracted routes
   eco: macro round 2, 0 macro inputs under 11.0 ps of hold

The routed design reads +3.1 ps setup and +5.0 ps hold in the layout's
timer, with 0 router violations; its DEF (sha256 86522f6c...) is the one
that a run of the same script outside the flow on a copy of grade-a6's
detailed routes wrote. ``make grade-checks GRADE_BUILD=build/1150c``
passed every step on it (2 min 31 s), the keep-outs and the footprint and
816 pins among them, with SLVT at 23.6% of the routed netlist's standard
cells.

Run grade-so3: whole sign-off of grade-a7
-----------------------------------------

``make grade-gds GRADE_BUILD=build/1150c``, then ``signoff run
signoff/pagosa_l1d_1150.toml -D layout=build/1150c/layout -D
synth=build/1150c/synth/pagosa_l1d.v --record -j 6 --out
build/signoff/1150_so3`` beside the locked copy, with the pending list
empty (68 min 40 s):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed, 2060 s
   figures: ... power_mw=103.71 period_ns=0.869 setup_slack_ns=0.019342 hold_slack_ns=0.002155 ...
   SIGNOFF PASS pagosa_l1d_1150: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The macro pin now reads +7.8 ps of hold at FF (-0.5 ps in grade-so2).
runs/signoff.csv holds the figures that this run recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - grade-a4 (grade-so1)
     - grade-a7 (grade-so3)
   * - verdict
     - SIGNOFF FAIL, ir (VDD 3.25%)
     - SIGNOFF PASS, 29 checks
   * - setup SS, TT, FF (func)
     - +16.5, +113.3, +146.3 ps
     - +19.3, +111.8, +145.8 ps
   * - setup SS (shift)
     - +167.7 ps
     - +100.5 ps
   * - hold SS, TT, FF (both modes)
     - +19.6, +11.9, +1.2 ps
     - +18.2, +10.3, +2.2 ps
   * - setup paths under 20 ps, with hold buffers on them
     - n/a
     - 7, 0 (``flow/1150/trunk_holds.tcl`` on sign-off's SS parasitics)
   * - SLVT share of the routed netlist
     - 25.5%
     - 23.6%
   * - cell area, wire
     - 17,616 um2, 1,368,180 um
     - 17,569 um2, 1,405,580 um
   * - power at the workload, of it cells
     - 104.0 mW, 53.7 mW
     - 103.7 mW, 53.3 mW
   * - static drop VDD, VSS
     - 3.25%, 2.75%
     - 2.95% (20.6 mV at ``clkbuf_leaf_127_clk``), 2.66%
   * - mean ``clk`` arrival at the port registers, SS, TT, FF
     - 321, 240, 195 ps
     - 325, 243, 198 ps
   * - SRAM clock lead, SS, TT, FF (layout's timer)
     - 47.1, 36.0, 30.5 ps
     - 46.5, 35.3, 29.7 ps
   * - DRC markers outside the stock rules, router violations
     - 0, 0
     - 0, 0

Worst setup by class at SS (``scripts/slack_classes.py`` on the run's SS
slack list): stage A +19.3, miss and L2 +29.5, input port +37.1, store
buffer +38.5, load return +39.9, output port +46.4, request queue +58.5,
tag lookup +74.0, macro pin +175.7 ps; no end misses, so stage A's add,
halt read and compare end at the enable flops in one cycle. Bench 16 of
16 at 869 ps (2.000 accesses a cycle, load latency 5), frozen 4 of 4,
gate-level runs 24 of 24, coverage 99.66% of lines and 99.35% of
branches, mutants 93.3% and 85.0%. The thinnest margins are hold at FF,
+2.2 ps at a scan input of the halt banks, and the VDD drop, 0.4 mV under
the limit.

Probe grade-p2: the hold gap at the macro pins
----------------------------------------------

Outside the flow, on grade-a7's routed database (build/1150c),
``flow/1150/probe_hold_gap.tcl`` times the block at FF alone, with the fast
libraries only and the functional constraints read after the extraction,
once on the layout's own extraction (``7_route.spef`` of that stage) and
once on grade-so3's ``parasitics/FF.spef``, and writes for each macro input
pin the worst hold path's slack, data arrival, launch clock arrival and
capture clock arrival (the layout tool as the stages run it, two threads a
run, 4 minutes each). ``scripts/hold_gap_split.py`` splits the difference
(it stops on a table with a pin missing or a number unparsed, both tried).
On sign-off's extraction this timer gives sign-off's own hold slack at all
2,384 macro input pins within 0.43 ps, so the whole gap at these pins
lies in the extraction, not in the timer or the constraints.

At ``u_data_w1_q0.u_macro/addr_in[5]``, the thinnest macro pin (12.49 ps
on the layout's extraction, 5.52 ps on sign-off's, which gives 5.51 ps),
the 6.97 ps split into:

- launch clock 3.01 ps earlier on sign-off's extraction: every net of the
  register tree from the clock port to the launch flop has 5 to 12% less
  capacitance there (leaf net 7.70 against 6.81 fF), so the flop clocks at
  159.0 ps in place of 162.0 ps;
- data 3.29 ps faster: the flop's output net and the inverter's net to the
  pin have the same 4 to 10% less capacitance;
- capture clock 0.38 ps later: the macro tree's long channel net from
  ``macro_clock_driver_0`` has 3% more capacitance there (75.4 against
  73.1 fF), which outweighs the register-tree part it shares;
- reconvergence pessimism 0.24 ps less.

On short nets sign-off's extraction reads less capacitance than the
layout's, and on the long macro channel nets more. A flop-to-flop hold
path has both its clocks on the register tree, so the launch and capture
parts cancel there (gaps at most 4.1 ps in grade-gap); a macro pin's path
is launched from the register tree and captured from the macro tree, so
both parts count against hold. By class, over all macro input pins:

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - largest gap, ps
     - mean, ps
     - largest gap among pins under 30 ps (layout's extraction)
   * - data macro address
     - 128
     - 18.8
     - 6.3
     - 6.97 (``u_data_w1_q0`` addr_in[5])
   * - data macro write data
     - 2,048
     - 24.4
     - 7.4
     - 7.78 (``u_data_w2_q3`` wd_in[34], 20.3 ps at sign-off)
   * - data macro enables (ce, we)
     - 32
     - 25.6
     - 7.7
     - 6.42 (``u_data_w0_q0`` we_in)
   * - tag macro inputs
     - 176
     - 20.6
     - 5.6
     - 5.56 (``u_tag_w1`` wd_in[9])

Among the 140 pins under 30 ps on the layout's extraction, the launch part
is 2.8 to 4.6 ps, the data part -1.4 to +4.4 ps and the capture part -2.4
to +1.9 ps. The largest gaps (up to 25.6 ps) are on pins with over 100 ps of
hold at sign-off. The repair stage's allowance of 7 ps covers every pin
that had less than 11 ps on the layout's extraction in this layout, but
not the 7.78 ps seen at one write-data pin with more slack: a later layout
whose thin pin had that gap would read 3.2 ps at sign-off where the layout's
timer reads 11 ps, still met but under the 4 ps target.

Release 1.2
-----------

Run grade-clean is ``make signoff`` on a clean clone of commit 7e8de83,
beside the locked copy, with an empty build folder and an empty pending
list. Ahead of it, ``make eco1-src grade-src floorplan`` wrote the patched
sources and the released floorplan (16 s), as ``make ci`` does; then
``make signoff`` started, and beside it ``make grade-backend`` with the
holds of the CI's grade layout step (``-o`` on the kit, the 1.0 netlist and
floorplan, the patched sources and the grade's design description), so that
the grade's layout was built while the 1.0 sign-off ran. When ``make
signoff`` reached the grade, its content stamps found that build up to date.
It took 171 min 52 s and ended with ``make signoff: every step passed``:

.. code-block:: text

   SIGNOFF PASS pagosa_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pagosa_l1d_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco1-checks: every step passed
   layout/7_route.def: OK
   eco1/layout/7_route.def: OK
   changed DEF rejected as expected
   SIGNOFF PASS pagosa_l1d_1150: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   grade-checks: every step passed
   make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - part of run grade-clean (from the files' times)
     - time
   * - sources, 1.0 synthesis, floorplan (before the run)
     - 16 s
   * - 1.0 layout to GDS and views
     - 8 min
   * - 1.0 whole sign-off, lock compared (3 of 3)
     - 41 min
   * - grade layout to GDS and views, beside the 1.0 sign-off
     - 23 min 36 s
   * - 1.0 own and view checks, ECO stage, ECO GDS and views
     - 4 min 30 s
   * - ECO whole sign-off
     - 45 min
   * - ECO own checks, released-DEF check with its test
     - 2 min
   * - grade whole sign-off
     - 69 min 36 s
   * - grade own checks
     - 2 min

The grade's routed DEF equals grade-a7's byte for byte (sha256
86522f6c...), and its GDS holds the same layout (KLayout's layout compare
found no difference; the files differ only in the stream's header, at byte
18). Every figure and item of the grade's sign-off report equals grade-so3's
but run times and folder names: setup +19.3/+111.8/+145.8 ps, hold
+18.2/+10.3/+2.2 ps, IR 2.95% and 2.66%, bench 16 of 16, coverage 99.66%
and 99.35%, mutants 93.3% and 85.0% (``report.json`` of both runs compared
key by key). Its own checks give 18.2% SLVT placed and 23.6% routed, setup
+3.1 and hold +5.0 ps in the layout's timer, 0 router violations, and the
footprint and 816 pins of release 1.1's abstract. The three sign-offs ran
with ``--record``; in the clone's runs/signoff.csv they changed one figure,
the ECO configuration's power at the workload, 92.8896 to 92.8898 mW, though
its routed DEF is the released one; the file in the project keeps run
eco1-final's figure. The build folder held 24 GB.

Run release-1.2 is ``signoff run signoff/pagosa_l1d_1150.toml --release -j
6 --out build/signoff/1150_release`` on the same clone and build, right
after run grade-clean. It took 64 min 43 s, and ended in SIGNOFF PASS with
lock and record compared:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 362 s
   PASS  bench        16 of 16 items passed, 608 s
   PASS  slack        42 of 42 items passed, 845 s
   PASS  ir           2 of 2 items passed, 1995 s
   PASS  gatesim      24 of 24 items passed, 2100 s
   PASS  drc          3 of 3 items passed, 2565 s
   PASS  mutants      2 of 2 items passed, 2906 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pagosa_l1d_1150: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars allow no open item, and the pending list is empty. Every
figure of its report equals that of the grade's sign-off in run
grade-clean, and so grade-so3's, except the simulator's run time (17.0 s
against 18.4 s), and the record check found all 20 figures of
runs/signoff.csv within their bounds. Release 1.2 is therefore commit
7e8de83, with the figures of run grade-so3. The README's grade column was
compared figure by figure with this report where the report holds the
figure (sign-off, setup and hold at each corner and mode, accesses a cycle,
latency, store stream, synthesized cells, utilization, die, static drop,
power, DRC markers, router violations, coverage, mutants), and none
differs; the SLVT share, strap share, scan chains and SRAM clock lead come
from the own checks of run grade-clean, which gave the same values.

Open
----

- Hold at FF is +2.2 ps and the VDD drop 0.4 mV under the limit in
  grade-so3 (doc/weak-points.rst, section 1150 MHz grade).
- The larger hold gap at the macro pins comes from the extraction (probe
  grade-p2): up to 7.8 ps among pins under 30 ps, against the repair
  stage's allowance of 7 ps.
