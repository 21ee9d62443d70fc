CI steps side by side
=====================

CI aims at 30 minutes. Run ci5, a clean clone of the project with an empty
home folder, passed in 38 min 41 s with the seven steps run one after the
other. Its file times show where the time went. No stage was built twice, and
no check ran on two netlists. The time was in steps that waited for others
whose output they do not read:

* the function step reads only the RTL and the testbench, and took 8 min 44 s
  before the layout started;
* the early sign-off and the floorplan check read the placed design, which
  the layout wrote 3.5 minutes in, but ran after the route (9 min 53 s);
* the GDS (96 s) is read only by the GDS layer check, and the other own checks
  and their bad inputs waited for it.

Fix
---

``make ci`` now runs every step as a make of its own, with its output in
``build/ci/STEP.log``, and starts a step as soon as the steps it reads from
have passed (commit 53c498b). The function step and the layout start
together. The layout step makes the placed design first, then the early
sign-off and the floorplan check start while it routes. Equivalence, slack and
the own checks start once the route is done, and the own checks build the GDS
beside their simulations. The log of a failed step is printed before the
summary, a step whose input failed is listed as skipped, and any failure still
fails the run.

Only the layout step's make rewrites the content stamps. The other steps hold
the stages that it built (``make -o``), because two makes that rewrite one
stamp at once can tear it and start the flow again. The two sign-off runs take
four cores each (``CI_SIGNOFF_JOBS``), and the layout tool keeps its eight
threads.

Results
-------

Run ci6 (commit 8c3c372) passed on a clean clone with an empty home folder.
Other layouts and sign-off runs shared the machine with it, at a load average
of 11 to 18 on 15 cores, and every stage of the layout took about twice as
long as in run ci5.

.. code-block:: text

   passed  function        1415 s
   passed  layout          2115 s
   passed  early           1180 s
   passed  layout-check      20 s
   passed  equiv            126 s
   passed  slack              3 s
   passed  checks           171 s
   7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - run ci5, start and time
     - run ci6, start and time
   * - function
     - 0:00, 8 min 44 s
     - 0:00, 23 min 35 s
   * - layout
     - 8:44, 15 min 49 s
     - 0:00, 35 min 15 s
   * - early
     - 24:35, 9 min 53 s
     - 6:31, 19 min 40 s
   * - layout-check
     - 34:28, 13 s
     - 6:31, 20 s
   * - equiv
     - 34:41, 71 s
     - 35:15, 126 s
   * - slack
     - 35:52, 2 s
     - 35:15, 3 s
   * - checks
     - 35:54, 2 min 47 s
     - 35:15, 2 min 51 s
   * - whole run
     - 38 min 41 s
     - 38 min 07 s

The steps of run ci6 add up to 83.8 minutes, of which 38.1 were spent. Its
time is the layout and the own checks after it. The function step and the
early sign-off ended 11 and 9 minutes before the route did. With the stage
times of run ci5, the same order gives about 18 minutes, the 15 min 49 s of the
layout and about 2 minutes of GDS and its check.

Run ci7 is a clean clone of commit a1bb716 with an empty home folder, run
by ``.ci/run`` on a machine with no other job. It passed all seven steps in
17 min 28 s. The function step (955 s) set the time, with the layout (927 s)
and the early sign-off (755 s, from the placed design on) beside it, so the
estimate of about 18 minutes held.

.. code-block:: text

   passed  function         955 s
   passed  layout           927 s
   passed  early            755 s
   passed  layout-check      10 s
   passed  equiv             90 s
   passed  slack              1 s
   passed  checks           121 s
   7 passed, 0 failed

ECO 1 added two steps. ``eco1-function`` runs the sign-off command's lock,
design, bench, mutant and coverage checks on the ECO configuration, and the
1.0 ``function`` step keeps only lock, design and bench, since rtl/ and tb/
stand as released. ``eco1`` starts once the layout has passed, runs the ECO
stage on the routed database, the equivalence of the ECO netlist with the
patched RTL, and its slack and router checks. The patched sources are
written once, ahead of the steps. Run ci9 is a clean clone of commit
2d2777b with an empty home folder, run by ``.ci/run`` while the whole
sign-off of run eco1-final used six cores of the machine. It passed all
nine steps in 16 min 17 s. The ECO's function step (868 s) set the time,
and the ECO step took 210 s after the layout (767 s).

.. code-block:: text

   passed  function          82 s
   passed  eco1-function    868 s
   passed  layout           767 s
   passed  early            425 s
   passed  layout-check       8 s
   passed  equiv             55 s
   passed  slack              2 s
   passed  checks            80 s
   passed  eco1             210 s
   9 passed, 0 failed

Run ci10 is a clean clone of commit 713549f (the bench cases for the second
mutant draw) run by ``.ci/run`` with an empty home folder and, unlike the
runs before, an environment cleared to ``PATH`` and ``HOME``. It failed the
``checks`` step after 8 s, and passed the other eight:

