Mutant survivors and the tests that answer them
===============================================

Run mut1 (``signoff run signoff/pagosa_l1d.toml --only mutants``, RTL and
testbench of commit a933d51) passed both bars but left eight survivors: 27 of
30 mutants caught over all modules and 15 of 20 in the control logic. Each
survivor was read against the interface document. Three of them change a
result that the interface fixes, and the testbench gained a case for each.
The other five either change nothing at the ports or change only what the
interface leaves free. Run mut2 repeated the check on the testbench of commit
0cbdba8, with the RTL and the mutant draw unchanged.

Cause and fix
-------------

The tag-error run sent its pipe-1 loads alone on ``core_req1``. A request
alone always enters pipe 0 (Pipeline, section Request order and replay), so
pipe 1's request codeword was never compared against a word with a single-bit
error. A codeword with a wrong parity bit still hits a clean word, because the
compare tolerates one bit, and missed only on a word that held an error. The
pipe-1 cases now send the faulty line as the younger half of a pair, and the
case in which both pipes find one error checks that neither load reads a line
or returns after cycle 5.

No case found a single-bit error while the line's own dirty-bit write was still
queued. A correction that does not merge into that entry writes the tag back
with the dirty bit as read, after the queued write has set it, and the line
is later dropped without a write-back. The new case stores to a clean line,
keeps its tag macro busy with loads of the line on both pipes, and places the
error after the store has returned. The write-back of the whole cache at the
end of the run then finds the store missing from the L2.

Loads met a draining store-buffer entry only while the buffer held a few
entries, so the higher entries were never drained under a load. The full run
now keeps the buffer full with three stores in every two slots and loads one of
the six quarters stored last in every second slot. Every entry is then
written and drained in turn, and a load that read the macro before the drain's
write finds its data only in the lingering entry. With store_buffer.sv
mutated by hand in a scratch copy (entry 5 freed one cycle after its drain),
this case returned 3 to 13 stale loads over seeds 1 to 6 of the full run.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 40 22

   * - mutant
     - change
     - test or reason
     - run mut2
   * - 26
     - ``secded_encode.sv:35``, parity bit of pipe 1's request codeword inverted
     - single-bit errors on pipe 1 as the younger half of a pair, and both pipes on one error, with no line read and no delay
     - caught by ``test=tagerr``
   * - 99
     - ``dirty_queue.sv:158``, ``valid[i]`` inverted in the merge of a queued dirty-bit write
     - a single-bit error found while the line's dirty-bit write is queued, then the write-back of the whole cache
     - caught by ``test=tagerr``
   * - 110
     - ``store_buffer.sv:214``, the linger count test of entry 5 inverted
     - loads of the six quarters stored last while the buffer is full
     - caught by ``test=full``
   * - 96
     - ``store_buffer.sv:188``, entry 1 takes every byte of port 0's write data
     - Equivalent. Stage W already builds the whole quarter from the matching entry, so both inputs of the byte select hold the same bytes.
     - survived
   * - 104
     - ``miss_unit.sv:270``, the pick assumes that the chosen miss entry is valid
     - Equivalent. The entry was valid and without a victim a cycle earlier, and an entry is freed only after its refill, which needs a victim.
     - survived
   * - 5
     - ``dirty_queue.sv:86``, entry 2 left out of the free count of the dirty-bit queue
     - Not observable under the interface. The count is one too low while entry 2 is free, so a store that needs a dirty-bit write can be replayed with an entry still free. Only the timing of that store and of the requests behind it changes, and a load behind a replayed request has no latency bound.
     - survived
   * - 6
     - ``plru.sv:32``, pipe 0's touches of set 0 update the wrong half's bit
     - Not observable under the interface. The victim is still one of the allowed ways, and the choice of victim is free (Which lines are written back).
     - survived
   * - 91
     - ``plru.sv:48``, set 170 is touched with pipe 1's way in every cycle
     - Not observable under the interface, as for mutant 6.
     - survived

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run mut1, commit a933d51
     - run mut2, commit 0cbdba8
   * - mutants caught, all modules
     - 27 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 15 of 20 (2 proved equivalent)
     - 17 of 20 (2 proved equivalent)
   * - survivors
     - 8
     - 5
   * - time of the mutant check
     - 463 s
     - 640 s

The report of run mut2 reads::

   all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

and the runs that caught the three mutants failed with::

   BENCH FAIL cycle 2962: a single-bit tag error found by both pipes caused a line read or a delay
   BENCH FAIL cycle 17327: after the cache was written back, l2 address 5511bc1610 holds 4672415f933ddad9, expected 60e69c58152f2ac6
   BENCH FAIL cycle 1581: id 243  load cf3fbd6220 size 3       : data 667c5ea53b3ac6bf, expected f5e3396f68e6dac7

On the new testbench ``--only lock,design,bench`` passes, with 16 of 16 bench
items and the figures unchanged: ``ops_per_cycle`` 2.000,
``store_stream_per_cycle`` 1.001 and ``load_latency`` 5. It was measured
twice. Run bench1 shared the machine with other jobs at a load of about 10,
which stretched every run, and run bench2 followed at a load of about 7.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - twelve bench runs
     - bench0, commit a933d51
     - bench1, commit 0cbdba8
     - bench2, commit 0cbdba8
   * - wall time, sum of the runs
     - 33.6 s
     - 41.4 s
     - 30.6 s
   * - processor time, sum of the runs
     - 21.6 s
     - 24.3 s
     - 23.7 s
   * - ``test=full``, processor time
     - 1.80 s
     - 1.96 s
     - 2.05 s
   * - ``test=tagerr``, processor time
     - 1.80 s
     - 1.89 s
     - 2.06 s

Not checked
-----------

The sum of 41.4 s in run bench1 is over the 40 s budget, and it is taken as
a figure of the load at the time, since runs that did not change took 27%
longer in it than in run bench0. The pseudo-LRU order is not checked,
because the ports do not show which way holds a line. Mutant 5 was judged
without tag errors. A single-bit correction enters the dirty-bit queue
without a check of its free count, and that path was not tested.
