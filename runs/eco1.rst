ECO 1: the error log keeps an uncorrectable event
=================================================

ECO 1 is the block's first change after release 1.0. In 1.0 every delivered
error event replaced ERR_LOG, so a correctable event that followed an
uncorrectable one erased it, and software could no longer tell that a line
had been lost. Now an uncorrectable event is kept until ERR_LOG is cleared or
pclk is reset, and the events delivered meanwhile are counted in ERR_MISSED
(PAGOSA-L1D interface, section Error log). The change is made as a block
owner makes a late change: as an ECO on the routed, hold-repaired database
of release 1.0, with rtl/, constraints/ and the 1.0 flow untouched, so that
make still rebuilds 1.0 byte for byte. The same ECO raises the hold margin at
FF, which was +0.8 ps in 1.0.

Patch
-----

The RTL change is eco/eco1_rtl.patch (one signal, ``keep_log``, and a carry
into the missed count); the bench's changes are eco/eco1_tb.patch. make
eco1-src applies both to copies of rtl/ and tb/ under build/eco1/src.
No register is added: ERR_LOG[31] and [16] already say that an
uncorrectable event is held.

rtl/ is locked as released in 1.0. The ECO is built by make in steps:

* ``make eco1`` synthesizes the patched RTL, copies the cones of the 31
  changed registers into the routed 1.0 database (84 cells added, 81
  removed, no cell moved), repairs slews at SS alone and hold at FF alone
  against sign-off's port references, and routes each change
  incrementally.
* ``make eco1-backend`` writes the ECO's GDS and views into build/eco1.
* ``make eco1-checks`` runs the project's own checks on them, with the
  comparison of the ECO's abstract and timing models against 1.0's.

signoff/pagosa_l1d_eco1.toml is the ECO's sign-off configuration, with a
frozen table that starts from the 1.0 database, and the ECO's own goals
(section Goals). The testbench's part of the ECO is in the run record ECO
1 testbench.

No tool computes a functional patch, so flow/eco1_patch.py compares the
netlist synthesized from the 1.0 RTL with the one synthesized from the
patched RTL. Register, port and macro names match between the two, gate and
net names do not, so every net gets a key from its driver's function and the
keys of its inputs. The 31 registers whose next state the patch changes
(``u_apb.log_valid_q``, ``log_info_q[13:0]``, ``missed_q[15:0]``) get the
new netlist's cone of their D input. A gate of that cone whose key exists in
the 1.0 netlist, and whose instance is still in the routed database, is
taken from the database (77 cone inputs); the rest is added. 24 other
registers of ``u_apb`` (``prdata`` and ``way_mask``) have cones that the new
synthesis built differently from the same logic; they are reported and left
as they are, and the equivalence checks below prove the result.

.. list-table::
   :header-rows: 1

   * - step (make eco1, run eco1-b)
     - cells added
     - cells removed
     - result
   * - patch: the new cones, dead gates swept
     - 84
     - 81
     - 116 fill cells taken, 220 nets routed again, 0 router violations
   * - slews and loads at SS alone
     - 2
     - 0
     - one slew miss (0.362 ns on a 38 um net from a FAx1) cured
   * - hold at FF alone, functional mode
     - 167
     - 0
     - -0.59 to +7.08 ps in the layout's timer, one round
   * - hold at FF alone, shift mode
     - 0
     - 0
     - +7.08 ps at the start, no round

New cells go to the mean position of the cells they connect to, then to the
nearest run of free sites in the rows: only the fill cells under each new
cell are removed, nothing else moves, and filler fills the gaps that are
left. Objects are found by name, never by typed coordinates.

Hold at FF
----------

Sign-off times one corner a session, and the port budgets count from the
register whose clock arrival lies nearest the mean (the sign-off command's
procedure that the constraints call). That pick is fragile: on the 1.0 layout
this timer's extraction moved the mean by 1.2 ps, and the register it picked
(``u_queue.entry_base[2][2]``) arrives 6 ps later at FF, on its early edge,
than sign-off's (``g_bank[4]`` row 31 way 3 ``valid_q``). The L2 refill
data inputs therefore read +8.3 ps here and +0.8 ps at sign-off.

