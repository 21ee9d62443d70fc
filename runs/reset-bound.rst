Reset assertion at the ready and valid gates
============================================

The constraints bound the assertion of ``rst_n`` and ``presetn`` to one
``clk`` period at the outputs of the eight reset gates (resets.sdc,
``set_max_delay -probe``). In ``func`` the assertion reaches a gate only
through the clear-to-output arc of its domain's synchronizer
(``second_q``, ``RESETN`` to ``QN``) and the bypass cell behind it. The
timer leaves those arcs out unless ``::sta_preset_clear_arcs_enabled`` is
set, and only the timing of the synthesized netlist set it. No layout
stage and no sign-off session timed the bound in ``func``, and the only
figure, 695 ps of slack, came from a synthesis at HALT_BITS 5 with ideal
clocks and no wires.

``make reset-bound-check`` now times the bound on each routed layout in
sessions of its own (``flow/reset_bound.tcl``), one corner a session at
SS and FF, with the arcs on and the constraints read after the layout's
own extraction. For each gate it writes the path's arrival, bound, slack
and the clear pin on the path, and ``scripts/check_reset_bound.py`` fails
a gate with no timed path, a path that does not run through a
synchronizer's clear, and a miss that no ``reset_gate_slack`` row of
signoff/pending covers. CI runs it in the slack steps of release 1.0 and
of the grade and in ECO 1's route check, and ``make signoff`` on all three
layouts. ECO 2's layouts run it in their own checks (``make eco2-checks``
and ``make eco2-grade-checks``).

Run reset-1
-----------

Run reset-1 built the 1150 MHz grade through the repair stage on the
extracted routes in a checkout of commit 0a4c6ff (``make eco1-src
grade-src floorplan``, then ``make ci-grade-layout`` with CI's holds,
49 min on 8 threads). Its routed DEF equals grade-a7's (sha256
86522f6c...), so the figures below are those of the released grade
layout. ``make ci-grade-slack`` with CI's holds then ran the check in
18 s, both corners and the two slack checks included. Every gate meets
its 869 ps bound, with 393.4 ps at the worst, ``apb_pready`` at SS.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 16

   * - gate
     - port
     - SS arrival, ps
     - SS slack, ps
     - FF slack, ps
   * - ``u_core_req0_ready_gate``
     - ``rst_n``
     - 396.5
     - 472.5
     - 650.8
   * - ``u_core_req1_ready_gate``
     - ``rst_n``
     - 397.3
     - 471.7
     - 650.4
   * - ``u_core_ret0_valid_gate``
     - ``rst_n``
     - 432.2
     - 436.8
     - 628.2
   * - ``u_core_ret1_valid_gate``
     - ``rst_n``
     - 440.0
     - 429.0
     - 619.6
   * - ``u_l2_req_valid_gate``
     - ``rst_n``
     - 408.5
     - 460.5
     - 614.6
   * - ``u_l2_wb_valid_gate``
     - ``rst_n``
     - 398.2
     - 470.8
     - 624.7
   * - ``u_l2_rfl_ready_gate``
     - ``rst_n``
     - 409.2
     - 459.8
     - 614.1
   * - ``u_apb_pready_gate``
     - ``presetn``
     - 475.6
     - 393.4
     - 614.7

Each ``rst_n`` path runs through ``u_clk_reset.second_q$_DFF_PN0_/RESETN``
and the ``presetn`` path through ``u_pclk_reset.second_q$_DFF_PN0_/RESETN``.
The L2 gates stand about 205 um east of the ``clk`` synchronizer (x of 261
to 270 um, against 55 um) and are reached 398 to 409 ps after ``rst_n``,
against 397 ps for the core request gates beside the synchronizer, because
the synchronized reset crosses the die on a tree of large inverters. The
core return gates, at x of 66 and 72 um, are the latest of the ``clk``
gates (432 and 440 ps), and their branch of that tree was not examined.
``apb_pready`` is the slowest of all: behind its bypass cell the
synchronized ``presetn`` goes through an INVx1 with a fanout of 12
(77.8 ps).

.. code-block:: text

   0.0    0.0 v input external delay
  26.9   26.9 v presetn (in)
         ...
   0.4  151.8 v u_pclk_reset.second_q$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
  75.4  227.3 ^ u_pclk_reset.second_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
  11.4  238.7 v _057737_/Y (INVx1_ASAP7_75t_L)
  50.8  289.7 v u_pclk_reset.u_bypass/Y (AO22x1_ASAP7_75t_L)
  77.8  369.6 ^ _067428_/Y (INVx1_ASAP7_75t_L)
  50.4  421.3 v rebuffer3659/Y (INVx1_ASAP7_75t_L)
  54.0  475.6 v u_apb_pready_gate.u_cell/Y (AND2x2_ASAP7_75t_L)
        475.6   data arrival time
 869.0  869.0   max_delay
        393.4   slack (MET)

