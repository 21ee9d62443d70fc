ECO 1 testbench
===============

ECO 1 keeps a logged uncorrectable event in ERR_LOG until a write to
ERR_LOG or a reset of ``pclk``, and counts every event delivered behind it
in ERR_MISSED. The testbench change is the patch ``eco/eco1_tb.patch`` of
commit 3948812, whose comments commit 2d2777b shortened, which ``make eco1-src`` applies after the RTL patch to
copies under ``build/eco1/src``. It adds a model of the error log to the
reference package and new phases to four of the twelve runs, so the bench
still has twelve runs. Every run below was made on this machine with
``signoff run`` on the ECO configuration, except where a run says
otherwise.

Phases added
------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - run
     - phase
   * - ``tagerr``
     - An uncorrectable event with data lost is logged, then a correctable event, a burst of four correctable events, an uncorrectable event and a burst of three follow. ERR_LOG keeps the first event and ERR_MISSED reads 1, 5, 6 and 9, so the bursts' carried counts are counted too.
   * - ``tagerr``
     - A correctable event is replaced by a correctable one, then by an uncorrectable one, which is kept against the next correctable event.
   * - ``tagerr``
     - Behind a kept event, loads on both pipes keep one line's tag macro busy while a new single-bit fault is placed in it each time the last one is corrected. ERR_MISSED reaches 0xFFFF after about 80,000 cycles and 7,300 faults, never falls on the way, and stays at 0xFFFF for 1,000 more cycles of events with the event kept.
   * - ``reset``
     - With an uncorrectable event kept and a correctable one counted, ``rst_n`` alone falls in mid-traffic one cycle after a load that found another error. ERR_LOG is read in the first ``pclk`` cycle after the reset, ERR_MISSED may count the last event or not, and an event after the reset is counted against the kept one.
   * - ``preset``
     - With an uncorrectable event kept and a correctable one counted, ``presetn`` alone falls in mid-traffic, and a correctable event is found while it is low. ERR_MISSED reads 0 in the first transfer after the reset, the held event is then logged in the cleared log, and a new uncorrectable event replaces it.
   * - ``apb``
     - With an uncorrectable event kept, a correctable event is found by a load that starts at the same ``clk`` phase after a ``pclk`` edge in every trial, and a write to ERR_LOG acts at the 2nd to the 8th ``pclk`` edge after it. Writes up to the delivery's edge must leave the event logged with ERR_MISSED at 0, later ones an empty log, and the trial without a write the event counted.
   * - ``apb``
     - STATUS[5] with an empty log, a kept event, a counted event and after a clear, and writes to ERR_MISSED and STATUS with an event kept.

Every comparison reads ERR_MISSED until four reads in a row agree, because
a count arrives up to about 70 ns after its events.

The bench can place a write in the exact cycle of a delivery. A delivery
is not visible at the ports, but with the load started at one fixed phase
the delivery falls on the same ``pclk`` edge in every trial, and the edge
is the last one at which a write still leaves the event logged. In run
eco1-bench that is the 4th edge after the load (``the clear at pclk edge 4
after the load met the delivery``). With the priority of the write taken
out of the RTL by hand, the trial at that edge fails (run eco1-hand).

1.0 checks changed
------------------

One check of the released bench encoded the old rule. The burst of three
double-bit errors in ``tagerr`` accepted ERR_LOG holding any of the three
sets and ERR_MISSED between 1 and 16. The patch changes it to the first
event, kept, with ERR_MISSED at 2 from the model. No other check changed.
The released bench passes all 16 items on the patched RTL (run eco1-base),
so no other 1.0 check depended on the replacement of a logged event.

Failures on the 1.0 RTL
-----------------------

