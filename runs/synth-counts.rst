Synthesis counts at five halt-bit sizes
=======================================

The first full synthesis was run at 2, 6 and 8 halt bits, the sizes the plan
names, and at 4 and 5 to place the choice. Each run took the RTL at commit
703b120 with the synthesis script of commit 32ceeb4, the SS LVT and SLVT
libraries and 8 threads (``make BUILD=... HALT_BITS=N synth``). Each took 44
to 65 s and about 1 GB. Counts are from the cell-count script on the netlist
and exclude the 20 macros.

.. list-table::
   :header-rows: 1

   * - HALT_BITS
     - standard cells
     - flops
     - SLVT share
   * - 2
     - 72,542
     - 13,802
     - 9.6%
   * - 4
     - 82,358
     - 15,852
     - 12.2%
   * - 5
     - 86,803
     - 16,877
     - 10.1%
   * - 6
     - 90,002
     - 17,902
     - 8.6%
   * - 8
     - 100,099
     - 19,952
     - 10.5%

Each halt bit adds about 4,400 cells (1,024 flops and the two read trees), so
the cut from 8 to 2 bits is 27% and the cut from 6 to 2 bits is 19%, not a
third. The plan's size of about 84,000 cells lies between 4 and 5 bits. An
earlier RTL (commit af0d660) gave 81,378 and 85,250 cells at 4 and 5 bits, so
the choice moves with the RTL and is settled on the count at RTL freeze.

Timing of the synthesized netlist at SS with ideal clocks and no wires, from
the timer on the HALT_BITS 6 netlist: the worst clk path was the request
queue insert from ``core_req0_valid`` (-48 ps, -144 ps at af0d660), stage A
from the operands to the tag enables arrived at 755 ps (+151 ps) and stage T
from the tag macro to the way select at 711 ps (+194 ps). Wires and skew are
not in these figures.