The repair session of ECO 1 reads the fast libraries alone, this timer's
extraction, and then the constraints with sign-off's port references of
release 1.0 (flow/eco1_reference.tcl, set in flow/eco1.mk). With those
references the gap to sign-off is that of the extraction alone. make
eco1-gap measured it on the 1.0 layout against sign-off's slack run slack10
(run gap-2):

.. list-table::
   :header-rows: 1

   * - ends read under, ps
     - port references
     - ends
     - gap, median
     - gap, largest
   * - 8
     - this timer's own pick
     - 235
     - 1.18
     - 2.92
   * - 10
     - this timer's own pick
     - 543
     - 1.14
     - 7.49 (``l2_rfl_data[42]``)
   * - 10
     - sign-off's
     - 583
     - 1.13
     - 2.92
   * - 15
     - sign-off's
     - 3,087
     - 0.92
     - 3.61

The hold target is therefore 4 ps, the ECO's goal, plus 3 ps. The repair
may only add buffers (every cell in place is held at its size), aims 0.5 ps
past the target, and keeps nothing in hand at ends that meet it.

The patch's own detailed route cost hold before any repair: it moved the
clock leaf net ``clkbuf_leaf_12_clk`` (47.19 to 46.10 fF), and the clock
gate of ``g_bank[7]`` row 30 way 3 got its edge 5.4 ps later, so a scan hop
there fell from +5.8 to +0.7 ps in this timer. The round of repair after the
route covers such moves, as design-review finding ECO-04 asks.

Goals
-----

The ECO configuration's goals were set from the patch's size before the
whole sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - reason
   * - cells_added
     - at most 400
     - 84 cells of the new cones, a few design-rule buffers, and hold buffers: run eco1-a needed 169 for a 7 ps target
   * - cells_removed
     - at most 100
     - the 81 gates of the old cones, with room for a resynthesis that frees a few more
   * - cells_moved
     - 0
     - no cell of 1.0 moves
   * - nets_rerouted
     - at most 1,200
     - 220 nets of the patch, two for each added buffer, and the neighbours that the router moves (761 in run eco1-a)
   * - hold_slack_ns
     - at least 0.004
     - 4 ps at every corner, outside the extraction's noise

Runs
----

Run eco1-a was the first ECO layout, without the repair of slews and loads.
Sign-off's slack, electrical, frozen and goal checks on it gave hold +4.74 ps
at FF, setup +26.8 ps, and frozen 7 of 7, but electrical failed on one pin:
``eco1_cell_62/A2`` at 0.362 ns against 0.32 ns at SS, on a 38 um net from a
full adder that the patch placed near its sources. The flow's hold session
at FF could not see it, so a session at SS alone now repairs slews and loads
first, with 10% in hand.

Run eco1-b is the committed flow. Sign-off's structure, frozen, equiv,
electrical, slack and rtl checks passed on it (``--only``, 15 minutes):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run final-2)
     - ECO 1 (run eco1-b)
   * - setup, func, SS / TT / FF
     - +26.8 / +154.1 / +207.6 ps
     - +26.8 / +160.6 / +207.5 ps
   * - hold, both modes, SS / TT / FF
     - +13.1 / +9.9 / +0.8 ps
     - +13.1 / +12.4 / +4.7 ps
   * - worst hold end at FF
     - ``l2_rfl_data[42]`` to ``u_refill.line_data[42]``
     - a halt-bank scan hop (``g_bank[6]`` row 6 way 1); the worst L2 refill end is at +6.2 ps
   * - cells added / removed / resized / moved
     - n/a
     - 253 / 81 / 0 / 0
   * - nets rerouted
     - n/a
     - 783
   * - layout's timer, all scenes
     - setup +12.3, hold +5.0 ps
     - setup +12.3, hold +7.1 ps