Run eco1-tb10 ran the patched bench on the released ``rtl/`` through a
scratch design description under ``build/``. Bench passed 12 of 16 items,
and each phase that tests the changed rule failed. Its first lines::

   tagerr  BENCH FAIL cycle 10419: correctable event after a kept one: ERR_LOG reads 80000141, expected 80030140
   tagerr  BENCH FAIL cycle 11270: burst of three uncorrectable events after a kept one: ERR_MISSED reads 5, expected 9
   tagerr  BENCH FAIL cycle 12363: correctable event after the replacing one: ERR_LOG reads 8000014a, expected 8001014b
   tagerr  BENCH FAIL cycle 98613: ERR_MISSED saturated: ERR_LOG reads 8000014a, expected 80010447
   reset   BENCH FAIL cycle 6795: correctable event counted before the clk reset: ERR_LOG reads 800004c8, expected 800101c8
   reset   BENCH FAIL cycle 7394: kept event after the clk reset: ERR_LOG reads 800004c8, expected 800101c8
   reset   BENCH FAIL cycle 7888: correctable event counted after the clk reset: ERR_MISSED reads 0, expected 2
   preset  BENCH FAIL cycle 6995: correctable event counted before presetn: ERR_LOG reads 800001c8, expected 800104c8
   apb     BENCH FAIL cycle 5798: no clear: ERR_LOG reads 80000196 and ERR_MISSED 0, expected 800101c8 and 1
   apb     BENCH FAIL cycle 15335: STATUS[5] with a correctable event counted: ERR_LOG reads 80000196, expected 800101c6

The first replacement of a correctable event in ``tagerr``, the part of the
``preset`` phase after the reset, and the changed burst check pass on the
1.0 RTL, as they should, because the rule did not change there.

Hand-made mutants of the new logic
----------------------------------

The sign-off draw put no mutant into the lines that ECO 1 added. Six
changes were therefore made by hand to scratch copies of the patched
``apb_regs.sv`` and run through ``tagerr``, ``apb``, ``reset`` and
``preset`` in the simulator (run eco1-hand). Each is caught.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - change
     - first failure
   * - a write in the cycle of a delivery no longer acts first
     - ``apb``: clear at pclk edge 4 of a delivery: ERR_LOG reads 00000000 and ERR_MISSED 1
   * - any logged event is kept, correctable ones too
     - ``tagerr`` and ``preset``: correctable event replaced by a correctable one
   * - an event not logged is not counted
     - all four runs: correctable event after a kept one: ERR_MISSED reads 0, expected 1
   * - ERR_MISSED wraps instead of saturating
     - ``tagerr`` only: ERR_MISSED fell from 0000f408 to 000000eb before saturating
   * - a delivered event always replaces ERR_LOG, and is also counted
     - all four runs
   * - the event is kept on [17] (data lost) instead of [16]
     - all four runs

Bench run times
---------------

Processor time of each run as Verilator reported it in sign-off's bench
check. Runs that did not change moved by up to 90% from one sign-off run to
the next with the machine's load, so the sums are the figure to read.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - run
     - eco1-base, 1.0 bench
     - eco1-tb2
     - eco1-bench
     - eco1-bench-final
     - eco1-bench-s2
   * - ``tagerr``
     - 1.46 s
     - 5.97 s
     - 6.11 s
     - 9.02 s
     - 8.46 s
   * - ``apb``
     - 0.53 s
     - 1.24 s
     - 2.54 s
     - 1.54 s
     - 1.40 s
   * - ``reset``
     - 0.50 s
     - 0.66 s
     - 0.67 s
     - 0.56 s
     - 1.92 s
   * - ``preset``
     - 0.51 s
     - 0.67 s
     - 0.64 s
     - 1.10 s
     - 0.68 s
   * - ``mask``
     - 1.01 s
     - 1.54 s
     - 0.95 s
     - 1.93 s
     - 2.93 s
   * - ``order``
     - 0.64 s
     - 1.03 s
     - 0.67 s
     - 0.59 s
     - 0.86 s
   * - all twelve runs
     - 11.3 s
     - 21.7 s
     - 19.3 s
     - 22.3 s
     - 26.2 s

The twelve runs stay within the 40 s budget, so ERR_MISSED saturation is
part of ``tagerr`` rather than a case left out. Of the cases for the second
draw (column eco1-bench-s2), the one in ``mask`` costs most, with 1,280
line fills and ten mask changes. A bench check on the same commit just
before that run gave 4.49 s for ``mask`` and 28.1 s for all twelve runs,
which still leaves about 12 s of the budget.

Mutants and coverage
--------------------

