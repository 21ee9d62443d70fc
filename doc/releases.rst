====================
PAGOSA-L1D releases
====================

A release of PAGOSA-L1D is a commit whose clean checkout ``make signoff``
rebuilds from the RTL to GDS and the hand-off views and signs off, followed
by the sign-off command's release run (``--release``) on the same build,
which allows no open item and compares the lock and the recorded figures.
Every release stays buildable from the same checkout.

.. list-table::
   :header-rows: 1
   :widths: 10 12 28 50

   * - release
     - commit
     - runs
     - content
   * - 1.0
     - c995d94
     - final-2, release-1
     - the frozen RTL of commit ed12c23 at ``HALT_BITS`` 8, signed off
   * - 1.1
     - 5033413
     - eco1-clean, release-1.1, with the figures of eco1-final
     - ECO 1 on the routed database of 1.0: the error-log rule of the PAGOSA-L1D interface, section Error log, and hold at FF raised
   * - 1.2
     - 7e8de83
     - grade-clean, release-1.2, with the figures of grade-so3
     - the 1150 MHz grade: release 1.1's RTL built again from synthesis with ``clk`` at 869 ps on 1.1's die, pins and grid; 1.0 and 1.1 rebuilt byte for byte beside it

RTL freeze
==========

The RTL is frozen at commit ed12c23 (``HALT_BITS`` 8). The frozen netlist
gives a die of 276.075 by 220.860 um (1.25 to 1) at 66.08% utilization
before timing repair, as the floorplan and scan check (``make
layout-check``) measured it in run hb8-final. After the freeze an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

Release 1.0
===========

Release 1.0 is commit c995d94. Run final-2 is ``make signoff`` on a clean
checkout of that commit with an empty pending list. It rebuilt the design
from the RTL and ran the whole sign-off (``signoff run
signoff/pagosa_l1d.toml --record -j 6``), the project's own checks and the
checks of the hand-off views. The sign-off ended in SIGNOFF PASS, and every
own check and view check passed (run record Whole sign-off of run final-2,
figures in ``runs/signoff.csv``). Run final-1 (commit ac89c26) built the
same layout and gave the same figures. The static drop, the M5.W.3 markers
and hold at FF, which earlier runs missed, were fixed at their causes (run
records Whole sign-off of run final-1, Supply grid: static IR drop and the
M5.W.3 markers, and Hold at FF after the ECO stage).

Run release-1 released the same build (``signoff run
signoff/pagosa_l1d.toml --release``): SIGNOFF PASS, 29 checks passed, lock
and record compared, nothing open. Every figure in the table below was
compared with that run's report and with the output of ``make signoff``,
and none differs (run record Whole sign-off of run final-2, section Figures
compared with the README). Figures on paths through the SRAMs are
estimates, because the macros have typical timing views only.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - target
     - specification
     - measured in run final-2
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS: 27 checks passed, 7 not applicable (lock, frozen, antenna, rebuilt, levels, faults, record), pending list empty. Lock was not applicable because the build's clone did not stand beside the locked copy, and run release-1 compared it (2 of 2 passed).
   * - clock
     - 952 ps at SS with OCV and uncertainty
     - setup +26.8 ps (func) and +240.2 ps (shift) at SS, +154.1 and +207.6 ps at TT and FF (func)
   * - hold
     - met at every corner
     - +13.1, +9.9 and +0.8 ps at SS, TT and FF, both modes
   * - stage A in one cycle
     - add, halt read and compare end at the enable flops
     - within the setup slack above
   * - accesses a cycle
     - at least 1.98
     - 2.000
   * - load latency
     - at most 5 cycles
     - 5
   * - store stream
     - one new quarter a cycle
     - 1.001
   * - size
     - about 84,000 cells, ``HALT_BITS`` 2 to 8
     - 82,268 standard cells synthesized at ``HALT_BITS`` 8
   * - SLVT share
     - at most 32% of instances
     - 9.5% synthesized, 14.2% placed
   * - utilization
     - 66% at the start
     - 66.08% before repair, 68.05% placed, 71.0% routed
   * - outline
     - 1.25 to 1, the frozen die
     - 276.075 x 220.860 um (60,974 um2)
   * - scan
     - 8 chains within 10%
     - 8 chains of 2,517 to 2,518 flops, shifted through in simulation
   * - SRAM clock lead
     - about 50 ps
     - 53.3 ps SS, 40.7 ps TT, 34.3 ps FF (the layout's timer)
   * - strap share
     - at most 30% of M6 and M7 tracks
     - M6 29.7%, M7 29.3%
   * - static IR drop
     - at most 3% a rail
     - VDD 2.63% (18.4 mV), VSS 2.61% (18.3 mV), at 92.9 mW
   * - DRC
     - no class of error beyond a stock block's
     - 0 markers outside the stock rules, in the sample that the drc check judges (129 of 644 windows a draw). Markers of the stock rules are not judged: 237,736 in this draw. A second draw (``--seed 2``, run drc-seed2) also gave 0, with 230,870 stock-rule markers.
   * - router violations
     - none
     - 0
   * - GDS
     - no M8, M9 or their vias
     - none
   * - coverage
     - 90% of lines and branches
     - lines 99.66%, branches 99.13%
   * - mutants
     - the locked bars
     - 93.3% and 85.0% caught

At release 1.0 the specification and interface, the RTL at full size, the
testbench with its reference model, the two protocol models (``make
model``), the constraints of both modes, synthesis, and the flow through
placement, clock trees, routing, the ECO stage on the routed database, the
GDS and the hand-off views were closed. All twelve testbench runs pass in
the sign-off's bench check, on the RTL and on the synthesized and routed
netlists. The exceptions of the constraints are counted in the run record
Timing exceptions of the committed constraints.

The commits after c995d94 add records, documents and a diagnosis target
(``make timing-gap``) that no build or sign-off step reads.

Release 1.1
===========

Release 1.1 is commit 5033413, which carries ECO 1. The RTL and testbench
changes are patches on a copy of release 1.0's sources, and the layout is an
ECO on its routed, hold-repaired database, so ``rtl/``, ``constraints/`` and
the 1.0 flow are untouched and ``make`` still rebuilds 1.0 (run record ECO
1: the error log keeps an uncorrectable event).

Run eco1-clean is ``make signoff`` on a clean checkout of the commit beside
the locked copy. It took 122 min 25 s and ended with ``make signoff: every
step passed``: SIGNOFF PASS for both configurations, with lock compared, and
every own check of both layouts. Run release-1.1 released the same build
(``signoff run signoff/pagosa_l1d_eco1.toml --release``) in 53 min 17 s:
SIGNOFF PASS, 30 checks passed, lock and record compared, nothing open. Its
routed DEFs equal those of runs eco1-final and slack10 byte for byte, and
every figure of the release report equals run eco1-final's except the
simulator's run time (run record ECO 1, section Release 1.1).

Since 1.0 the release changes the error log's rule and raises hold at FF
from +0.8 to +4.7 ps, with 253 cells added, 81 removed and none moved. Its
abstract keeps 1.0's footprint and pins, and its timing models differ on the
APB ports and the L2 refill inputs. Release 1.0's figures above still stand
for 1.0.

The commits after 5033413 add bench cases for the survivors of a second
mutant draw (runs eco1-seed2b and eco1-bench-s2, and on the ECO netlist run
eco1-gatesim-s2, 24 of 24 passed), a default for ``FLOW_HOME``, and records.
They change no RTL, constraint or flow script, and release 1.1's layout and
views stay as built.

Release 1.2
===========

Release 1.2 is commit 7e8de83, which adds the 1150 MHz grade beside
releases 1.0 and 1.1. The grade is release 1.1's RTL and bench (the
patched sources that ``make eco1-src`` writes) built again from synthesis
with ``clk`` at 869 ps, on release 1.1's die, pins, macro places and supply
grid, with a grid option and repair stage of its own (run record 1150 MHz
grade). The released constraints, flow inputs and stamps of 1.0 and 1.1 are
unchanged, and their routed DEFs are rebuilt byte for byte.

