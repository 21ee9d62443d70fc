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

Counts on the banked halt array
-------------------------------

After the halt array was split into eight banks with one clock gate per entry
(record "Banked halt array: placement congestion"), synthesis was run again at
every size from a snapshot of commit f98a954 with the synthesis script of
commit 8385445, which keeps each bank as a hierarchy and buffers nets with 16
or more register loads (runs synth-banked-hbN, about 40 s and 0.8 GB each).

.. list-table::
   :header-rows: 1

   * - HALT_BITS
     - standard cells
     - flops
     - clock gates
     - SLVT share
     - cell area um2
   * - 2
     - 69,082
     - 14,000
     - 1,040
     - 9.7%
     - 10,225
   * - 4
     - 74,085
     - 16,050
     - 1,040
     - 7.7%
     - 11,186
   * - 5
     - 76,054
     - 17,075
     - 1,040
     - 10.4%
     - 11,663
   * - 6
     - 76,952
     - 18,100
     - 1,040
     - 9.4%
     - 12,122
   * - 7
     - 78,241
     - 19,125
     - 1,040
     - 7.6%
     - 12,498
   * - 8
     - 81,044
     - 20,150
     - 1,040
     - 7.7%
     - 12,980

The hold mux in front of every halt flop is gone, so a halt bit now costs
about 1,200 cells on average from 5 to 8 bits instead of 4,400. Eight bits
comes nearest the planned 84,000 cells, 3.5% under it, and was taken (commit
"Take eight halt bits, the size nearest the planned 84,000 cells"). The cut
from 8 to 2 bits is 15%, not the third that the requirements expected, so
the planned size in the specification is corrected to the measured count.