Run eco1-bench is ``signoff run signoff/pagosa_l1d_eco1.toml --only
lock,design,bench,mutants,coverage -j 4`` on commit 3948812. It passed every
check in 14 min. Run eco1-bench-final repeated it on commit 2d2777b, whose
patch differs only in comments, with the same verdicts, figures and
survivors.
The figures of release 1.0 are those of run final-2, and its coverage was
run again here on the 1.0 configuration (run v10-coverage) to list what it
left out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (final-2, v10-coverage)
     - ECO 1 (eco1-bench)
   * - lines covered
     - 99.66%
     - 99.66% (1,172 of 1,176)
   * - branches covered
     - 99.13%
     - 99.35% (459 of 462)
   * - mutants caught, all modules
     - 93.3% (28 of 30)
     - 93.3% (28 of 30)
   * - mutants caught, control logic
     - 85.0% (17 of 20, 2 proved equivalent)
     - 85.0% (17 of 20, 2 proved equivalent)

The branch that ECO 1 adds to coverage is the saturation of ERR_MISSED in
``apb_regs.sv``. Still not reached are the saturation of the count in
``event_crossing.sv``, a ``default`` item in ``miss_unit.sv`` and the
second-way arm of the uncorrectable case in ``stage_w.sv``, as in 1.0.

Survivors
---------

The survivors of run eco1-bench are those of release 1.0. None lies in the
APB registers, whose one drawn mutant (23, ``missed_q[14]`` stuck at 1) is
caught by ``preset``. No survivor changes an outcome that the interface
fixes, so none gained a case. The reasons below are readings of the RTL,
not proofs. An equivalence run of one mutated module cannot stand for a
proof of 96 and 104, because stage W and an invariant over several cycles
mask them.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - reason
   * - 5
     - ``dirty_queue.sv:86``, entry 2 left out of the free count
     - Only the timing of a store that is replayed with an entry still free, and of the requests behind it, changes. The interface gives no cycle count for a replayed request or a load behind one.
   * - 6
     - ``plru.sv:32``, pipe 0's touches of set 0 update the wrong half
     - The victim is still an allowed way, and the choice of victim is free.
   * - 91
     - ``plru.sv:48``, set 170 touched by pipe 1's way in every cycle
     - As for mutant 6.
   * - 96
     - ``store_buffer.sv:188``, entry 1 takes every byte of port 0's write data
     - Stage W builds the whole quarter from the matching entry, so both inputs of the byte select hold the same bytes and no load returns other data.
   * - 104
     - ``miss_unit.sv:270``, the pick assumes that the chosen miss entry is valid
     - The entry was valid and without a victim a cycle earlier, and an entry is freed only after its refill, which needs a victim.

A second draw
-------------

Because the default draw holds one mutant of the APB registers and none of
the new logic, a second draw was run (run eco1-seed2, ``--only mutants
--seed 2 -j 3``, 19 min). It fails both bars: 25 of 30 caught over all
modules (83.3%, bar 85%) and 13 of 20 in the control logic (65%, bar 70%).
One survivor lies in the APB registers:

- 19, ``apb_regs.sv:46``, ``penable`` stuck at 1 in the write strobe, so a
  write also acts at the end of its setup phase. APB3 holds the address,
  direction and data from the setup phase through the access phase, and
  the port has one master, so the register takes the same value one
  ``pclk`` cycle early and no transfer can read it in that cycle. A clear
  of ERR_LOG one cycle early gives the same final log and count, whether
  or not a delivery falls in either cycle. A WAY_ENABLE write is sent to
  ``clk`` twice, which keeps STATUS[4] set for a second crossing, and the
  interface gives no time for a crossing. No port-level case can therefore
  tell it apart.

The other eleven survivors lie outside ECO 1. Four of them change an
outcome that the interface fixes, and each now fails a new phase of an
existing run, so the bench still has twelve runs. The failing lines below
are those of run eco1-seed2b. The same lines were first seen in the
simulator with the draw's mutant selected by hand (for 109, on a copy of
``store_buffer.sv`` with the change made for entry 14 and byte 15 alone).
The other seven are answered with a reason. Like those of the first
draw, the reasons are readings of the RTL and not proofs.