On the bad inputs of ``make test-reset-bound-check`` (run on this layout
with the grade's make, 23 s), the bound cut to 10 ps failed all eight
gates at SS, from -386.5 to -465.6 ps, and passed as pending with a
``reset_gate_slack`` row. With the arcs turned off after the constraints,
all eight failed with no timed path.

.. code-block:: text

   FAIL ss presetn to u_apb_pready_gate: slack -465.6 ps (arrival 475.6 ps, bound 10.0 ps), misses the bound, and tests/cases/reset_bound_bad/pending has no reset_gate_slack row
   FAIL ss presetn to u_apb_pready_gate: no timed path

Releases 1.0 and 1.1
--------------------

The same checkout then built release 1.0 through the repair stage on the
extracted routes (``make route``, 13 min) and ECO 1 on it (``make eco1``,
5 min). Both routed DEFs equal the released ones (signoff/released_defs.sha256).
``make reset-bound-check`` on 1.0 and ``make eco1-route-check`` on ECO 1,
each with CI's holds, took 20 s apiece, and ``make
test-reset-bound-check`` on 1.0 failed its bad inputs as on the grade.
Every gate meets its 952 ps bound. The figures at SS, in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - gate
     - 1.0 slack
     - ECO 1 slack
     - grade slack
   * - ``u_core_req0_ready_gate``
     - 535.5
     - 535.5
     - 472.5
   * - ``u_core_req1_ready_gate``
     - 534.7
     - 534.7
     - 471.7
   * - ``u_core_ret0_valid_gate``
     - 594.9
     - 594.9
     - 436.8
   * - ``u_core_ret1_valid_gate``
     - 547.4
     - 547.4
     - 429.0
   * - ``u_l2_req_valid_gate``
     - 492.2
     - 492.2
     - 460.5
   * - ``u_l2_wb_valid_gate``
     - 548.8
     - 548.8
     - 470.8
   * - ``u_l2_rfl_ready_gate``
     - 487.2
     - 487.2
     - 459.8
   * - ``u_apb_pready_gate``
     - 460.0
     - 454.4
     - 393.4

ECO 1, whose patch lies in the APB registers, changed only
``apb_pready``'s figure, by 5.6 ps. The synthesis figures of commit
d6b26f0 (HALT_BITS 5, ideal clocks, no wires) were 695, 723 and 727 ps on
the core gates, the L2 gates and ``apb_pready``. On the routed 1.0 layout
the worst of each group has 534.7, 487.2 and 460.0 ps.

Why the layout stages keep the arcs off
---------------------------------------

With the arcs on, resets.sdc also bounds, from the reset ports, every
register and clock-gate enable behind the synchronized resets. A session
like the check's on the routed grade layout of run reset-1 at SS, with
``find_timing_paths`` from both ports and one path an endpoint (the script
was not kept), counted the endpoints under the ports' bound in ``func``:
with the arcs on they go from 12 to 3,914 (2,870 flop D pins and 1,024
clock-gate enables besides the eight gates). Their worst slack is
31.4 ps, and 248 are within 100 ps of the bound, against 82.2 ps and two
for the same fanout through the bypass in ``shift``, because the clear arc
and its inverter add about 50 ps. Those paths need no bound in ``func``,
where the flops behind the synchronized reset are cleared at ``clk`` edges
while the reset is held. Turned on in every stage, the arcs
would have placement, the clock tree and repair work on them, and the
released layouts would no longer be rebuilt from the same timing graph.
The gates themselves have about 390 ps or more to spare, so the stages do
not need to see them. A layout with the arcs on in every stage was not
built.

Not checked
-----------

The check times ``func`` alone. In ``shift`` the gates are reached
through the bypass, which the layout's scenes and sign-off already time.
The typical corner is not timed. The paths of the synchronized resets'
fanout with the arcs on are reported here once and not judged by the
check, and they were counted on the grade alone. Sign-off still times the
design with the arcs off, so its figures do not include these paths. The
eight gates are named in ``flow/reset_bound.tcl``, so a renamed gate stops
the session with an error, not with a FAIL line.