.. code-block:: text

   cell_models: no model file /platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
   the reset check failed for another reason

The scan and reset checks found the kit's cell models through
``FLOW_HOME``, which the machine sets and the cleared environment did not.
Make now exports it with the flow's install folder as default, and the two
scripts that read it take the same default. Run ci10b, the same kind of run
on commit 8c79ecc, passed all nine steps in 13 min 54 s, with the machine
otherwise idle:

.. code-block:: text

   passed  function          70 s
   passed  eco1-function    834 s
   passed  layout           423 s
   passed  early            328 s
   passed  layout-check       7 s
   passed  equiv             42 s
   passed  slack              1 s
   passed  checks            64 s
   passed  eco1             179 s
   9 passed, 0 failed

The 1150 MHz grade
------------------

CI adds six steps for the grade: ``--only lock,design`` of its
configuration, its flow through detailed routing, its early sign-off, the
floorplan and scan check, the equivalence of its netlist with the patched
RTL, and its slack and router violations against signoff/pending. The
grade's layout starts from the released floorplan plan, so CI now makes the
patched sources, the grade's design description and the 1.0 floorplan
once, ahead of the steps. Only the grade's layout step rewrites the grade's
stamps, and every grade step holds the shared kit and the released
floorplan in its own make and in the grade's sub-make. Threads: each
layout runs with 8, and the sign-off steps with 4; the grade's layout,
which is the longest step, starts at once beside 1.0's.

Run ci11, a clean clone of commit 4420ff5 with the environment cleared to
PATH and HOME, passed all fifteen steps in 27 min 36 s. Nothing else ran on
the machine. The grade's routed DEF equals that of run grade-a4 byte for
byte (sha256 c8752d72...), and 1.0's and ECO 1's equal the released ones.
The commits after 4420ff5 change the grade's sign-off folder variable, the
pending list and records, which no CI step reads.

.. code-block:: text

   passed  function          77 s
   passed  eco1-function    930 s
   passed  layout           645 s
   passed  early            389 s
   passed  layout-check       7 s
   passed  equiv             54 s
   passed  slack              2 s
   passed  checks            84 s
   passed  eco1             234 s
   passed  grade-function     8 s
   passed  grade-layout    1599 s
   passed  grade-early      401 s
   passed  grade-layout-check     6 s
   passed  grade-equiv       41 s
   passed  grade-slack        0 s
   15 passed, 0 failed

Not checked
-----------

The time on the CI host itself was not measured here. A failing layout was tried only with
an empty build folder and a failing kit script (layout failed, early and equiv
skipped, exit 1), and a failing slack step only on a layout from a changed
grid script.

Run ci12, a clean clone of commit a0e3787 (the grade's row-end ties at the
start of routing and its repair stage with the step for macro inputs),
with the environment cleared to PATH and HOME, passed all fifteen steps in
26 min 33 s. Nothing else ran on the machine. The grade's routed DEF
equals that of run grade-a7 byte for byte (sha256 86522f6c...), and 1.0's
and ECO 1's equal the released ones (signoff/released_defs.sha256). The
commits after a0e3787 add records only.

.. code-block:: text

   passed  function          78 s
   passed  eco1-function    865 s
   passed  layout           577 s
   passed  early            367 s
   passed  layout-check       5 s
   passed  equiv             52 s
   passed  slack              1 s
   passed  checks            75 s
   passed  eco1             207 s
   passed  grade-function     7 s
   passed  grade-layout    1538 s
   passed  grade-early      373 s
   passed  grade-layout-check     6 s
   passed  grade-equiv       37 s
   passed  grade-slack        1 s
   15 passed, 0 failed

Run ci13, a clean clone of commit 810e7d8 (release 1.2's records and
probe grade-p2, which no step reads), with the environment cleared to PATH
and HOME, passed all fifteen steps in 36 min 28 s, ten minutes over run
ci12 with the same flow. Nothing else of this project ran on the machine.
Every step took longer, and the grade's layout most (2,116 s against
1,538 s): its setup repair in the clock-tree stage took 1,141 s of wall
time and 5,693 s of processor time, against 731 s and 4,079 s for the same
result in run grade-clean, where it ran beside one sign-off only. The
same work took 40% more processor time, so the cores ran slower than in
run ci12; the cause on the host was not found. The grade's routed DEF
equals grade-a7's (sha256 86522f6c...), and 1.0's and ECO 1's equal the
released ones.

.. code-block:: text

   passed  function          76 s
   passed  eco1-function   1024 s
   passed  layout           691 s
   passed  early            456 s
   passed  layout-check       6 s
   passed  equiv             63 s
   passed  slack              2 s
   passed  checks            93 s
   passed  eco1             271 s
   passed  grade-function     9 s
   passed  grade-layout    2116 s
   passed  grade-early      476 s
   passed  grade-layout-check     8 s
   passed  grade-equiv       54 s
   passed  grade-slack        0 s
   15 passed, 0 failed