.. list-table::
   :header-rows: 1
   :widths: 7 27 66

   * - mutant
     - change
     - answer
   * - 11
     - ``plru.sv:57``, ``hit0 || hit1`` inverted, so a set's tree ignores the touches of both pipes and moves only on refill touches
     - No case. The victim is still an enabled way that no miss entry reserves and no dirty-bit write holds, and the interface leaves the choice of victim free (section Which lines are written back).
   * - 12
     - ``dirty_queue.sv:173``, the rank of a pending request counts every lower way, so a correction in a lower way than a first store of the same lookup gets the store's rank and no slot
     - ``tagerr``, phase "a single-bit error found beside a first store to another way of the set". The correction is lost, so a later load finds the error again: ``BENCH FAIL cycle 9947: ERR_LOG after a second load of a line in way 1 corrected beside a first store: register 008 reads 80000263, expected 00000000``.
   * - 14
     - ``tag_compare.sv:40``, pipe 0 and way 1 take a codeword as a hit when it differs from the request's in one bit of each half
     - No case. The tag code is an extended Hamming code with a distance of 4, so such a word lies two bits from a codeword and the check of that way flags it uncorrectable in the same cycle. The way is enabled for pipe 0, so the access is blocked in W and replayed with ``err`` whatever the compare gave, and no output changes.
   * - 26
     - ``reset_sync.sv:30``, the port side of the scan-mode bypass of the ``clk`` reset synchronizer stuck at 0, so with ``scan_mode`` at 1 the ``clk`` domain never leaves reset
     - ``reset``, phase "scan_mode: both resets reach the logic without their synchronizers": ``BENCH FAIL cycle 8122: ready did not rise at the first edge after rst_n rose in scan_mode``.
   * - 91
     - ``miss_unit.sv:428``, the read hold compares the victim's line with the read's line inverted
     - No case. A read is found only for a miss entry that already has its victim, and the single victim engine gives victims one job at a time. An entry with a found read missed its line, which stays absent until that read's refill, while a job's victim line was present when chosen. A miss to the victim line after its invalidation gets its own victim only after the job ends. The true comparison is therefore never met, and the mutant only holds reads of other lines while a dirty victim is read. The interface gives no bound for a miss.
   * - 97
     - ``writeback_buffer.sv:46``, slot 0 holds a read of its line once the write command has been sent instead of before
     - No case. An unsent write command always leaves the command register before any read, so the lost term changed nothing. The added term holds the read until the line's beats have been taken, which moves only the timing of a miss.
   * - 101
     - ``request_queue.sv:330``, entries leave reset tied to miss entry 0
     - No case. The tie is read only for entries that are not free, and an entry stops being free only when a request is accepted into it, which clears the tie at the same edge. No output changes.
   * - 102
     - ``halt_bank.sv:62``, the halt entry of set 83 (0x53), way 2 is never cleared, so it stays valid after its line is invalidated
     - ``mask``, phase "faults in the tag words of swept lines, beside hits with their halt bits". A swept line's tag word must not be read again: ``BENCH FAIL cycle 45430: ERR_LOG after hits beside swept ways, round 4: register 008 reads 80000453, expected 00000000``.
   * - 104
     - ``plru.sv:49``, set 199 ignores refill touches
     - No case, as for 11.
   * - 109
     - ``store_buffer.sv:188``, a store merged on pipe 0 into entry 14 keeps the entry's old byte 15 where it writes and takes its own where it does not
     - ``order``, phase "merges from both pipes into every store-buffer entry": ``BENCH FAIL cycle 3871: id 132  load a6f61f3c38 size 3       : data 70833c671573f5aa, expected 9c833c671573f5aa``.
   * - 110
     - ``dirty_queue.sv:118``, while the victim engine runs a job, tag writes of every way of its set wait, not only those of its way
     - No case. A job's drains and macro slots never wait for the queue, so it ends, and the held writes are then offered. The job still folds its own way's write. Only the cycle of a tag write moves, which can exceed the 8 cycles of the interface, but a tag write is not seen at the ports. What it changes is the cycle that the pipes give up and the room in the queue, both timing that the interface leaves free, since a load delayed this way does not enter stage A in cycle 1 and is not held to the load latency bound.

