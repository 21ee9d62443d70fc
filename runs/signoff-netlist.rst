Netlist checks of run hb8-route
===============================

The sign-off checks that read only the RTL and the netlists were run on the
synthesized netlist of HALT_BITS 8 (RTL commit 266a2c8) and on the routed
layout of run hb8-route (flow commit 80770ba), each in a folder of its own.
The configuration first had no crossing, allowance or feed point entries. The
entries were added from the interface document and the specification, and
each check was run again.

.. list-table::
   :header-rows: 1

   * - check
     - before the entries
     - with the entries
   * - crossings, placed netlist
     - fail, 53 crossings unlisted
     - pass, 53 crossings under 7 entries
   * - crossings, routed netlist
     - not run
     - fail, 1 synchronizer (see below)
   * - structure
     - fail on 1 latch, 1 constant output, 30 unread inputs and 8 scan outputs
     - fail on the 8 scan outputs alone
   * - RTL against the routed netlist
     - fail, 84 of 20,164 registers differ
     - pass, 20,132 of 20,150 registers proved, the other 18 without a difference in 64 random runs
   * - equivalence, routed against synthesized
     - pass, 20,150 of 20,150 registers, 353 of 353 outputs
     - pass
   * - gate-level bench, synthesized and routed
     - pass, 24 of 24 items from three random starts and all ones
     - pass
   * - coverage
     - pass, lines 99.489%, branches 98.913%
     - pass
   * - size
     - pass, 80,743 logic cells
     - pass
   * - supply grid with the feed points
     - not run
     - pass, both nets fed

The workload run on the routed netlist gives 2.000 accesses a cycle, 1.001
stores a cycle for the new-quarter stream and a largest load latency of 5
cycles, as on the RTL.

Scan outputs driven twice
-------------------------

Synthesis drives each ``scan_out`` bit from the low tie through a buffer of
its own. The scan stitch moves the port onto the last flop of its chain and
removes a tie cell only where it sits on the port's net, so each buffer
stays and drives a dangling net that still carries the port's name. The
netlist written from that layout has two drivers on every scan output::

    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers":
    scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

With the eight buffers removed from a copy of the placed layout the check
passes, 7 of 7. The equivalence run against the RTL also refuses the routed
netlist for the second driver, and proves it equal once the buffers are
gone. The stitch must remove the buffers behind the port with the tie. Until
then the item is listed in ``signoff/pending``.

Synchronizer at the head of chain 0
-----------------------------------

The 120 ``pclk`` flops at the head of chain 0 are ordered by distance from
the scan input. In the placement of run hb8-route the order ends on
``u_link_reset.u_clk_up.first_q``, whose output then feeds the lockup latch
as well as its second stage::

    fail synchroniser/u_link_reset.u_clk_reset.second_q: ... stage 1 of 2
    (u_link_reset.u_clk_up.first_q) must feed one flip-flop of its own clock and
    nothing else, and feeds scan_lockup_0, u_link_reset.u_clk_up.second_q

The stitch keeps first stages off the chain ends, but not off the end of the
head, and its search for first stages looked three gates back, which misses
the two link synchronizers behind their scan bypass and reset gate (39 of 41
found). A copy of the stitch that looks five gates back and applies the same
rule to the head finds 41 and feeds the latch from the second stage, and the
crossing check then passes on that placement. The item is listed in
``signoff/pending`` until the stitch is changed.

Registers of the write-back buffer
----------------------------------

``line_q`` in ``writeback_buffer`` is an unpacked array of two ``[39:6]``
words. Synthesis names its bits by the declared index (``line_q[0][6]`` to
``[39]``), while the sign-off check reads the array as a memory and names the
bits from 0. Registers paired by name therefore lie six bits apart::

    fail registers: 84 of 20164 registers' next states differ from the RTL:
    u_miss_unit.l2_req_line[10], u_miss_unit.l2_req_line[11], ... and 79 more
    note: 13 registers of the final netlist have no partner: scan_lockup_0,
    u_writeback.line_q[0][34], ...

Of the 84, 56 are ``line_q`` bits 6 to 33 and 22 are bits of
``u_miss_unit.l2_req_line``, which loads ``line_q`` and differs only through
the wrong pairing. The equivalence run, which does not pair registers by
name, proves the routed netlist equal to the RTL. The array's registers are
listed under ``[[retimed]]``, so that what they feed rests on the check's
random runs. The check then passes, with 18 of 63,207 compare points left to
64 random runs of 20,000 cycles, which found no difference.

Not run
-------

Timing, power, static IR drop, routing, DRC and LVS were left to the whole
sign-off run. Mutants were not run again. The shift mode is not searched by
the crossing check, so its reset entry is listed and not verified.
