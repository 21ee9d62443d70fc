Whole sign-off of run hb8-final
===============================

The whole sign-off (``signoff run signoff/pagosa_l1d.toml -j 6 --record``)
read the routed DEF and GDS of run hb8-final, the frozen RTL (commit ed12c23)
and the constraints of commit 334fbd3, from 17:10 on. Nothing it reads was
changed while it ran. It was the only whole run on the machine.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - passed
     - lock, design, size, placement, structure, grid, crossings, equivalence,
       LVS, bench (16 of 16), parasitics, slack (42 of 42, both modes at SS,
       TT and FF), corners, macros, coverage, RTL, power, routing, gate-level
       bench (24 of 24)
   * - not applicable
     - rebuilt, frozen, antenna (the kit has no antenna rules), levels, faults, and
       record (18 figures written to runs/signoff.csv)
   * - failed
     - electrical, IR drop, DRC, and sdc, constrained and exceptions on
       the shift constraints of this run

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_req1_valid
   fail drop/VDD: 15.396 % (at most 3), 108 mV at clkbuf_leaf_7_clk (78.084, 9.99)
   fail drop/VSS: 21.787 % (at most 3), 153 mV at u_tag_w0.u_macro (156.961, 196.704)
   fail rule/M5.W.3: 144 of 'M5 horizontal width may not be an even integer
        multiple of its minimum width' at (249.51, 86.43) and 143 more; stock blocks have none
   fail reasons: 1 of 15 exceptions have no reason: set_false_path at constraints/shift.sdc:22
   SIGNOFF FAIL pagosa_l1d (not signed off): 22 passed; failed: ir, drc, electrical, sdc,
        constrained, exceptions

Electrical. Repair after the clock tree rebuilt logic onto the net of
``core_req1_valid`` and left the port without the buffer that the clock
tree stage had put there. The flow now keeps each net between a port and
its lone buffer from that stage on (commit 7c6c21f).

IR drop. The drop is far over the 3% limit on both rails. The cell voltages
fall in steps between regions, from about 0.695 V near the feed points to
about 0.60 V, which points at parts of the grid that reach the M7 straps
through few vias rather than at the load. The grid changes of DR-26 (78 nm
cut pitch on the stacks, strap vias left out where a stack cuts) are the
first suspects. The cause was not found, and the item is open.

DRC. Beyond the rules that stock blocks break, 144 markers of M5.W.3 lie
near x = 249.5 um. Their source (router or grid) was not traced, and the
item is open.

Constraints. The shift constraints of this run cut checks at the scan
flops' D pins and bounded the resets by 10 ns in shift mode. The early
sign-off of the clean-clone CI run rejected both (DR-29), so the committed
constraints keep those checks, and the committed flow (run hb8-final2)
repairs the shift mode instead. This run's timing is therefore not the
timing of the committed flow. The sdc, constrained and exceptions checks of
this run failed on those constraints (a 10 ns bound over the 952 ps limit,
409 ports with hold cut, and a cut whose reason stood too far from it). The
early sign-off of the committed constraints passes all three in CI.

Sign-off's slack and electrical checks of run hb8-final2 (``--only
slack,electrical,clocks``) pass electrical, 13 of 13, and miss hold. Its
clocks check was stopped unfinished after an hour and gave no verdict.

.. code-block:: text

   fail hold/func/FF: -0.003797 ns, u_stage_a.u_halt.g_bank[0].u_bank.g_row[5].g_way[2].halt_q[2]$_DFF_P_/QN
        to u_stage_a.u_halt.g_bank[1].u_bank.g_row[12].g_way[0].halt_q[1]$_DFF_P_/SI;
        13 of 43711 endpoints miss, by 0.02316 ns in all
   fail hold/shift/FF: the same path and count

The whole run took 106 minutes on 6 cores. Not run on run hb8-final2: the
whole sign-off, so its IR drop and DRC are taken from run hb8-final, whose
grid and macro placement are the same.