Cases 26 and 102 test what the specification states rather than a
survivor alone. The reset run releases both resets with ``scan_mode`` at
1 and requires ready in the first cycle after the first ``clk`` edge and
``apb_pready`` after the first ``pclk`` edge, where the synchronizers would
take two or three. The mask run does in all 256 sets and all four ways
what mutant 102 breaks in one. Five lines with one halt value fill ways 0,
1, 2, 3 and 0 with one way on at a time, so each mask change sweeps the
line before, and the bench places a single-bit fault, by set and way, in
every tag word that a sweep left invalid. A lookup reads only the ways
whose halt entry is valid and matches, so hits to the fourth and fifth
lines, and the sweep that follows, must log nothing. Case 12 tries every
ordered pair of ways for the correction and the store, and case 109
merges from both pipes into the last pair of one to eight pairs of new
entries, which lands in every entry.

Run eco1-seed2b repeats the second draw on commit 4d509ad
(``signoff run signoff/pagosa_l1d_eco1.toml --only mutants --seed 2 -j 3``,
19 min), and run eco1-bench-s2 repeats the default draw with the bench
and coverage (``--only lock,design,bench,mutants,coverage -j 3``,
about 26 min). Both passed every check that they ran.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - default draw, before (eco1-bench)
     - default draw, after (eco1-bench-s2)
     - second draw, before (eco1-seed2)
     - second draw, after (eco1-seed2b)
   * - mutants caught, all modules
     - 93.3% (28 of 30)
     - 93.3% (28 of 30)
     - 83.3% (25 of 30), fails
     - 90.0% (27 of 30)
   * - mutants caught, control logic
     - 85.0% (17 of 20)
     - 85.0% (17 of 20)
     - 65.0% (13 of 20), fails
     - 75.0% (15 of 20)
   * - lines covered
     - 99.66%
     - 99.66% (1,172 of 1,176)
     - not run
     - not run
   * - branches covered
     - 99.35%
     - 99.35% (459 of 462)
     - not run
     - not run

The default draw keeps its survivors (5, 6, 91, 96 and 104 of that draw),
which the table under Survivors answers, and the new phases reach no line
or branch that was missed before. The second draw now passes both bars,
with survivors 11, 14, 19, 91, 97, 101, 104 and 110 as answered above.

Failures on the way
-------------------

The first patched bench (run eco1-tb1) hung in ``tagerr`` under Verilator
after saturation (``BENCH FAIL cycle 400001: watchdog``), while it passed in
the simulator. The stop flags of the saturating stream were automatic
variables of the task that forked its two loops with ``join_none``, and
under Verilator the loops never saw them set, so the stream ran on and the
bench never went quiet. A ten-line module with one such flag behaves the
same. The flags and the line are now variables of the module, and the
loops are tasks of their own. With the fork inside the task, Verilator also
stopped inlining the bench module, and the build of that run took 16 min
instead of about one. The same change fixed both.

Not checked
-----------

The count that ``clk`` keeps while it holds an event is not driven to its
own saturation. ``rst_n`` one cycle after a load that found an error
dropped the event in every run made here, all with the same seed, but the
bench accepts either count, as the interface allows, so no run requires the
drop. Eight survivors
of the second draw (11, 14, 19, 91, 97, 101, 104 and 110) keep written
reasons, which are readings of the RTL and not proofs. Mutant 102 shows
only at the check after the fifth line of each set, although the hits to
the fourth line already share the halt bits of the entry that stays
valid. Whether those hits or the sweep that the fifth line's mask change
runs, which reads that entry as valid, found the fault was not
established. The 8-cycle bound on a tag write is not tested, because no
port shows when a tag write lands. The gate-level runs of the ECO netlist
with these cases were run once, as run eco1-gatesim-s2 (``signoff run
signoff/pagosa_l1d_eco1.toml --only gatesim -j 4`` on commit 713549f and
the ECO layout of release 1.1): 24 of 24 passed, the scan-mode phase of
``reset`` included. ``make signoff`` has not run with these cases, and
release 1.1 carries the bench from before them.