Run grade-clean is ``make signoff`` on a clean checkout of the commit beside
the locked copy, with an empty build folder and an empty pending list. It
took 171 min 52 s and ended with ``make signoff: every step passed``:
SIGNOFF PASS for all three configurations (28, 29 and 29 checks passed,
lock compared in each), every own check and view check of the three
layouts, and the rebuilt routed DEFs of 1.0 and 1.1 equal to the released
ones by checksum. The grade's routed DEF equals that of run grade-a7 (sha256
86522f6c...), and every figure of the grade's sign-off report equals run
grade-so3's except run times. Run release-1.2 released the same build
(``signoff run signoff/pagosa_l1d_1150.toml --release``) in 64 min 43 s:
SIGNOFF PASS, 30 checks passed, lock and record compared, nothing open;
every figure of its report equals grade-so3's except the simulator's run
time. Its figures are those of run grade-so3, in the README's
table and in the run record 1150 MHz grade, section Release 1.2.

Since 1.1 the release adds the grade: setup +19.3 ps at SS at 869 ps, hold
+2.2 ps at FF, static drop 2.95% of VDD at 103.7 mW, SLVT at 23.6% of the
routed netlist, with release 1.1's footprint and 816 pins. Its timing
models, power and clock arrivals differ from 1.1's as the integration notes
give them (section 1150 MHz grade). Releases 1.0's and 1.1's figures above
still stand for them.

The commits after 7e8de83 add probe grade-p2 (``flow/1150/probe_hold_gap.tcl``
and ``scripts/hold_gap_split.py``, which no build or sign-off step reads)
and records.

Faults of releases 1.0 to 1.2
=============================

Tests at the ports found three faults that releases 1.0 to 1.2 share, and
ECO 2 repairs them (run record ECO 2):

- A way-enable change whose sweep is cut by ``presetn`` is lost. Once
  STATUS reads 1111 after the reset, lookup and allocation still use the
  mask of the cut change, so a set keeps fewer lines than STATUS shows.
- A stream in which every store is the first to a clean line runs slower
  than one cycle lost for each dirty-bit write: 256 such pairs took 620
  cycles at ``HALT_BITS`` 8 and 974 at ``HALT_BITS`` 2, against 512.
- Stores that keep one quarter number drain at about half rate, so a
  stream of such stores that each need a new entry takes 1.93 cycles a
  store, and pairs with loads reach 1.02 accesses a cycle.

The bound of one ``clk`` period on the assertion of a reset at the ready
and valid gates was not timed by the layout in ``func``. On the released
layouts, timed since with the clear arcs on, every gate meets it, with at
least 460.0 ps of slack at 952 ps and 393.4 ps at 869 ps (run reset-1).

ECO 2 is not released. Since commit 98515fc, CI and ``make signoff`` build
ECO 2 alone, its block and grade, and releases 1.0 to 1.2 are built and
signed off at release 1.2's commit 7e8de83 (run record ECO 2).

Continuous integration
======================

CI passed on a clean clone in 17 min 28 s (run ci7) and in 19 min 43 s (run
ci8, of commit eb810e5). With the ECO 1 steps it passed in 16 min 17 s (run
ci9, of commit 2d2777b), and in 13 min 54 s with the environment cleared to
``PATH`` and ``HOME`` (run ci10b, of commit 8c79ecc).
