======================
PAGOSA-L1D weak points
======================

Releases 1.0 and 1.1 of PAGOSA-L1D meet every target of the specification,
but some margins are thin and some behaviour is not required by any run.
Each item below names the release that it concerns and the run that
measured it. An item that names no release holds for all of them; the
1150 MHz grade is released as release 1.2.

Hold at FF
==========

In release 1.0 (run final-2) hold at FF is +0.8 ps in sign-off against
+5.0 ps in the layout's timer. The worst ends are L2 refill data inputs,
whose port budgets count from a reference register that the layout's timer
picks for all corners at once (runs gap-1 and eco-hold8, run record Hold at
FF after the ECO stage). A session of the layout's timer at FF alone reads
one of them, ``l2_rfl_data[15]``, 1.3 ps short of hold, where sign-off reads
it at +5.2 ps. This was not traced further.

Release 1.1 raises hold at FF to +4.7 ps (run eco1-final). The port
references of its hold repair are sign-off's picks on the 1.0 layout, and
sign-off picked other registers on the ECO layout, within 0.1 ps of the
same arrival (run record ECO 1: the error log keeps an uncorrectable event,
section Runs).

Setup path through hold buffers
===============================

The worst setup path at SS, ``u_tag_lookup.w_address[46]`` to
``u_stage_w.ret_data[101]`` at +26.8 ps, carries three hold buffers (92 ps
at SS) between its register and an inverter with 19 loads. The path from
``w_address[26]`` to ``ret_data[58]`` (+41.6 ps) carries five (123 ps)
ahead of a similar fanout. Both were read in sign-off's report of run
eco1-b. Hold repair buffered the shared trunk where only a short branch,
likely a macro pin, needed the delay. Moving those buffers to the branch is
the first thing to try for a faster grade. ECO 1 does not change these
paths.

Static IR drop
==============

The IR margin on VDD is 2.6 mV (2.63%, 18.4 mV, against 3%) in run final-2,
and the ECO layout gives the same drop (run eco1-final). The grid has a
known weak spot at the row ends of the narrow macro channels (run record
Supply grid: static IR drop and the M5.W.3 markers).

SRAM timing views
=================

Every path through a macro rests on the SRAMs' typical-only timing views,
so its figures are estimates.

Testbench and mutants
=====================

At release 1.1 a second draw of mutants (``--seed 2``, run eco1-seed2)
failed both bars, with 83.3% and 65%. The later bench cases of runs
eco1-seed2b and eco1-bench-s2 catch four of its survivors and bring the
draw to 90.0% and 75.0%. Eight survivors rest on written reasons that are
readings of the RTL, not proofs. ``make signoff`` has not run with these
cases, and release 1.1 carries the bench from before them (run record ECO 1
testbench, section Not checked).

The count that ``clk`` keeps while it holds an event is never driven to its
own saturation, and no run requires that a reset of ``clk`` alone drop the
event found just before it (same record and section).

1150 MHz grade
==============

The grade's static drop on VDD is 2.95% (20.6 mV) against 3% in its whole
sign-off (run grade-so3), 0.4 mV under the limit, at the clock leaf
buffers under the north macro row at x = 60.6 um; the row-end ties of the
grid option took the worse channel of grade-a4 (3.25%) off the list, and
this spot is the next (record 1150 MHz grade, runs grade-a6 and grade-so3).
A layout with more clock current there would miss the limit.

Hold at FF is +2.2 ps in sign-off (run grade-so3), at a scan input of the
halt banks, whose gap between the layout's timer and sign-off was 3.3 ps in
run grade-so2; the
repair target of 4 ps covers the flops' gaps measured so far (at most
4.2 ps), and macro input pins get a target of their own, 7 ps higher,
because three address pins of one data macro read gaps of 4.4 to 7.0 ps
(run grade-so2). Probe grade-p2 traced that gap to the extraction: on
short nets sign-off's extraction reads 5 to 12% less capacitance than the
layout's, on the macro tree's long channel nets 3% more, so at a macro pin
the launch clock (register tree) comes about 3 ps earlier and the data up
to 4.4 ps earlier, while the macro's clock does not; the timer itself, on
sign-off's extraction, gives sign-off's slack within 0.43 ps. Among the
pins under 30 ps of hold on the layout's extraction the gap reached 7.8 ps,
over the repair stage's allowance of 7 ps, at a write-data pin with 20 ps
left at sign-off.
Setup at SS is +19.3 ps.

