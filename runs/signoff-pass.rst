Whole sign-off of run final-2
=============================

Run final-2 is ``make signoff`` on a clean clone of commit c995d94, with its
build folder empty and the pending list empty. It rebuilt the design from
the frozen RTL (ed12c23) through synthesis, placement, clock trees,
routing, the ECO, the GDS and the hand-off views, then ran the whole
sign-off (``signoff run signoff/pagosa_l1d.toml --record -j 6``, 94 min),
the project's own checks and the checks of the hand-off views. ``make
signoff`` took 119 min 3 s and ended with ``make signoff: every step
passed``. It was the only whole run on the machine; a 4-thread run of
sign-off's slack and electrical checks on another build (eco-hold8,
runs/hold-eco.rst) shared the machine for its first 34 minutes.

Commit c995d94 differs from ac89c26, the commit of run final-1, in the
pending list and in records and documents only. The routed DEF of run
final-2 is byte for byte that of run final-1 (``cmp`` on
``7_route.def``), the GDS differs only in its time stamp, and every figure
of the sign-off's report equals final-1's except the simulator's run time.
``--record`` wrote runs/signoff.csv again, unchanged.

Verdict
-------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3321 s
           note: static, with ideal supplies: VDD at the 30 points of power.sources; VSS at the 30 points of power.sources
   PASS  drc          3 of 3 items passed, 4938 s
           note: the deck ran on 129 of the die's 644 windows; --seed draws others
           note: 237736 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5398 s
   PASS  exceptions   3 of 3 items passed, 5661 s
   PASS  clocks       16 of 16 items passed, 5662 s
   PASS  constrained  19 of 19 items passed, 5662 s
   PASS  sdc          23 of 23 items passed, 5663 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pagosa_l1d: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock reads N/A in this run because the clone stood where no locked copy lay
beside it; the release run below, made from the same clone moved beside
it, compares it.

Figures
-------

The same as run final-1 (runs/signoff-closure.rst), since the layout is
the same: setup +26.8, +154.1 and +207.6 ps (func) and +240.2, +439.9 and
+531.7 ps (shift) at SS, TT and FF; hold +13.1, +9.9 and +0.8 ps in both
modes; static drop 18.4 mV (2.63%) on VDD and 18.3 mV (2.61%) on VSS at
92.9 mW; 0 DRC markers outside the stock rules on 129 of 644 windows; 0
router violations; 82,268 cells synthesized, 106,089 placed at 71.0%;
14 exceptions covering 7,954 of 88,174 endpoints; coverage 99.66% of lines
and 99.13% of branches; mutants 93.3% and 85.0%; bench 16 of 16 and
gate-level bench 24 of 24.

The own checks passed as in final-1: scan shift through all eight chains,
four-state reset on both netlists, no shape on V7 to V9, straps at 29.7% of
M6 and 29.3% of M7, the floorplan and scan check, the routed slack in the
layout's timer (+12.3 ps setup, +5.0 ps hold), 0 router violations, the
equivalence of the routed netlist with the RTL, and the hand-off views (814
pins on their sides and layers, arcs at all 360 outputs and checks at all
417 used inputs at SS, TT and FF, all 20,142 scan flops loaded as
described), each check with its bad input rejected.

Weak margins
------------

The same as in run final-1: hold at FF +0.8 ps (its cause is traced in
runs/hold-eco.rst, runs gap-1 and eco-hold8; a session of the layout's
timer at FF alone reads ``l2_rfl_data[15]`` at -1.3 ps where sign-off reads
+5.2 ps, not traced further), 2.6 mV of IR margin on VDD
with the known weak spot at the row ends of the narrow macro channels, and
every macro path on typical-only views.

Release run release-1
=====================

Run release-1 is ``signoff run signoff/pagosa_l1d.toml --release -j 6
--out build/signoff/release``, made on the clone and build of run final-2
right after its ``make signoff``; two timing probes of 3 minutes on 4
threads (runs/hold-eco.rst) shared the machine in its first 20 minutes. The
clone was moved beside the locked limits for this run, so that lock is
compared. It took 112 min 8 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  mutants      2 of 2 items passed, 5550 s
   PASS  exceptions   3 of 3 items passed, 6688 s
   PASS  constrained  19 of 19 items passed, 6690 s
   PASS  clocks       16 of 16 items passed, 6690 s
   PASS  sdc          23 of 23 items passed, 6692 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pagosa_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open item; the pending list is empty. Every
figure of its report equals run final-2's, apart from the simulator's run
time (17.9 s against 24.2 s), and its record check found all 20 figures
of runs/signoff.csv within their bounds.

Figures compared with the README
--------------------------------

Each figure of the README's table was compared with the release run's
report or, for the figures that sign-off does not give, with the output
of ``make signoff`` in run final-2, on the same build:

* from the release report: setup and hold at SS, TT and FF in both modes,
  accesses a cycle (2.000), load latency (5), store stream (1.001),
  synthesized cells (82,268), die (276.075 by 220.860 um, 60,974 um2),
  routed utilization (71.0%), static drop (VDD 2.63%, 18.4 mV; VSS 2.61%,
  18.3 mV) at 92.9 mW, DRC markers outside the stock rules (0), router
  violations (0), coverage (99.66% and 99.13%), mutants (93.3% and
  85.0%);
* from ``make signoff``: SLVT share (9.5% synthesized, in
  ``build/synth/cells.txt``; 14.2% placed), utilization before repair and
  placed (66.08%, 68.05%), scan chains (8 of 2,517 to 2,518 flops, shifted
  through), SRAM clock lead (53.3, 40.7 and 34.3 ps), strap share (M6
  29.7%, M7 29.3%), GDS layers (no shape on V7 to V9).

None differs, so no figure of the README was changed.