Sign-off picked other port references on the ECO layout
(``g_bank[4]`` row 20 way 3 ``halt_q[3]`` and ``u_apb.prdata[0]``), whose
arrivals lie within 0.1 ps of those of 1.0's. The worst ends at FF are now
scan hops between halt flops, which this timer read at +7.1 ps: a gap of
2.3 ps, inside the 3 ps allowed.

The ECO's own checks (make eco1-checks) passed on run eco1-b: scan shift
through every chain, four-state reset on the patched synthesized netlist and
the ECO netlist, GDS layers, strap share, the slack and router-violation
checks, the equivalence of the ECO netlist with the patched RTL, the views
and their checks, and the comparison of the views with 1.0's.

Run eco1-final
--------------

Run eco1-final is the whole sign-off of the ECO configuration, ``signoff run
signoff/pagosa_l1d_eco1.toml --record -j 6``, on the build of run eco1-b
(routed DEF byte-identical) with the final bench patch, from a checkout
beside the locked copy, after ``make eco1-backend``. The flow and patches
are those of commit 2d2777b, and ``make eco1-checks`` passed on the same
layout in run eco1-b. It took 61 minutes while CI run ci9 shared the
machine for its first 16, and ended in SIGNOFF PASS. Its figures went into
runs/signoff.csv under ``pagosa_l1d_eco1``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 646 s
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed, 1030 s
   PASS  equiv        6 of 6 items passed, 1035 s
   PASS  electrical   13 of 13 items passed, 1264 s
   PASS  slack        42 of 42 items passed, 1273 s
   PASS  rtl          7 of 7 items passed, 1662 s
   PASS  ir           2 of 2 items passed, 2489 s
   PASS  gatesim      24 of 24 items passed, 2767 s
   PASS  drc          3 of 3 items passed, 3325 s
           note: 237740 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3620 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS pagosa_l1d_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals run eco1-b's: setup +26.8 / +160.6 / +207.5 ps and hold
+13.1 / +12.4 / +4.7 ps at SS / TT / FF, 253 cells added, 81 removed, none
moved, 783 nets rerouted. The static drop is 2.63% on VDD (18.4 mV) and
2.61% on VSS at 92.9 mW, as in 1.0; coverage 99.66% of lines and 99.35% of
branches; mutants 93.3% and 85.0%; 24 of 24 gate-level runs on the ECO
netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run final-2)
     - ECO 1 (run eco1-final)
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS: 29 checks passed (lock 2 of 2 included), 5 not applicable (antenna, rebuilt, levels, faults, record, whose figures the run wrote), pending list empty
   * - setup at SS, TT, FF (func)
     - +26.8, +154.1, +207.6 ps
     - +26.8, +160.6, +207.5 ps
   * - hold at SS, TT, FF (both modes)
     - +13.1, +9.9, +0.8 ps
     - +13.1, +12.4, +4.7 ps
   * - cells added, removed, moved
     -
     - 253, 81, 0 (goals: at most 400, 100, 0)
   * - nets rerouted
     -
     - 783 (goal: at most 1,200)
   * - abstract
     - 814 signal pins
     - footprint and pins equal 1.0's
   * - coverage
     - lines 99.66%, branches 99.13%
     - lines 99.66%, branches 99.35%
   * - mutants
     - 93.3% and 85.0%
     - 93.3% and 85.0%
   * - static IR drop
     - VDD 2.63%, VSS 2.61%
     - VDD 2.63%, VSS 2.61%, at 92.9 mW
   * - DRC, router violations
     - 0, 0
     - 0 (237,740 stock-rule markers in the same 129 windows), 0

Release 1.1
-----------

Run eco1-clean is ``make signoff`` on a clean clone of commit 5033413,
beside the locked copy, with an empty build folder and an empty pending
list. It rebuilt release 1.0 from the RTL to GDS and views, ran the whole
sign-off of the 1.0 configuration and the own checks of its layout, then
applied the patches, ran the ECO stage, wrote the ECO's GDS and views, ran
the whole sign-off of the ECO configuration and ``make eco1-checks``. It
took 122 min 25 s and ended with ``make signoff: every step passed``. The
mutant runs of another checkout's bench (3 jobs) shared the machine for its
first 2 hours.