The layout's timing varies widely with small changes ahead of placement:
adding the ties with the grid, ahead of placement, changed the placement
and clock tree enough to lose about 100 ps of setup at global routing
(runs grade-a2 and grade-a5, probe grade-p1), which is why the ties go in
at the start of routing. A rebuild after any change to the grade's inputs
must be judged anew.

ECO 2
=====

Releases 1.0 to 1.2 carry the three faults at the ports that ECO 2 repairs
(PAGOSA-L1D releases, section Faults of releases 1.0 to 1.2). ECO 2 is
signed off in the block and the grade (runs eco2-so6 and eco2-so7) and not
yet released. The grade's setup at SS is +11.3 ps, on an L2 refill input,
and its drain write data into the macros had +3.25 ps in the layout's
timer (run eco2-e2).

The hold of ECO 2's L2 refill inputs at FF rests on a port reference that
the layout picks to bound sign-off's: at FF the register of earliest early
arrival within 5 ps of the mean clock arrival. Sign-off's pick lay 4.4 ps
from this timer's mean in the block, and registers near the mean differ by
up to 9 ps in their early edge, so a layout whose sign-off pick falls
outside that window can miss again. The worst hold end at FF has 3.2 ps
in the block and 3.3 ps in the grade at sign-off (runs eco2-so6 and
eco2-so7), a scan hop between two halt flops in both.

ECO 2's mutant draw passes its bars at 93.3% and 75.0% and leaves seven
survivors (runs eco2-f1 and eco2-f3). Two lie in lines that ECO 2 added, the dirty-bit
queue's pending count and its offered-slot compare, and one in the byte
merge of a port 0 store into an existing entry. A reading of stage W
(not a proof) finds the last one unobservable: a store's write data holds
the entry's bytes already, because W takes the quarter from the matching
entry and merges the older stores still in T and W, so keeping the entry's
bytes changes nothing. The two dirty-bit queue survivors have not been read
against the interface or answered by a test.

The equivalence check takes an x of the reference as don't-care. In ECO 2
the only such x are the reads of the six-entry dirty-bit queue past its
sixth entry, which the reference step names. An x that a later change
brings in would be let off the same way, and the check's log prints every
x that it lets off.

Two first stores to clean lines in one cycle, or single-bit corrections,
can still find the dirty-bit queue full while busy tag macros hold it, and
are then replayed. The ``workload`` case has one first store a cycle, and
the ``tagerr`` run replayed four such stores on the queue repair alone (run
eco2-q1).

The drain picks among free macros in a fixed order: the lowest macro of a
quarter that no pipe uses, else the lowest free way of pipe 0's quarter,
then of pipe 1's. An entry whose macro comes late in that order can wait
while earlier macros keep receiving new entries, and a flush entry has no
precedence over another macro's entry, so a flush can wait behind such a
stream. Neither the interface nor the bench bounds the time an entry waits.

The write data of a drain is selected in M, after the drained macro's flop,
through the store buffer's entry select, its fan-out to 128 data bits per
entry and the 16-entry mux, to macro pins that are clocked ahead of the
logic. Its margin follows placement: in the grade it missed by 156 ps at
global routing in one layout of the repair (run eco2-e1) and had +3.25 ps
routed in the layout's timer in the next, with a shorter select
(run eco2-e2). Sign-off does not report this path's own slack when it is
not the worst end.

A reset of ``clk`` alone drops the count of events held with an event, as
the interface now says (section Error log); no run requires it.
