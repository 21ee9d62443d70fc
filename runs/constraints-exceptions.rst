Timing exceptions of the committed constraints
==============================================

Run early-sdc1 is sign-off's early run (``signoff run
signoff/pagosa_l1d.toml --early build/layout/5_resize.def -j 2``) on the
placed design of run hb8-final2, with the constraints of commit 0a43cd0,
which are those of commit 3b11f1d. It reads both modes at every corner
with ideal clocks and no parasitics, and took 23 minutes. The exceptions,
constrained and sdc checks pass.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1387 s
   PASS  constrained  19 of 19 items passed, 1388 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          23 of 23 items passed, 1389 s
   figures: timed_endpoints=88174 exceptions=14 excepted_endpoints=7954 max_delays_ns=0.952

The check counts 14 exceptions: the ten path exceptions below and the four
``set_case_analysis`` lines on ``scan_en`` and ``scan_mode`` (two a mode),
which except no endpoint. Each path exception covers the endpoints below in
its mode, as the check's audit of the SS session lists them. An endpoint
that two exceptions cover, such as a crossing under both its
``set_max_delay`` and its hold cut, counts under each, and the sum is the
figure ``excepted_endpoints``.

.. list-table::
   :header-rows: 1
   :widths: 26 40 12 12

   * - exception
     - what it covers
     - func
     - shift
   * - ``set_max_delay 952`` from ``clk`` to ``pclk`` (func.sdc:33)
     - crossings into ``pclk``: the error event and its count (31), the event request and mask acknowledge synchronizers, the link reset release, and ``scan_in[0]`` into the ``pclk`` head of chain 0
     - 35
     - n/a
   * - ``set_max_delay 952`` from ``pclk`` to ``clk`` (func.sdc:34)
     - crossings into ``clk``: the way-enable mask (4), the mask request and event acknowledge synchronizers, the link reset release, and the first ``clk`` flop of chain 0 behind the lockup latch
     - 8
     - n/a
   * - ``set_false_path -hold`` from ``clk`` to ``pclk`` (func.sdc:35)
     - the same endpoints as func.sdc:33
     - 35
     - n/a
   * - ``set_false_path -hold`` from ``pclk`` to ``clk`` (func.sdc:36)
     - the same endpoints as func.sdc:34
     - 8
     - n/a
   * - ``set_max_delay 952`` from ``rst_n`` and ``presetn`` (resets.sdc:5)
     - in func the synchronizers' clear pins and bypass inputs, in shift every endpoint that the bypassed resets reach
     - 12
     - 3,914
   * - ``set_false_path -hold`` from ``rst_n`` and ``presetn`` (resets.sdc:6)
     - the same endpoints as resets.sdc:5
     - 12
     - 3,914
   * - ``set_max_delay 952 -probe`` from ``rst_n`` to the seven ``clk`` reset gates (resets.sdc:15)
     - the gate outputs, which the reset reaches through the shift-mode bypass, and in ``func`` only through the synchronizers' clear arcs
     - 0
     - 7
   * - ``set_max_delay 952 -probe`` from ``presetn`` to the ``apb_pready`` gate (resets.sdc:16)
     - the same for ``apb_pready``
     - 0
     - 1
   * - ``set_false_path -setup`` from ``rst_n`` to its seven ready and valid ports (resets.sdc:20)
     - the ports beyond the gates
     - 0
     - 7
   * - ``set_false_path -setup`` from ``presetn`` to ``apb_pready`` (resets.sdc:21)
     - the port beyond the gate
     - 0
     - 1
   * - total
     -
     - 110
     - 7,844

In ``func`` the reset reaches the gates only through the synchronizers'
asynchronous clear. Sign-off times the design with the clear-to-output
arcs off, as the timer has them by default, so its paths end at the clear
pins, which resets.sdc:5 covers, and the four gate exceptions match no path
there. They match in ``shift``, which the check accepts. The shift mode has
no crossing exception, because both clocks run at 10 ns in phase and the
crossings are timed as ordinary paths there.

Gate bounds with the clear arcs
-------------------------------

The layout's reset bound check (``make reset-bound-check``) times each
routed layout in sessions of its own with the clear arcs on, and there the
gate exceptions match in ``func`` too. The counts below come from its SS
session on the routed layout of run reset-1, the 1150 MHz grade, whose
``constraints/1150/resets.sdc`` has the same lines at 869 ps. Each is the
number of endpoints that ``find_timing_paths`` returns from the
exception's port, one path an endpoint. For the two port cuts, the paths
were counted after ``unset_path_exceptions`` had lifted the cut, because a
cut path is not reported. The same query on the synthesized netlist of
release 1.0 found the same 3,914 endpoints with the arcs on, eight of them
the gate outputs.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - exception
     - ``func``, arcs off
     - ``func``, arcs on
   * - ``set_max_delay`` from ``rst_n`` and ``presetn`` (resets.sdc:5)
     - 12
     - 3,906
   * - ``set_max_delay -probe`` from ``rst_n`` to the seven ``clk`` reset gates (resets.sdc:15)
     - 0
     - 7
   * - ``set_max_delay -probe`` from ``presetn`` to the ``apb_pready`` gate (resets.sdc:16)
     - 0
     - 1
   * - ``set_false_path -setup`` from ``rst_n`` to its seven ready and valid ports (resets.sdc:20)
     - 0
     - 7
   * - ``set_false_path -setup`` from ``presetn`` to ``apb_pready`` (resets.sdc:21)
     - 0
     - 1

With the arcs on, resets.sdc:5 also bounds the synchronized resets' fanout
from the ports: 2,870 flop D pins and 1,024 clock-gate enables, beside the
eight clear pins and the four bypass inputs that it bounds with the arcs
off. The check judges only the gates. The hold cut (resets.sdc:6) was not
counted with the arcs on. In ``shift`` the same query gives 3,906
endpoints where the audit above lists 3,914, and the difference was not
looked into.

Before and after
----------------

The whole sign-off of run hb8-final read the constraints of commit 334fbd3.
Its shift mode cut hold at the D pins of every scan flop (shift.sdc:22) and
bounded the resets by 10 ns. Commit 3b11f1d withdrew both (DR-29), and the
layout now repairs the shift mode instead.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - hb8-final, commit 334fbd3
     - early-sdc1, commit 0a43cd0
   * - exceptions
     - 15
     - 14
   * - hold cut at the scan flops' D pins in shift (shift.sdc:22)
     - 20,142
     - withdrawn
   * - reset bound in shift
     - 10 ns
     - 952 ps
   * - endpoints excepted in func
     - 110
     - 110
   * - endpoints excepted in shift
     - 27,986
     - 7,844
   * - excepted endpoints, of 88,174 timed
     - 28,096
     - 7,954
   * - ``max_delays_ns``
     - 10.952
     - 0.952
   * - exceptions check
     - fail: the cut's reason stood too far from it
     - pass

.. code-block:: text

   hb8-final:   fail reasons: 1 of 15 exceptions have no reason: set_false_path at constraints/shift.sdc:22
   early-sdc1:  reasons: 0 of 14 exceptions have no reason
                paths: 0 of 14 exceptions match no path in any mode

Not checked: the counts come from the SS session of each mode, and the
other corners were not compared. The run is on the placed design with
ideal clocks, and the routed design was not counted again. The 3,914
shift-mode endpoints of the reset ports were not broken down by register.
Whether each excepted path is truly asynchronous rests on the reasons
written beside the exceptions and on sign-off's crossing check, not on
this run.