.. code-block:: text

   SIGNOFF PASS pagosa_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pagosa_l1d_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco1-checks: every step passed
   make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - part of run eco1-clean
     - time
   * - 1.0 synthesis to GDS and views
     - 9 min
   * - 1.0 whole sign-off, lock compared (2 of 2)
     - 49 min 12 s
   * - 1.0 own checks and view checks, ECO stage, ECO GDS and views
     - 5 min 30 s
   * - ECO whole sign-off
     - 55 min 32 s
   * - ECO own checks
     - 3 min 42 s

The routed DEF of 1.0 equals that of the working build of runs slack10 and
eco1-final byte for byte (sha256 b32f7785...), and so does the ECO's routed
DEF that of runs eco1-b and eco1-final (2c32d7c4...). Every figure of the
ECO sign-off's report equals run eco1-final's except the simulator's run
time (20.5 s against 18.5 s). Both sign-offs ran with ``--record`` and
wrote their rows of runs/signoff.csv again unchanged (the clone's working
tree was clean after the run), so the 1.0 figures that the file records
are those of run final-2. The build folder held 18 GB.

Run release-1.1 is ``signoff run signoff/pagosa_l1d_eco1.toml --release -j
6 --out build/signoff/eco1_release`` on the same clone and build, right
after run eco1-clean. It took 53 min 17 s, and ended in SIGNOFF PASS with
lock and record compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 504 s
   PASS  bench        16 of 16 items passed, 671 s
   PASS  slack        42 of 42 items passed, 859 s
   PASS  ir           2 of 2 items passed, 2319 s
   PASS  gatesim      24 of 24 items passed, 2587 s
   PASS  drc          3 of 3 items passed, 2985 s
   PASS  mutants      2 of 2 items passed, 3167 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pagosa_l1d_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars allow no open item, and the pending list is empty. Every
figure of its report equals that of the ECO sign-off in run eco1-clean
except the simulator's run time (20.4 s), and the record check found all 20
figures of runs/signoff.csv within their bounds. Release 1.1 is therefore
commit 5033413, with the figures of run eco1-final.

Views
-----

The LEF's footprint and its 816 pins equal release 1.0's
(scripts/compare_lef.py, which rejects a pin moved by one track). The
timing models differ from 1.0's in 175, 153 and 133 of 3,128 tables at SS,
TT and FF by more than 0.5 ps (scripts/compare_liberty.py; each corner's
list is build/eco1/views/changed_arcs.txt):

.. list-table::
   :header-rows: 1

   * - arcs
     - change at SS
     - cause
   * - setup of ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, and the minimum period of ``pclk``
     - up to +283 ps (``apb_psel``, 1,006 to 1,288 ps, against a 5 ns budget); pclk 1,137 to 1,377 ps against 10 ns
     - the clear decode now also feeds the keep logic and the carry of the missed count
   * - hold and setup of ``l2_rfl_data``
     - hold down by up to 29.6 ps (``l2_rfl_data[15]``, 225 to 195 ps), setup up by up to 46.5 ps (-129 to -83 ps against a 475 ps budget)
     - hold buffers of the ECO on those inputs, so the top needs less hold
   * - clock to ``core_ret1_data``
     - up to -7.4 ps (``core_ret1_data[32]``, 611 to 604 ps)
     - clock or data wires that the router moved beside new cells
   * - clock to ``apb_prdata`` and ``scan_out[1]``, and ``core_req`` inputs
     - under 1 ps
     - neighbouring wires that the router moved

What failed on the way
----------------------

* The first repair call at FF added 2,430 buffers and resized 1,128 cells,
  because its default keeps margin in hand at every end; it is now limited
  to the ends under the target. Resized input buffers grew over their
  neighbours: every cell in place is now held at its size.
* A repair of slews on placement estimates, in the patch stage, found
  nothing to repair; the miss was found only on extracted wires, which is
  where the repair now runs.
