Liberty abstract read-back
==========================

The timing models of run views-1 (run hb8-final2, commit 35657d6) are
written by ``write_timing_model``, one corner a session, from a copy of the
functional constraints without ``set_driving_cell``. Beside each model,
``pagosa_l1d_CORNER_clocks.txt`` gives the early and late clock arrival of
the register that the port budgets count from, because the model's arcs
start at the block's clock pins. ``scripts/check_liberty_arcs.py`` finds in
each of the three models an arc from the rising edge of its clock at all
360 switching outputs and a setup and a hold check at all 417 inputs that
are read. The other 35 ports are the 30 unread APB bits, the constant
``apb_pslverr``, ``scan_en`` and ``scan_mode`` (held by case analysis) and
the two resets, which have setup checks against both clocks. The clock of
``scan_in[0]`` is ``pclk``, because chain 0 starts with the ``pclk`` flops.
With the arcs of ``core_ret0_valid`` taken out of the TT model, the check
fails:

.. code-block:: text

   FAIL .../bad/dropped.lib: core_ret0_valid: no arc from the rising edge of clk

Timing in a top
---------------

``make liberty-readback`` times each model in a top around the block
(``flow/readback_liberty.tcl``). The clocks reach the block's pins with no
driver and are propagated through the model, and the outside registers are
clocked as the block's reference register, early and late, from the file
beside the model. The port budgets are the interface's, from
``constraints/*_ports.sdc``, with a ``BUFx2_ASAP7_75t_L`` on every data
input, 4 fF on every output, and the crossing and reset bounds of the
block. The tables compare each port group's worst slack, setup / hold in
ps, with the block's own timing in the session that wrote the model
(drivers back on the data inputs) and with the sign-off slack and
electrical checks of run hb8-final2 at the same corner.

.. list-table::
   :header-rows: 1

   * - SS, ports
     - block, setup / hold
     - model in the top
     - sign-off
   * - core inputs
     - 29.5 / 55.0
     - 28.7 / 64.6
     - 41.8 / 48.1
   * - core outputs
     - 92.4 / 156.1
     - 84.6 / 148.0
     - 145.9 / 178.3
   * - L2 inputs
     - 11.2 / 108.9
     - 11.1 / 109.1
     - 12.2 / 92.9
   * - L2 outputs
     - 81.9 / 77.0
     - 73.1 / 57.6
     - 127.8 / 102.6
   * - APB inputs
     - 3,766.7 / 56.0
     - 3,763.5 / 57.0
     - 3,778.5 / 48.7
   * - APB outputs
     - 4,643.4 / 109.2
     - 4,634.5 / 100.2
     - 4,674.2 / 111.7
   * - ``scan_in``
     - 200.0 / 98.9
     - 598.4 / 99.5
     - 169.5 / 90.7
   * - ``scan_out``
     - 154.1 / 90.7
     - 145.5 / 64.6
     - 204.4 / 110.1

.. list-table::
   :header-rows: 1

   * - TT, ports
     - block, setup / hold
     - model in the top
     - sign-off
   * - core inputs
     - 165.7 / 37.5
     - 164.3 / 43.7
     - 174.6 / 33.8
   * - core outputs
     - 204.7 / 103.2
     - 198.6 / 97.1
     - 258.2 / 127.6
   * - L2 inputs
     - 120.9 / 74.1
     - 120.8 / 74.2
     - 123.2 / 63.8
   * - L2 outputs
     - 187.0 / 39.2
     - 170.3 / 33.0
     - 218.4 / 74.1
   * - APB inputs
     - 4,124.7 / 37.0
     - 4,120.7 / 38.0
     - 4,131.5 / 32.6
   * - APB outputs
     - 4,748.2 / 75.9
     - 4,741.6 / 69.1
     - 4,769.1 / 77.8
   * - ``scan_in``
     - 290.2 / 57.9
     - 597.3 / 58.6
     - 272.4 / 53.6
   * - ``scan_out``
     - 272.4 / 45.4
     - 265.9 / 39.4
     - 315.1 / 80.8

.. list-table::
   :header-rows: 1

   * - FF, ports
     - block, setup / hold
     - model in the top
     - sign-off
   * - core inputs
     - 243.2 / 32.6
     - 239.6 / 36.2
     - 248.7 / 29.0
   * - core outputs
     - 259.1 / 70.2
     - 253.9 / 65.2
     - 306.1 / 93.7
   * - L2 inputs
     - 179.9 / 56.7
     - 179.8 / 56.8
     - 181.4 / 48.8
   * - L2 outputs
     - 236.0 / 24.3
     - 228.3 / 19.3
     - 269.9 / 55.5
   * - APB inputs
     - 4,323.8 / 22.7
     - 4,320.0 / 23.9
     - 4,326.7 / 19.9
   * - APB outputs
     - 4,808.6 / 55.7
     - 4,803.0 / 50.3
     - 4,823.1 / 58.0
   * - ``scan_in``
     - 340.8 / 35.7
     - 595.0 / 36.3
     - 328.9 / 32.2
   * - ``scan_out``
     - 339.4 / 31.4
     - 334.0 / 26.5
     - 375.7 / 63.0

.. list-table::
   :header-rows: 1

   * - model less block, ps
     - SS
     - TT
     - FF
   * - inputs, setup
     - -3.2 to -0.1
     - -4.0 to -0.1
     - -3.8 to -0.1
   * - inputs, hold
     - +0.2 to +9.6
     - +0.1 to +6.2
     - +0.1 to +3.6
   * - outputs, setup
     - -8.9 to -7.8
     - -16.7 to -6.1
     - -7.7 to -5.2
   * - outputs, hold
     - -26.1 to -8.1
     - -6.8 to -6.0
     - -5.4 to -4.9
   * - ``scan_in``, setup
     - +398.4
     - +307.1
     - +254.2

At the inputs the model gives the block's setup slack within 4 ps and its
hold slack up to 9.6 ps higher. At the outputs it reads 5 to 26 ps less
than the block. About 8 ps of that is the clock reconvergence credit
between the launching register and the reference register, which the
block's own timing gives and a model cannot.

The model's delay arcs carry no on-chip variation, while its checks do.
The top therefore applies the chip's derates (5% early and late on cells
and nets) to the model. Run views-0 timed the same models without them,
and every output read higher than in the block:

.. list-table::
   :header-rows: 1

   * - SS outputs, model less block, ps
     - setup, run views-0
     - setup, run views-1
     - hold, run views-0
     - hold, run views-1
   * - core
     - +26.8
     - -7.8
     - +16.7
     - -8.1
   * - L2
     - +21.9
     - -8.8
     - +0.6
     - -19.4
   * - APB
     - +11.1
     - -8.9
     - +1.8
     - -9.0
   * - ``scan_out``
     - +23.1
     - -8.6
     - -5.7
     - -26.1

The worst core output shows it. In the block ``core_ret1_valid`` arrives
727.55 ps after the edge with the 5% late derate, and the model's arc gives
693.01 ps, which is 727.55 / 1.05.

``scan_in[0]`` is the one place where the model is optimistic, by 254 to
398 ps. It feeds the first ``pclk`` flop of chain 0, so its path is a
crossing from ``clk`` to ``pclk``, bounded to 952 ps from the reference
register's clock. The model writer leaves out exceptions given with
``-to``, so the model holds an ordinary setup check against ``pclk`` at
that pin, counted from the pin and net of ``pclk``'s insertion. The top
then bounds the path from the outside clock's edge with the clock latency
ignored, so neither the reference register's arrival nor the insertion
counts. The functional mode never shifts, and the shift mode is not
modelled, so no transfer depends on this check, but a chip that times its
scan input to the block from these models must bound it itself.

Against sign-off the block's own timing reads 1 to 12 ps less at the
inputs' setup (12 to 31 ps more at ``scan_in``), 3 to 16 ps more at their
hold, and 2 to 54 ps less at the outputs in both checks. The largest gap is
at the reset release through the ready and valid gates
(``u_clk_reset.second_q`` to ``core_ret1_valid``, 92.4 ps in the block and
145.9 ps in sign-off). Sign-off extracts its own parasitics, reads the
kit's RVT cells beside LVT and SLVT, and counts the clock driver into every
arrival. The cause of the gap at the outputs was not traced, so the models
read up to 61 ps less than sign-off there.

The reference register of each corner, early and late arrival in ps:

.. code-block:: text

   SS  clk 270.24 314.61 u_writeback.data_q[0][117]$_DFFE_PP_/CLK   pclk  84.16 98.02
   TT  clk 199.72 241.49 u_stage_a.u_halt.g_bank[3]...halt_q[0]/CLK  pclk  65.93 76.38
   FF  clk 163.03 198.96 u_stage_a.u_halt.g_bank[1]...halt_q[3]/CLK  pclk  55.48 63.95

Before this change the views read the constraints ahead of the
parasitics, so the reference register was chosen on unextracted clock
arrivals. At SS it then stood at 281.83 and 328.11 ps, 12.5 ps later than
the mean of the registers (292.43 ps), and moved the port slack by 12 to
14 ps against the interface's budgets:

.. list-table::
   :header-rows: 1

   * - SS, block's own timing, ps
     - constraints first
     - parasitics first
     - sign-off
   * - L2 inputs, setup
     - -2.3
     - 11.2
     - 12.2
   * - core inputs, setup
     - 16.0
     - 29.5
     - 41.8
   * - core outputs, setup
     - 104.0
     - 92.4
     - 145.9
   * - L2 outputs, setup
     - 93.5
     - 81.9
     - 127.8

Not checked
-----------

Only the functional mode is modelled. The models hold no power data, and
their pulse width, period and transition limits were not compared with
the block. The setup checks of the two resets, the crossings between
``clk`` and ``pclk`` inside the model, and hold at ``scan_in[0]`` were not
compared with the block. Every path through an SRAM rests on its typical
model and is an estimate. No chip uses the models yet, so flat timing
across the boundary was not run.
