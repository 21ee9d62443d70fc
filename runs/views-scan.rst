Scan description and netlists
=============================

Run views-1 wrote the hand-off netlists and the scan description of run
hb8-final2 from the routed database.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - file
     - standard cells
     - macros
     - decap
     - filler
     - tap
   * - ``pagosa_l1d.v``
     - 106,380
     - 20
     - 0
     - 0
     - 0
   * - ``pagosa_l1d_physical.v``
     - 106,380
     - 20
     - 66,473
     - 56,247
     - 10,724

``pagosa_l1d.v`` leaves out every cell whose LEF class is a spacer, a
well tap or an end cap, and is equal byte for byte to the routed netlist
that the equivalence check and the scan shift simulation read.
``pagosa_l1d_physical.v`` holds all 239,844 components of the routed DEF,
each with its VDD and VSS pins on the two supply ports.

Scan description
----------------

``scripts/scan_description.py`` traces each chain from ``scan_out`` back to
``scan_in`` in the routed netlist and writes the stages in shift order.
Every stage has its load polarity (whether it holds the inverse of the bit
shifted in) and its unload polarity (whether ``scan_out`` shows the inverse
of its value), since every ``SDFH`` flop shifts out through QN. The header
gives the shift constants and clocks from the shift constraints, the resets
held high, and ``scan_en`` 0 with ``scan_mode`` 1 for capture.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clocks
     - lockup latch
     - ``scan_out`` inverted
   * - 0
     - 2,518
     - 120 ``pclk``, then ``clk``
     - ``scan_lockup_0`` after stage 120
     - no
   * - 1, 3, 4, 5, 7
     - 2,518
     - ``clk``
     - none
     - no
   * - 2, 6
     - 2,517
     - ``clk``
     - none
     - yes

Lengths and inversions equal those that the scan shift check traces in the
same netlist. ``make scan-load-check`` writes a testbench from the
description (``scripts/scan_load_bench.py``), shifts a random pattern into
all eight chains for 2,518 cycles at 10 ns in the simulator, and compares
the QN of every flop with the bit and polarity that the description gives
it:

.. code-block:: text

   checked 20142 flops, 0 wrong
   PASS every flop holds the bit that the scan description gives it

With the polarity of flop 1,260 of chain 3 turned over in a copy of the
description, the check fails on that flop alone:

.. code-block:: text

   FAIL u_stage_a.u_halt.g_bank[4].u_bank.g_row[31].g_way[1].halt_q[2]$_DFF_P_: QN 0, expected 1
   checked 20142 flops, 1 wrong

Not checked
-----------

The simulation runs without cell delays, so it shows order and polarity,
not shift timing, which the sign-off's shift mode covers. Capture was not
simulated, and no pattern generator has read the description. The
description is plain text of the project's own form, not a scan DEF or a
STIL file.