Run ci14 (commit b0b6f34, ECO 2's layouts in CI)
------------------------------------------------

With CI building ECO 2's block and grade in place of releases 1.0 to 1.2,
thirteen steps passed, and the equivalence steps of both ECO 2 netlists
ended with no answer (``INCONCLUSIVE (exit 2): no-proof``, after 19 and 43
minutes), so CI went back to the releases' steps (run record ECO 2,
section Equivalence). The run was stopped after that.

Run ci15 (commit fa45334)
-------------------------

A clean clone with the environment cleared to ``PATH`` and an empty
``HOME``, with ECO 2's function step beside the fifteen steps of release
1.2: 16 of 16 passed in 65 min 11 s, while equivalence trials and two
sign-off slack runs used up to 15 more threads. The grade's routed DEF
equals that of run grade-a7 (sha256 86522f6c...), and the DEFs of 1.0 and
ECO 1 equal signoff/released_defs.sha256. The commits after fa45334 change
documents, records, tools/README.rst and a comment in flow/1150/settings.mk
only.

::

   passed  function         174 s
   passed  eco1-function   1980 s
   passed  eco2-function   2179 s
   passed  layout          1835 s
   passed  early           1387 s
   passed  layout-check      12 s
   passed  equiv            106 s
   passed  slack             40 s
   passed  checks           124 s
   passed  eco1             416 s
   passed  grade-function    12 s
   passed  grade-layout    3800 s
   passed  grade-early     1298 s
   passed  grade-layout-check    29 s
   passed  grade-equiv       78 s
   passed  grade-slack       17 s
   16 passed, 0 failed

Run ci16 (commit 98515fc, ECO 2 alone)
--------------------------------------

A clean clone with the environment cleared to ``PATH`` and an empty
``HOME``, on a machine with no other run at its start: 13 of 13 passed in
15 min 54 s. CI builds ECO 2 alone, the block and the grade, and the
function step (with mutants and coverage) is the longest. Both routed DEFs
equal those of runs eco2-b8 and eco2-g8 (sha256 f02a7ac1... and
5448813a...).

::

   passed  function         935 s
   passed  layout           495 s
   passed  early            379 s
   passed  layout-check       5 s
   passed  equiv             37 s
   passed  slack             17 s
   passed  checks            65 s
   passed  grade-function     7 s
   passed  grade-layout     706 s
   passed  grade-early      356 s
   passed  grade-layout-check     5 s
   passed  grade-equiv       35 s
   passed  grade-slack        7 s
   13 passed, 0 failed

Run ci17 (commit 1ee48c4)
-------------------------

The same on a clean clone of the commit that records ECO 2's sign-off,
whose changes since ci16 are documents, records, pictures and a comment in
flow/eco2/port_reference.tcl: 13 of 13 passed in 19 min 15 s, the function
step again the longest (1,130 s), and both routed DEFs equal those of ci16.

Run ci18 (commit 7a1d483, the drain repair)
-------------------------------------------

A clean clone with the environment cleared to ``PATH`` and an empty
``HOME``, while sign-off's slack check of the grade ran beside it: 14 of
14 passed in 21 min 6 s. The new step ``halt2`` runs the workload at
HALT_BITS 2 in 10 s. Both routed DEFs equal those of run eco2-d4 (sha256
6d2efa94... and ac99bd99...).

::

   passed  function        1179 s
   passed  halt2             10 s
   passed  layout          1101 s
   passed  early            611 s
   passed  layout-check       7 s
   passed  equiv             71 s
   passed  slack             18 s
   passed  checks            75 s
   passed  grade-function    10 s
   passed  grade-layout    1204 s
   passed  grade-early      555 s
   passed  grade-layout-check     7 s
   passed  grade-equiv       42 s
   passed  grade-slack        8 s
   14 passed, 0 failed

Run ci19 (commit 36d677b, an entry's first cycle)
-------------------------------------------------

A clean clone with the environment cleared to ``PATH`` and an empty
``HOME``, with nothing else running: 14 of 14 passed in 17 min 57 s. Both
routed DEFs equal those of run eco2-e2 (sha256 7d473ea9... and
276d4354...). The commits after 36d677b add pictures and records only.

::

   passed  function        1056 s
   passed  halt2             11 s
   passed  layout           714 s
   passed  early            420 s
   passed  layout-check       4 s
   passed  equiv             59 s
   passed  slack             19 s
   passed  checks            76 s
   passed  grade-function     7 s
   passed  grade-layout     789 s
   passed  grade-early      407 s
   passed  grade-layout-check     6 s
   passed  grade-equiv       54 s
   passed  grade-slack       12 s
   14 passed, 0 failed
