========================
PAGOSA-L1D specification
========================

PAGOSA-L1D is a 64 KB, four-way set-associative, write-back and
write-allocate level-one data cache for one 64-bit real-time core. Lines are
64 bytes, there are 256 sets, and addresses are physical and 40 bits wide.
Two load/store pipes share one set per cycle, and two accesses complete in
a cycle when they fall in the same set and in different 16-byte quarters. A
flop-based halt-tag array is read in the same cycle as the address add and
decides which tag and data macros are enabled. A way whose low tag bits
differ from the address is never read. The block is one level on ASAP7,
routed on M2 to M7, and runs at 1.05 GHz (0.952 ns) at SS, 0.63 V, 100 C.

Everything visible at the ports and registers is specified in the
PAGOSA-L1D interface document. Figures that rest on an estimate or on the
typical-only SRAM model are marked as estimates, and measured figures name
the run that produced them.

Organization
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - capacity
     - 64 KB, 4 ways of 16 KB
   * - line
     - 64 bytes, four 16-byte quarters
   * - sets
     - 256
   * - address
     - 40-bit physical, no translation
   * - write policy
     - write-back, write-allocate
   * - replacement
     - tree pseudo-LRU over the enabled ways
   * - throughput
     - two accesses a cycle when same set and different quarters
   * - load hit latency
     - 5 cycles from request to return
   * - store buffer
     - 16 quarters, one drain a cycle
   * - misses
     - 8 miss entries, hit under miss
   * - tag protection
     - SEC-DED over the 26-bit tag
   * - size parameter
     - ``HALT_BITS``, halt bits a way, 8, accepted 2 to 8

The address is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - field
     - bits
     - use
   * - byte in quarter
     - [3:0]
     - alignment
   * - quarter
     - [5:4]
     - data macro of the way
   * - set
     - [13:6]
     - macro address, halt-array row
   * - tag
     - [39:14]
     - 26 bits, stored with SEC-DED check bits
   * - halt bits
     - [14+HALT_BITS-1:14]
     - the low tag bits held in the halt array

The halt bits select which ways are read. With random tags a way that does
not hold the line passes the halt compare with a probability of
2\ :sup:`-HALT_BITS`. A lookup that hits therefore enables on average 1 + 3
x 2\ :sup:`-8` = 1.01 tag and data macro sets at 8 bits, 1.09 at 5 bits and
1.75 at 2 bits. This is the power saving that the array buys, and the reason
its size is a parameter.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - module
     - work
   * - ``pagosa_l1d``
     - top level: reset synchronizers, macros, units, and the reset gates on the ready and valid outputs
   * - ``request_queue``
     - the 16 requests in age order, issue into stage A, registered ready
   * - ``stage_a``
     - address units, halt array reads, pairing, way enables, macro arbitration, the 20 macro flop sets, refill write-data registers, maintenance slots
   * - ``tag_lookup``
     - tag encode in M, compare for each pipe and way, SEC-DED check of each way, way select for each quarter in T
   * - ``stage_w``
     - hit, miss, join or replay, store-buffer writes, dirty-bit requests, error events, return registers
   * - ``miss_unit``
     - the 8 miss entries, victim engine, read holds, L2 command register, refill slot request
   * - ``dirty_queue``
     - six queued tag writes (dirty bits and single-bit corrections)
   * - ``way_sweep``
     - lookup and allocation masks, turn-off sweep, acknowledge to the mask crossing
   * - ``store_buffer``, ``writeback_buffer``, ``refill_buffer``
     - the 16 quarters, the two write-back lines, the refill line
   * - ``halt_array``, ``halt_bank``
     - halt bits and valid bits in eight banks of 32 sets, the bank select of each read port
   * - ``plru``
     - pseudo-LRU state
   * - ``apb_regs``, ``mask_crossing``, ``event_crossing``, ``link_reset``
     - registers and the two crossings with their reset control
   * - ``sram_data``, ``sram_tag``, ``clock_gate``, ``reset_sync``, ``sync_bit``
     - wrappers of the macros, the clock gate cell and the synchronizers

Pipeline
========

A request is captured in cycle 0 and passes five stages. A load that hits
without bank conflict is on its return port in cycle 5.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - stage
     - cycle
     - work
   * - R
     - 0
     - The request ports are captured in the request queue. The 380 ps input budget leaves about 540 ps, which is too little for the address add.
   * - A
     - 1
     - Each pipe adds base and sign-extended offset. The halt array is read with the set index as it forms. Each of its eight banks decodes a row from base and offset directly, without waiting for the carry, reads it and compares each way's halt bits, ANDed with the entry's valid bit. The bank named by set bits [7:5] is then selected, and the result is ANDed with the way-enable mask. The pairing of the two requests is checked, and the macros are arbitrated between the pipes, the store drain, the refill write, tag writes and the sweep. The result is registered in one enable, address and write-enable flop set for each of the 20 macros, placed beside the halt array. The address flops hold the slot's, drain's or dirty-bit write's set, chosen from early signals, beside one flop a macro that registers whether a pipe reads it and one register of the pipes' set, so that the late way enables select no address in A and the macro's address is picked between the two in M.
   * - M
     - 2
     - The macro inputs travel from the enable flops to the macros and are captured at the end of the cycle. The request tag is encoded to its 32-bit codeword, and a first match is made against the store buffer and the miss entries.
   * - T
     - 3
     - The macros deliver their words. Each pipe compares its codeword with every enabled way of the one tag read, the syndrome of each enabled tag word is checked, and the way is selected inside each quarter group.
   * - W
     - 4
     - The quarter and doubleword are selected, aligned and sign-extended, with forwarding from the store buffer and from older stores still in T and W. The final match is made against the miss entries and the store buffer as they stand in this cycle and against the other pipe's request. Hit, miss, join or replay is decided. Stores enter the store buffer, misses take or join a miss entry, and the return registers are loaded.

Stage A is the single-cycle path that the requirements fix, and it is
never split. Every timing fix for it is made inside the cycle (decode style,
threshold voltage, placement of the array next to the enable flops). The
full cycle M is left for the wires from the enable flops to the macros.

Request order and replay
------------------------

Requests are in program order. A request accepted at an earlier edge is
older, and of two accepted together the one on port 0 is older. Every
accepted request takes an entry of the 16-entry request queue
(``request_queue``) in arrival order and keeps it until it leaves stage W.
An entry waits, is in flight between A and W, or is parked on a miss entry.
The ready outputs are registered and equal, and are high when at least two
entries are free after the cycle's transfers. An accepted request always
has a place. The ready flop resets to 1 and is gated by the synchronized
reset.

In each cycle the two oldest waiting entries are loaded into the stage A
registers, the older in pipe 0. When no older entry waits, a request
arriving in R is loaded straight from the ports, which gives the five-cycle
load. In stage A the pair proceeds only when both sets are equal and the
quarters differ. Otherwise pipe 1 is cancelled in A and loaded into pipe 0
for the next cycle, ahead of every waiting entry, so nothing younger passes
it. No stage ever holds. A request moves from A to W in consecutive cycles
or is squashed.

Issue is suppressed for a cycle when a maintenance slot is granted, during
a replay, and when a store would exceed the store buffer's free count.

Replay
------

A request is blocked in W when it needs a miss entry and none is free, when
it misses on a line whose fill is still settling, when it needs a dirty-bit
write and the dirty-bit queue is full, and when it finds an uncorrectable
tag error. A blocked request does nothing in W, and a blocked pipe 0 also
blocks pipe 1 of the same cycle. The block is registered. In the next
cycle the W stage is squashed, every request in flight returns to waiting,
the contents of A, M and T are dropped and nothing issues. The blocked
request is then the oldest waiting entry and re-enters A three cycles after
its W. Registering the block costs one cycle and keeps it off the issue
path.

Both pipes compare against the same tag read, each with its own codeword.
Every allocation, of a miss entry or a store-buffer entry, is decided in W
against the tables as they stand in that cycle and against the other pipe's
W request. Two requests for one line therefore never take two miss
entries, and one quarter never has two store-buffer entries.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 48

   * - memory
     - structure
     - count
     - organization
   * - tag banks
     - ``fakeram7_256x34``, 8.93 x 42 um
     - 4
     - one a way, one 34-bit word a set
   * - data banks
     - ``fakeram_256x128``, 16.72 x 84 um
     - 16
     - way *w* quarter *q*, 16 bytes of every line
   * - halt-tag array
     - flops, 2 read ports, 1 fill port
     - 8 banks
     - 256 sets x 4 ways x (``HALT_BITS`` + valid), 32 sets a bank
   * - pseudo-LRU
     - flops
     - 1
     - 256 x 3 bits

Both macros have one port, no write mask and no reset. Read data is valid
in the cycle after the enable and is unknown when the macro was not
enabled, so an unenabled read is never used. Their Liberty is one typical
view with a clock-to-output delay of 218 ps and a setup and hold time of
50 ps. Every timing figure that rests on it is an estimate, and sign-off
derates it by 10%. Each macro sits behind its own wrapper module. The data
macros are ``u_data_w{W}_q{Q}`` and the tag macros ``u_tag_w{W}``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - tag word bits
     - field
     - content
   * - [25:0]
     - tag
     - address[39:14]
   * - [31:26]
     - check
     - Hamming(31,26) check bits and an overall parity bit
   * - [32]
     - valid
     - written with the halt valid bit, also needed for a hit
   * - [33]
     - dirty
     - the line holds a store not yet written back

Only the 32-bit codeword {check, tag} is protected. The code places check
bits 0 to 4 at Hamming positions 1, 2, 4, 8 and 16 and the tag bits in the
remaining positions in ascending order. Check bit 5 is the even parity over
all 31 positions. A zero tag encodes to zero.

The halt array's valid bits are the lookup's valid. Because they are reset, a
way is never enabled before it is filled, and no sweep is needed after a
reset. Because the macros are not reset, the tag word's valid and dirty
bits survive a reset of the ``clk`` domain. A tag word is therefore trusted
only while the halt valid bit of its entry is set.

Halt array
----------

The halt array holds 256 x 4 x (``HALT_BITS`` + 1) flops, 9,216 at 8 bits,
in eight banks (``halt_bank``) of 32 sets. Bank *k* holds sets 32\ *k* to
32\ *k* + 31, so set bits [7:5] name the bank and bits [4:0] the row. Each
bank has its own storage and its own fill and invalidate decode. For each
read port it has its own sum-addressed row decode of set bits [4:0] (from
base[10:6], offset[10:6] and the carry into bit 6), a 32-to-1 AND-OR read
and the halt compare of each way. The bank select of each port is a one-hot
decode of set bits [7:5], made sum-addressed from base[13:11], offset[11]
and the carry into bit 11. It is ready before the bank reads end, so the
banks add only a final 8-to-1 AND-OR select of the match and valid bits to
stage A.

Synthesis keeps each bank as a hierarchy, and its cells are named
``u_stage_a.u_halt.g_bank[K].u_bank`` in the flat netlist. Every wire of a
bank's reads stays inside the bank, so that placement keeps each bank
together, and the whole array is held in the west strip with the rest of
stage A. Without the kept border, synthesis merges the
eight identical row decodes into one that drives every bank. The array was
split into banks to remove the routing congestion of a single array
(Floorplan, section Placement).

Every entry, a set and way, is written through its own clock gate, which
opens for a fill or an invalidate of that entry and during reset. The halt
flops load the fill bus whenever their gate opens, also for an invalidate
or a reset, because they are read only behind the entry's valid bit. This
saves the hold multiplexer that a gate per set would need in front of every
halt flop. Each bit of the fill bus therefore loads 1,024 flops and is
buffered as a tree. A fill and an invalidate of one entry in the same cycle
leave it invalid, and a read in the cycle of a write returns the old
contents.

The pseudo-LRU state of a set is a three-bit tree. Bit 0 chooses the
half, bit 1 the way within ways 0 and 1, and bit 2 the way within ways 2 and
3. Hits and fills make their way most recently used. A victim is chosen
among the ways that are enabled for allocation, not reserved by a miss
entry and without a queued dirty-bit write, an empty way first and
otherwise by pseudo-LRU.

Loads
=====

A load reads, in the enabled ways of its set, the data macro of its
quarter and the tag macro. In T each quarter group keeps the word of the
way that hit. In W the pipe takes the quarter, selects the doubleword and
bytes, and zero- or sign-extends them to 64 bits. Data from the store
buffer and from older stores still in T and W replaces the bytes they hold.
A load never takes data from a younger store.

Stores and the store buffer
===========================

A store passes the pipeline like a load and reads its quarter. On a hit it
enters the store buffer in W with the whole 16-byte quarter, merged with its
own bytes and with the bytes of older stores still in T and W. A drain is
therefore one full-quarter write with no read. A later store to a quarter
that is already held merges into that entry. The store returns to the core
when it enters the buffer.

An entry is reserved when a store enters stage A, because a buffer found
full in W would leave an accepted store with nowhere to go. A store that
finds no free entry waits in the queue with everything younger. The
reservation is used by the store's write in W, whether it merges or opens
an entry, and is released when the store is replayed or misses.

The buffer holds 16 quarters and drains one entry a cycle into a data macro
(way and quarter) that neither pipe's halt compare enables and no
maintenance slot uses. A refill write takes the write data of all four
quarters, so no drain goes with it. A macro is offered in every cycle in
which it holds a pending entry, from the entry's first cycle in the buffer,
the cycle after its store's W. In the same cycle each offered macro chooses
the entry it would drain, an entry of a flush first, else the
lowest-numbered, and registers the choice. An entry drained in the cycle
before is neither offered nor chosen. Stage A takes the first offer, in macro
order, in a quarter that no pipe uses, which does not wait for the way
enables.
Otherwise it takes the lowest free way of pipe 0's quarter, then of pipe
1's, from terms formed beforehand, so the late way enables pass only a few
gates before the drain flops. An entry drains in every cycle in which an
offered macro is free. Stage A registers the drained macro, and in M the
store buffer drives the chosen entry's set and data to the macro's pins. A store
that merged into the entry at the drain edge is therefore written with it,
and the entry leaves the pending set at the end of M unless a store merges
into it in that cycle. The drain rate is the requirements', so two accesses
a cycle are sustained by loads, by stores that merge, and by mixes that
open at most one new entry a cycle. A stream of stores that each open an
entry runs at one store a cycle.

A drained entry stays visible for matching and merging until every access
that entered stage A up to its drain cycle has left W. A drain accepted in
cycle *t* writes the macro at the end of cycle *t* + 1, and the entry is
freed at the end of cycle *t* + 3. Without this a load that read the macro
before the write would find no entry in W and return old data. A store
that merges into a drained entry makes it pending again, and it drains once
more.

The dirty bit lives in the tag word. The first store to a clean line
queues one tag write in the six-entry dirty-bit queue (``dirty_queue``),
unless a queued or recent write for that line already sets it. Entries for
one line merge. The queue offers one write in every cycle, the lowest entry
other than the one that issued in the cycle before. It issues when neither
pipe enables its tag macro and no slot uses it. It takes a forced
maintenance slot after 8 cycles of waiting, or at once when the write
offered in the cycle before found its tag macro busy and the room is three
or less, because the stores already in stages A to W can fill that room. A
line with a queued dirty-bit write is never chosen as a victim. A store
that finds the queue full is replayed, which is left for two first stores a
cycle, or corrections, against a queue that busy tag macros hold full. The
queue counts its room from registered state, as the free entries plus the
entry whose write issued in the cycle before, less the requests still
waiting to be placed. Single-bit corrections (Tag errors) are queued
without asking for room, so the waiting requests can outnumber the free
entries for a cycle. The room then reads zero, and stores rank ahead of
corrections for the free entries, so a request that finds no entry is
always a correction.

Misses, refill and write-back
=============================

A miss takes one of 8 miss entries (``miss_unit``) in W, or joins the
entry that already holds its line. When both pipes miss on one new line,
pipe 1 joins the entry that pipe 0 takes. Joined and allocating requests
park in the request queue bound to the entry. The waiting list is the
set of parked entries, already in age order, and nothing younger is
applied before an older request on the line. The entry number is the id of
its L2 read.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - state
     - meaning
   * - free
     -
   * - need victim
     - allocated for line X, waiting for the victim engine
   * - victim held
     - way reserved, the read command may be sent
   * - victim done
     - victim sequence past its last slot, the refill may be written
   * - settle
     - fill written, three cycles for lookups that entered A before it
   * - bound
     - waits until no queue entry is bound to it

The victim way stays reserved from the pick until the entry is free again,
so a new miss cannot evict the line while requests parked on it have still
to replay.

Victim sequence
---------------

One victim engine runs one job at a time: the clean-up after an
uncorrectable tag error first, then miss victims and sweep lines in turn.
The same sequence serves every line that leaves the cache. For a victim in
set *s* and way *v*, with slot 1 in cycle V:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - step
     - cycle
     - work
   * - pick
     - before V
     - Way chosen among the allowed ways and reserved. A sweep line whose halt valid bit is 0 is skipped at once.
   * - slot 1
     - V
     - Tag word read, because the way may not have been read by the lookup. Halt valid cleared, its value before the edge saved.
   * - wait
     - V+1, V+2
     - The tag word arrives in T, giving the corrected tag, the victim line address, valid, dirty and any error event.
   * - fold
     - V+3
     - Every earlier lookup has left W. Queued dirty-bit writes for the line are cancelled and folded into its dirty state.
   * - flush
     - from V+3
     - The store-buffer entries of set *s* and way *v* are drained, with bubbles requested so that each drain finds its data macro free.
   * - slot 3
     - after the flush
     - Tag word cleared. A dirty line is read, all four quarter macros in one cycle, when a write-back slot is free.
   * - push
     - slot 3 + 2
     - Line pushed into the write-back buffer and its write command queued.

The fold is made at V+3 and no earlier, when every lookup that entered A
before slot 1 has passed W. A fold one cycle earlier lets a store that hits
the victim in W at V+2 open its store-buffer entry after the flush check,
and the store is lost. Any stage added between A and W moves the fold.

The line counts as dirty only if its saved halt valid bit, its tag valid
bit and its dirty state (the tag dirty bit or a folded write) are set and
its tag word is not uncorrectable. The halt valid condition matters because
the macros keep their words through a reset. From the pick to the end of
the job the dirty-bit queue issues no write for the line. No dirty bit
can then land between the tag read and the fold.

The write-back buffer holds two lines. Beats go out on ``l2_wb`` after
their command has transferred, quarter 0 to 3, lines in command order. The
one command register sends write commands ahead of reads, and the reads of
ready entries in turn.

Read order
----------

The L2 processes commands in the order of ``l2_req``. A read of line X
must therefore not overtake a write of X. An entry sends its read command only when:

- its own victim has been chosen, so that a refill never waits in the line
  buffer for a victim that needs another fill,
- the victim engine is not between a tag read and the arrival of that tag,
  when the victim address is still unknown,
- the engine's current victim line is not X, unless it has been found
  clean or pushed into the write-back buffer,
- the write-back buffer holds no write command for X that has not yet been
  sent.

Without these rules a miss to a line being evicted would read the L2 copy
from before the write-back.

Refill
------

Refill beats are collected in one line buffer. When the line is complete
and its entry is victim done, a refill slot is requested. The grant, at the
end of cycle F-1, returns the entry's parked requests to waiting. In slot
cycle F the four data macros of the victim way, its tag macro (valid, clean,
with the codeword) and the halt entry are written, and the pseudo-LRU state
is touched. Lookups entering A from F+1 see the line, and the parked
requests, now the oldest waiting entries, issue from F+1 in order. The
stores among them are applied like any store hit.

The entry then settles for three cycles. An access that looked up the set
before the fill misses in W, finds the entry settling and is replayed, and
it hits on its second pass. The entry is freed once no queue entry is bound
to it.

Maintenance slots
-----------------

A maintenance slot is a cycle in A without a request, granted a cycle
ahead so that issue can be suppressed. Slots go to the refill first, then
to the victim engine (slot 1, slot 3 and flush bubbles), then to a forced
dirty-bit write. The refill uses the data macros and the quarter
write-data registers, so no drain is granted in a refill slot. Slot 3 reads
the four data macros of its way, and a drain may use a macro of another
way.

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 14 24

   * - macro
     - pipes
     - drain
     - dirty-bit queue
     - slot
   * - data (*w*, *q*)
     - read when a pipe's quarter is *q* and its halt compare matches *w*
     - write, when neither pipe's halt compare enables (*w*, *q*) and no slot uses it, never in a refill slot
     -
     - refill write, slot 3 read
   * - tag *w*
     - read when either pipe's halt compare matches *w*
     -
     - write when neither pipe enables *w* and no slot uses it
     - refill write, slot 1 read, slot 3 write

Tag errors
==========

The tag compare takes a stored codeword as a hit when it differs from the
encoded request tag in at most one bit, and the way's valid bits are set.
Codewords of different tags differ in at least four bits. A word with
one error still hits its own tag and no other, and a word with two errors
hits nothing. A single-bit error therefore neither changes a result nor
delays a load. It is logged, and the corrected word, with the dirty bit
as read, is written back through the dirty-bit queue. When the queue is
full the correction is dropped, and the next lookup finds the error again.

An uncorrectable error found in W clears the halt valid bit of every way of
the lookup that holds one, at once, and queues a clean-up job for each,
which takes the line through the victim sequence without a write-back:
fold, flush, tag word cleared. The clean-up's own tag read makes no error
event. The event
carries the data-lost flag when the tag dirty bit or a queued dirty-bit
write was set. Each access whose own halt compare enabled the way gets
``err`` and is replayed, and the replay no longer enables the invalidated
ways. The line's store-buffer entries are found by set and way,
because its address cannot be read from the corrupt tag. They are drained
into the invalid line before the way can be filled again, and their stores
are lost. Errors found in a victim or sweep tag read send their own event.
A double error there means the line cannot be written back, and its data is
lost.

Data banks carry no check bits.

Every tag read that finds an error gives one event, which records the set,
the ways with an error, whether any was uncorrectable and whether data was
lost. One lookup gives one event for all its ways. A single-bit error is
logged again by each later lookup that reads the word before the
correction lands. Events cross to ``pclk`` as described under Clock-domain crossings.

Way-enable mask and sweep
=========================

The way-enable mask turns ways off for allocation and lookup. It follows
the selective-ways scheme, in which the ways that a working set does not
need are disabled, as summarized in *Resizable Caches in an SMT GALS
Processor*, section 6 (Related Work). The same paper resizes its L1 data
cache by ways (section 2.1), and *Reconfigurable Cache for a Multithreaded
Processor*, section 2.2, chooses the number of ways of a data cache for each
program. Here software sets the mask through the WAY_ENABLE register, and
the cache keeps its contents correct across every change.

A new mask applies in two parts. Ways that it turns on join lookup and
allocation at once. Ways that it turns off leave allocation at once and are
then swept, and they leave lookup only when the sweep ends. During a change
the lookup mask is therefore the old mask ORed with the new one. Were the
new ways left out of lookup, a miss allocated in them could never find its
own line.

The sweep first waits for every miss entry whose victim lies in a
turned-off way. It then takes every line of those ways, set by set,
through the victim sequence: invalidate, wait for earlier lookups, drain,
resolve the dirty state, write back. Its jobs alternate with miss victims
in the victim engine, and a line whose halt valid bit is already 0 is
skipped. The engine's tag reads, tag writes and line reads use maintenance
slots, which go ahead of new requests, so the sweep ends under any
traffic. When it ends the
``clk`` domain takes the new mask for lookup and acknowledges it. A write of
0 to the mask leaves way 0 on.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.952 ns
     - pipes, memories, store buffer, miss entries, L2 channels, the ``clk`` side of both crossings
   * - ``pclk``
     - 10 ns
     - APB registers and the ``pclk`` side of both crossings, asynchronous to ``clk``

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer of their own domain. Only those synchronizers use
asynchronous flops. Every other flop has a synchronous reset or none, since
the scan flops have no asynchronous reset. In ``scan_mode`` the
synchronizers are bypassed. The bypass is built from kit cells (an inverter
and an AO22) in ``reset_sync``, because a synthesized multiplexer can merge
into a gate with a consensus term, and then holding ``scan_mode`` at 0 no
longer cuts the raw reset in timing.

Each ready and valid output is the AND of its flop with the synchronized
reset of its domain, so that it falls as the reset asserts and no port
completes a transfer at the edge where its logic enters reset. The AND is a
kit cell in the ``reset_gate`` wrapper, one named instance for each of the
eight outputs (``u_core_req0_ready_gate`` and so on). The path starts at an
asynchronous assertion and is bounded by ``set_max_delay`` of one ``clk``
period to the gate's output pin, because the port's output delay, 5 ns on
``apb_pready``, could never be met from an asynchronous start. Beyond the
gate the assertion is not timed against the port's output delay, while the
clocked paths through the gate, from the output flop and from the reset's
release, run on to the port and keep its budget. In ``func`` the assertion reaches
the gate through the synchronizer's clear-to-output arc, which the layout's
timer leaves out of its stages, so every routed layout is timed once more
with those arcs on, at SS and FF, by ``make reset-bound-check``, which fails
a gate without a path through a clear pin or a missed bound. On the routed
layouts of releases 1.0 to 1.2 the worst gate had 460.0 ps of slack at
952 ps and 393.4 ps at 869 ps, both at ``apb_pready`` (run reset-1).
Bounded at the port, as in run synth-hb6, ``apb_pready`` missed by
4,171 ps.

Reset of one domain
-------------------

A reset of one domain clears that domain's state and leaves the other
running. After ``rst_n`` alone the cache is empty, accesses in flight are
dropped, and the lookup mask is 1111 until the ``pclk`` side sends the
written mask again. The core's request side and the L2's channel state are
reset with ``rst_n``, because neither side can finish a transfer that the
other has forgotten. After ``presetn`` alone the registers return to their
reset values, and the mask 1111 is sent to ``clk`` and applied like a
write.

Clock-domain crossings
----------------------

The mask crosses from ``pclk`` to ``clk`` by a request and acknowledge
toggle pair, the mask being held stable in ``pclk`` until acknowledged.
``clk`` acknowledges when it has applied the mask, after the sweep, and
only a mask that it took since the handshake last left idle. A sweep
started before a reset of ``pclk`` alone runs to its end unacknowledged,
and the mask sent after the reset is then taken as a new change. A write
while a change is in flight is sent after the acknowledge.

Error events cross the other way. ``clk`` holds one event until an
acknowledge toggle returns from ``pclk``, and counts the events that arrive
meanwhile. The count goes with the next delivery and is added to
ERR_MISSED. A count left after an acknowledge is sent alone. Since ECO 1 a
delivered event that finds an uncorrectable event in ERR_LOG is counted
too, and the logged event is kept (PAGOSA-L1D interface, section Error log).

Either reset takes both sides of both handshakes to idle at once. A side
leaves idle only when its own reset has ended and it has seen, through a
synchronizer, that the other side's has too. Both sides are then clear before
either starts a transfer. The ``clk`` side then sends a held event again,
and the ``pclk`` side sends its current mask. After ``presetn`` alone the
log has been cleared, and a resent event is seen once.

Every crossing path is bounded by ``set_max_delay`` of one ``clk`` period
with ``set_false_path -hold``. ``scan_mode`` and ``scan_en`` are static in
each mode.

Scan and clock gating
---------------------

Every flop except those of the reset synchronizers is replaced by a scan
flop. There are 8 chains, balanced within
10% and stitched by location after global placement, and no chain ends on
the first stage of a synchronizer. The ``pclk`` flops sit at the head of
one chain behind a lockup latch. Both clocks shift at 10 ns. In run real3
(HALT_BITS 5) the chains hold 2,133 and 2,134 flops.

Clock gates are kit ``ICGx1_ASAP7_75t_L`` cells behind a wrapper, with the
test enable tied to ``scan_en``. They gate each entry of the halt array,
each store-buffer and miss entry, and idle pipeline stages. The halt array
alone has 1,024 of them, and the netlist of run real3 has 1,040 in all.

The ``clk`` tree comes in from the west edge. The macro clock pins hang on
their own subtree about 50 ps ahead of the registers. The early clock
covers the macros' 50 ps hold time on their inputs without hold buffers and
gives that time to stage T. Its offset is checked at every corner, because
an early clock that turns late would break stage T.

The subtree has one buffer pair at the mouth of each pin channel, driving a
leaf beside the macro pins. Each pair is fed from the net of the register
tree whose arrival comes nearest the 50 ps lead, and never from a net behind
a clock gate. This replaced a single root in the middle band, whose ten
long wires to pins at the die edges fell well short of the lead (commit
428b92a). In run B2 (HALT_BITS 5), after repair behind the tree, the
macros lead the registers by 59.2 ps at SS, 43.6 ps at TT and 35.0 ps at FF
on placement parasitics. On the extracted routing of run hb8-final
(HALT_BITS 8) the lead is 52.3 ps at SS, 39.5 ps at TT and 33.0 ps at FF,
and setup is met at every corner, stage T included.

Timing budgets
==============

The budgets below are estimates from the SS Liberty and the typical macro
model, to be replaced by placed and routed timing.

The whole design has been timed after the clock tree and global routing
only in run B2 (commit 0dc3bb4, HALT_BITS 5), at SS with OCV and
uncertainty. After the clock tree and its repair the setup WNS was +8.6 ps
and the hold WNS +5.3 ps at SS and FF. On the global route's parasitics the
setup WNS fell to -49.7 ps, and repair brought it to +1.2 ps, with a hold
WNS of +6.7 ps and 4,652 hold buffers in all. Timing on the detailed
route's extracted parasitics has not been reported. A figure that
includes macro paths rests on the typical macro model and is an estimate.
At 8 bits only the synthesized netlist has been timed. Run synth-banked-hb8
misses by 6.7 ps with ideal clocks and no wires, on request queue and
store-buffer logic, not on stage A.

Stage A
-------

The path starts at the request queue's operand flops and ends at the way
enables of the 20 macro flop sets. Inside a bank the row decode, the 32-to-1
read and the halt compare run in series, and the 8-to-1 bank select follows
outside. The bank select decode runs beside the bank and is not on the path.
The figures below scale the first estimates of the single 256-set array by
the depth of each tree (a 256-to-1 read of 199 ps has eight levels of two
inputs, the 32-to-1 read five and the bank select three) and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - stage A at SS, ps (estimate)
     - LVT
     - SLVT on decode, read and compare
   * - clock to output (scan flop)
     - 71
     - 71
   * - sum-addressed row decode of set bits [4:0]
     - 200
     -
   * - row select fan-out in the bank
     - 60
     -
   * - 32-to-1 AND-OR read in the bank
     - 125
     -
   * - halt compare and valid
     - 105
     -
   * - wire from the bank to the select
     - 40
     - 40
   * - 8-to-1 bank select
     - 75
     -
   * - enable combine with mask and arbitration
     - 83
     -
   * - logic above in SLVT
     -
     - about 470
   * - setup
     - 29
     - 29
   * - uncertainty 30 and OCV 5%
     - 75
     - 65
   * - total
     - 863
     - about 675
   * - margin in 952
     - 89
     - about 275

In LVT the margin is about 89 ps, under 10% of the period and too little
for placed wire, which took 120 to 200 ps on this path in the first
placements. Stage A closes only with SLVT on its decode, read trees and
compare. That is about 11,000 cells, 14% of 81,000, within the 32% SLVT
allowance.

The figures measured so far are below. The synthesized netlists are timed
at SS with ideal clocks and no wires, the placed design at SS with ideal
clocks, OCV and uncertainty on placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - netlist
     - HALT_BITS
     - stage A arrival, ps
     - stage A slack, ps
   * - run synth-hb6, single array (commit 703b120)
     - 6
     - 755
     - +151
   * - synthesis of commit fc9d145, banks kept
     - 5
     - 755
     - +151
   * - synthesis of commit dea8794
     - 5
     -
     - +145
   * - synthesis of commit dea8794
     - 8
     -
     - +181
   * - run real3, placed (commit 323a30e)
     - 5
     - 836
     - +45

The synthesis of fc9d145 is compared with that of the single array on
commit 7a1ae1c, which arrived at 785 ps (+118 ps). The banks shorten the
logic by about 30 ps, but their main gain is in placement. With the single
array the placed path missed by up to 47 ps in run real_b and passed with 9
ps in run real2. In run real3 it passes with 45 ps, and the worst placed
end is a request queue path, not stage A. Synthesis
chose SLVT for 7.6% to 10.4% of the cells at 2 to 8 bits (runs
synth-banked-hb2 to synth-banked-hb8).
After setup repair 19.3% of the instances of run real3 are SLVT. The
figures at 8 bits have not yet been placed, and the clock tree and routed
wires are not in any of them.

Stage T
-------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - stage T at SS, ps
     - LVT
     - SLVT on compare and broadcast
   * - macro clock to output, 218 with the 10% derate
     - 240
     - 240
   * - wire to the compare
     - 20
     - 20
   * - one-bit-tolerant compare over 32 bits
     - 298
     - about 215
   * - hit broadcast to the quarter groups
     - 200
     - about 145
   * - way select
     - 85
     - 85
   * - setup
     - 29
     - 29
   * - uncertainty and OCV
     - 75
     - 70
   * - total
     - 947
     - about 805
   * - margin in 952, without the early macro clock
     - 5
     - about 145

The SLVT figures scale the LVT ones by 0.72, the ratio that the stage A
estimate gives. The 50 ps early macro clock comes on top of the margins
above. In run synth-hb6 (ideal clocks, no wires) the path from a tag macro
through the compare, the hit net (fanout 128) and the way select arrives at
711 ps, 194 ps of slack.

Stage M and the ports
---------------------

Stage M launches from the enable flops and ends at the macro inputs, 50 ps
early. It has 952 - 50 (early clock) - 71 (clock to output) - 55 (macro
setup with derate) - 75 (uncertainty and OCV) = 701 ps for the wire. The
farthest macro pin lies about 250 um from the enable flops, which takes
about 150 ps buffered (estimate), so stage M has about 550 ps of margin.

The core ports have 380 ps of input and output delay, which leaves 952 -
380 - 29 - 30 = 513 ps from an input pin to its register and 952 - 380 -
71 - 30 = 471 ps from a register to an output pin. The request queue's
insert must therefore use the port's valid only as a final write enable.
In the synthesized netlist of af0d660 the valid passed about 620 ps of
insert logic and missed by 144 ps, and in run synth-hb6 it still missed by
48 ps because the valid decided the write position. The queue now writes
port 0's payload into the tail entry and port 1's into the next whenever
ready is high, and the valid only marks the entry. In run real3 the paths
from the ports pass at placement, and the worst placed end (+36.5 ps) is
the queue's state update from its head pointer. The L2 ports have 475
ps, which leaves 418 ps and 376 ps. Every input is captured by a flop and
every output driven by one. These paths are pin wires and buffers.

Cell budget
===========

The halt array holds 256 x 4 x (``HALT_BITS`` + 1) flops, 3,072 at 2 bits,
5,120 at 4 and 9,216 at 8, and 1,024 entry clock gates at every size. Each
halt bit adds 1,024 flops, one column to each bank's two 32-to-1 reads and
one bit to each compare. The rest of the design hardly depends on the size.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - unit
     - cells at 8 bits (estimate)
     - flops (estimate)
   * - halt-tag array, eight banks with row decodes, reads, compares and entry clock gates, bank select
     - 25,000
     - 9,216
   * - store buffer, 16 quarters with addresses
     - 12,000
     - 2,900
   * - data select, alignment, forwarding, both pipes
     - 9,000
     - 600
   * - miss entries and waiting lists, write-back and refill buffers, pseudo-LRU, L2 channels
     - 12,000
     - 3,300
   * - request queue, address units, arbitration, macro enables
     - 10,000
     - 2,400
   * - tag check, APB, synchronizers, sweep
     - 7,000
     - 300
   * - total
     - 75,000
     - 18,700

The halt array's figure comes from a bank of about 2,450 cells (768 flops,
128 clock gates, decodes, reads and compares), measured at 5 bits in the
synthesis of commit fc9d145 with the banks kept, so about 19,600 cells for
the array, and from the cost of a halt bit measured below. The other rows
are estimates from structure. Their split has not been measured.

The requirements plan about 84,000 cells and a cut of about a third at 2
bits. ``HALT_BITS`` is set within 2 to 8 to the size whose count comes
nearest 84,000, and if the count is still off, the planned size is
corrected here. No logic is added to reach a size. The table gives runs
synth-banked-hb2 to synth-banked-hb8 of the runs table (commit f98a954),
and in the last column runs synth-hb2 to synth-hb8, which synthesized the
single array of commit 703b120.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 12 16 16

   * - HALT_BITS
     - standard cells
     - against 84,000
     - flops
     - SLVT share
     - cell area, um\ :sup:`2`
     - standard cells, single array
   * - 2
     - 69,082
     - -17.8%
     - 14,000
     - 9.7%
     - 10,225
     - 72,542
   * - 4
     - 74,085
     - -11.8%
     - 16,050
     - 7.7%
     - 11,186
     - 82,358
   * - 5
     - 76,054
     - -9.5%
     - 17,075
     - 10.4%
     - 11,663
     - 86,803
   * - 6
     - 76,952
     - -8.4%
     - 18,100
     - 9.4%
     - 12,122
     - 90,002
   * - 7
     - 78,241
     - -6.9%
     - 19,125
     - 7.6%
     - 12,498
     -
   * - 8
     - 81,044
     - -3.5%
     - 20,150
     - 7.7%
     - 12,980
     - 100,099

Cell areas are before the scan swap, and the counts exclude the 20 macros.
Each size has 1,040 clock gates. The flop count rises by 1,025 a bit, of
which 1,024 are halt flops. With the banks a halt bit costs 900 to 2,800
cells, about 2,000 on average from 2 to 8 bits, instead of about 4,400 with
the single array, mainly because the per-entry clock gates removed the hold
multiplexer in front of every halt flop. Synthesis now also builds buffer
trees on nets that load 16 or more register data pins, such as the fill
bus, which adds about 140 cells.

``HALT_BITS`` is 8, the only size within 2 to 8 that comes within 5% of
84,000. It was chosen on the synthesis of commit dea8794, which gave 74,092,
75,823, 76,976, 78,121 and 81,012 cells at 4 to 8 bits, within 231 cells of
the runs above. The count at 8 bits is 3.5% under 84,000, so the planned
size is corrected to about 81,000 standard cells. The structure above gives
75,000, so the count is 8% above the estimate.

The cut at 2 bits is much less than a third. From 8 to 2 bits the count
falls by 14.8% and from 6 to 2 bits by 10.2%, while throughput does not
change. The single array cut 27% from 8 to 2 bits (runs synth-hb2 and
synth-hb8), because its halt bits cost more. The SLVT share is far inside
the 32% allowance at every size.

With 20,150 flops at 8 bits the 8 scan chains will hold about 2,520 flops
each, and one scan load takes about 25 us at 10 ns (estimate).

Floorplan
=========

Die size
--------

Utilization counts standard cells, taps and macros over the core area, as
the flow reports it, and is set to 66% on the scan-inserted netlist before
timing repair. The macros take 16 x 16.72 x 84 + 4 x 8.93 x 42 = 23,972
um\ :sup:`2`. Taps of two sites (0.029 um\ :sup:`2`) stand every 25 um
of row. The die adds a margin of 2.16 um (40 sites, 8 rows) on each side
and keeps 1.25 to 1, and the core is a whole number of rows.

The frozen netlist (run hb8-final, RTL commit ed12c23, HALT_BITS 8) has
14,599 um\ :sup:`2` of cells once the flops are swapped for scan flops,
and 10,724 tap and end cells take 313 um\ :sup:`2`:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - outline, run hb8-final at HALT_BITS 8
     - width, um
     - height, um
   * - die
     - 276.075
     - 220.860
   * - core, 802 rows
     - 271.728
     - 216.540

The core area is 58,840 um\ :sup:`2`, and (14,599 + 313 + 23,972) / 58,840
gives 66.08% utilization before timing repair, 68.08% once placed and 71.1%
after routing. Each 1,000 um\ :sup:`2` of cells changes the die width by
about 3.6 um. The outline is fixed at RTL freeze from this netlist, as the
floorplan and scan check measured it on the placed design.

Arrangement
-----------

.. code-block:: text

                                 north
   +--------+-----------------------------------------------+-------+
   |        | Q0: w0 w1 | w2 w3   | tag 0 | Q1: w0 w1 | w2 w3 |       |
   | west   |                     | tag 1 |                   | east  |
   | strip  +----------------- middle band -------------------+ strip |
   |        | Q2: w0 w1 | w2 w3   | tag 2 | Q3: w0 w1 | w2 w3 |       |
   |        |                     | tag 3 |                   |       |
   +--------+-----------------------------------------------+-------+
                          south: APB, scan

The floorplan follows the data flow from the core on the west to the L2 on
the east.

West strip, 52 um
   Request queue, both address units, the halt array with the macro
   enable flops at its east side, the load return registers and
   alignment. The halt array is the centre of stage A and sits between
   the core pins and the macro field.

Macro field
   Four quarter groups of four data macros, quarters 0 and 1 in the north
   row and 2 and 3 in the south row. The data macros stand (84 um tall) in
   face-to-face pairs that share one pin channel. North-row macros are R0
   and MY, south-row macros MX and R180, so that the read-data pins in the
   lower 37 um of an R0 macro face the middle band. Two tag macros stand
   one above the other between the quarter groups of each row, 2 um apart,
   so that their M4 supply pins of the two nets do not meet.

Middle band
   Tag compare at the centre, the way select and write-data registers
   under each quarter group, the store buffer, and the west-east buses:
   four 128-bit quarter buses to the load pipes, the refill and the
   write-back buses.

East strip, 25 um
   Miss entries, write-back and refill buffers, pseudo-LRU and the L2
   channel registers.

Because the macro rows reach the north and south core edges, the APB registers,
synchronizers and scan ports sit at the south ends of the strips, and the
south pins lie within the strips' spans.

Sizes and margins
-----------------

The macro field is built from fixed widths, and the strips take the rest of
the core width, 68% to the west and 32% to the east, because the west strip
holds the densest logic. The pin channels start at 8 um and shrink in steps
of 0.5 um only if the strips would fall below 20 um each. Macro rows sit on
a 2.16 um grid, the common multiple of the row height and the M4 track pitch
that reaches the macro pins. The figures below are those of run real3. At 8
bits the core will be about 5 um wider, which goes to the strips, and about
4 um higher, which goes to the middle band (estimate).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - um
   * - eight data macros in a row
     - 133.76
   * - four pair channels
     - 32.00
   * - tag column and its channel
     - 16.93
   * - three gaps between pairs and column, and the halos
     - 6.00
   * - macro field
     - 188.69
   * - strips, from the core width of 265.68
     - 76.99
   * - west strip
     - 52.35
   * - east strip
     - 24.64
   * - two macro rows
     - 168.00
   * - middle band, from the core height of 211.68
     - 43.68

The unit budget, scaled to the cell area of run real3, puts about 5,900
um\ :sup:`2` in the west strip (11,100 um\ :sup:`2`, 53%), 3,300
um\ :sup:`2` in the middle band (8,200 um\ :sup:`2`, 40%) and 2,000
um\ :sup:`2` in the east strip (5,200 um\ :sup:`2`, 38%). These shares are
estimates until the placed design reports the regions.

The macros block M1 to M4. The middle band offers about 910 horizontal M4
tracks and, after the straps, about 480 M6 tracks to the roughly 900 wires
of the west-east buses. Over the macro rows, where M6 carries no straps,
each row offers about 1,300 M6 tracks. Vertical routes leave the pin
channels on M5 and M7 over the macros.

Placement
---------

Stage A, that is the address units, the halt array, the macro enable and
address flops and the logic between them, is held in a region over the west
strip. The enable flops would otherwise follow their macros across the die
and stretch the one-cycle lookup. The quarter write-data registers are left
out, because they belong under their quarter groups.

With a single 256-set halt array the placed design could not be routed. In
run real2 (HALT_BITS 5) a trial global route overflowed by 553k, with 72%,
76% and 76% average use of M2, M4 and M6 and its worst area in the west
strip at the height of the middle band. Of the 7,350 nets that crossed x =
40 um between y = 80 and 140 um, 6,100 belonged to the halt array, because
synthesis built each 256-to-1 read from gates that paired arbitrary sets.
The eight banks keep those wires inside each bank. The record Banked halt
array: placement congestion gives the cause and the figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - trial global route, HALT_BITS 5
     - single array, run real2
     - eight banks, run real3
   * - overflow
     - 553k
     - 6,905
   * - average use of M2, M4 and M6
     - 72%, 76%, 76%
     - 37%, 50%, 47%
   * - placed WNS, ps
     - -2.6
     - +36.5

The first runs through the clock tree and routing are not yet in the runs
table. Run B1 took the placement of run real2 through the clock tree, and
its global route left 22% of the die over capacity, so it stopped there.
Run B2 took the banked RTL (commit 0dc3bb4, HALT_BITS 5) through detailed
routing. Its global route left 1.1% of the die over capacity, at worst 108%
at (82.1, 93.5) um, and the gcell edges over their adjusted capacity all
still had free tracks.
Detailed routing ended after 7 iterations with the signal nets clean except
for two M4 spacing markers at the pins of tag macros 1 and 2, and with
markers on the supply nets that the power grid must remove (section Power
grid and IR drop).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - edge
     - pins
     - ports
   * - west
     - 410
     - core requests to the north of the centre, ``clk`` and ``rst_n`` at the centre, core returns to the south
   * - east
     - 303
     - refill to the north, commands in the middle, write-back to the south
   * - south
     - 101
     - ``pclk``, ``presetn``, ``apb_*``, ``scan_en``, ``scan_mode`` and chains 0 to 3 under the west strip, chains 4 to 7 under the east strip

Side pins are on M4 and south pins on M5, each on a track. The 410 west
pins need one in every 0.53 um of the 216 um edge, against about 4,500 M4
tracks. The 93 south pins under the west strip have about 1,090 M5 tracks
in its 52 um.

Power grid and IR drop
======================

M1 and M2 carry the follow-pin rails. M7 carries vertical straps and M6
horizontal straps over the whole core, the macros included, with stacked
vias from the straps to the rails and from M7 to the macros' M4 supply
pins. The macros block only M1 to M4, and an M6 strap is continuous across
each macro row, its halos and its channels, because M7 straps joined only
outside the macro rows carry a macro's current over tens of um alone.
Supply pins are on M7. The straps take 30% of each layer's tracks, 15% a
rail, which is the most the requirements allow, because a lighter grid does
not meet 3%.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - layer
     - width, um
     - pitch a rail, um
     - tracks a rail
     - metal a rail
   * - M7
     - 0.544
     - 4.736
     - 11 of 74, 14.9%
     - 11.5%
   * - M6
     - 0.16
     - 2.16
     - 5 of 33.75, 14.8%
     - 7.4%

M6 cannot be wider, because it runs along the rails and would cover the
other net's rail vias.

The project's strap-share check counts a track as taken when a wire of the
least width on it would come closer to a strap than the spacing for the
strap's width, and reports the most crowded position along each layer. On
the grid of run real3 it reads 29.7% of the M6 tracks (VDD 15.2%, VSS
14.5%) and 29.2% of the M7 tracks, under the 30% limit. The M6 rails
differ because 2.16 um is not a whole number of tracks, so a strap's
offset from the track grid changes from one strap to the next. The VDD
straps therefore take slightly more than the 15% a rail planned, and the
limit holds with 0.3% of the tracks to spare.

The stacked vias use a cut pitch of 0.078 um, which leaves 46 nm between
cuts where the deck wants 45 nm on V6. Where an M6 strap lies on a rail, the
rail's stack joins it to each M7 strap that it crosses, and the strap carries
no via array of its own there, because the two sets of cuts would stand 8 nm
apart. A strap that ends at the edge of a pair channel is stretched over the
stacked via pads that it touches, so that its M6 stays a rectangle. The
record Supply grid: V6 cut spacing and tag macro pins gives the markers
before and after.

Each rail is fed on its M7 straps at points 50 um apart in both directions,
starting at the die edges. They model the chip's bumps over the block and
are sign-off's power sources. Over the 276.075 by 220.860 um die this gives
six columns and five rows, 30 points a rail. The drop limit is 3% of the supply
a rail, 18.9 mV at 0.63 V and 21 mV at 0.7 V. It is this level's share,
and the chip's grid above the feed points has its own.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - load (estimate)
     - 0.63 V
     - 0.7 V
   * - 16 data macros at 2.5 mW
     - 40 mW
     - 40 mW
   * - 4 tag macros at 1.0 mW
     - 4 mW
     - 4 mW
   * - cells at 1.05 GHz
     - 28 mW
     - 34 mW
   * - total
     - 72 mW
     - 78 mW
   * - current a rail
     - 114 mA
     - 111 mA

The cell figure is for 8 halt bits. It assumes about 8,800 of the 20,150
flops clocked in every cycle (the halt array and the store-buffer and miss
entries are gated), the 1,040 clock gates, the clock tree, and 10% activity
on the logic. Sign-off
charges every macro as enabled in every cycle, which makes the drop it
reports an upper bound, and takes the cell power from the workload run's
activity.

An interior feed point serves a 50 by 50 um square and about 4.9 mA, a
current density J of 1.95 uA/um\ :sup:`2` over the core of about 58,500
um\ :sup:`2` expected at 8 bits. With the kit's resistance of
about 0.4 ohm a square on M6 and M7 and 0.5 ohm on M4, the grid's sheet
resistance is about 3.5 ohm vertically (M7) and 3.8 ohm horizontally (M6
with the rails, or the macros' M4 bars), about 3.6 ohm a square together.
Taking each square as a disk of radius a = 28 um fed at its centre through
r\ :sub:`0` = 0.5 um, the drop to its edge is J R\ :sub:`s` / 2 x
(a\ :sup:`2` ln(a/r\ :sub:`0`) - a\ :sup:`2` / 2) = 1.95
uA/um\ :sup:`2` x 3.6 / 2 x 2,800 um\ :sup:`2` = 9.8 mV. Over the data
macros the current density is 1.35 times the average, which gives about 13
mV, and the via stacks and rails add about 1 mV.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - static IR drop a rail (estimate)
     - 0.63 V
     - 0.7 V
   * - drop
     - 14 mV
     - 14 mV
   * - limit, 3%
     - 18.9 mV
     - 21 mV
   * - share of the supply
     - 2.2%
     - 2.0%
   * - margin
     - 4.9 mV
     - 7 mV

The whole sign-off of run final-1 measured 18.4 mV (2.63%) on VDD and
18.3 mV (2.61%) on VSS at 92.9 mW, of which 45.5 mW is the macros'. The
record Supply grid: static IR drop and the M5.W.3 markers compares the
figures with this estimate.

Current crowding at the feed points is not modelled and must fit in those
margins. Sign-off's IR check on the routed layout gives the figure, and it
has not been run yet.

1150 MHz grade
==============

The grade implements the RTL of release 1.1 again, from synthesis, with
``clk`` at 869 ps at SS, on release 1.1's die, pins, macro places and supply
grid, so that it can replace release 1.1 in a chip. Uncertainty, OCV, the
port budgets in absolute terms (``core_`` 380 ps, ``l2_`` 475 ps, ``apb_``
5 ns), the SLVT cap and the IR drop limit of 3% are unchanged. The macro
draw for the IR analysis scales with the clock to 2.74 mW a data macro and
1.10 mW a tag macro. Every ``set_max_delay`` of the crossings and resets is
one ``clk`` period, 869 ps.

Starting point
--------------

Release 1.1's routed layout was timed at 869 ps with the grade's macro draw
before any change (run grade-m0). The table gives the worst setup slack of
each path class at SS in the functional mode, and the ends that miss.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - class
     - worst (ps)
     - ends missing
     - worst path
   * - load return
     - -56.2
     - 112
     - ``u_tag_lookup.w_address[46]`` to ``u_stage_w.ret_data[101]``
   * - stage A
     - -43.0
     - 302
     - store-buffer entry address to ``u_stage_a.quarter_write_data``,
       and ``u_queue.a_base`` to ``u_stage_a.tag_address`` (-35.9)
   * - store buffer
     - -31.6
     - 17
     - ``u_tag_lookup.w_address`` to an entry's clock-gate enable
   * - request queue
     - -20.7
     - 1
     - ``u_tag_lookup.w_address`` to ``u_queue.state``
   * - input port
     - -18.6
     - 5
     - ``l2_rfl_valid`` to ``u_refill.line_data``
   * - output port
     - -17.2
     - 2
     - ``u_clk_reset.second_q`` to ``l2_rfl_ready`` and ``l2_req_valid``
   * - miss and L2
     - -1.9
     - 1
     - tag macro output to ``u_miss_unit.job_word``

In all 438 of 43,717 ends miss, by 6.2 ns in total. Hold is met at every
corner (+13.1, +12.4 and +4.7 ps at SS, TT and FF), and the scan shift has
157 ps of setup slack. The two worst load-return paths carry three and five
hold buffers on their trunk (92.3 and 123.1 ps at SS), ahead of a fanout
that also reaches the tag macros' address pins. The way-enable flops meet
(``tag_enable`` +9.3 ps, ``data_enable`` +3.7 ps, ``m_enable`` +66.2 ps) and
``dirty_issued`` misses by 1.6 ps, so stage A's misses lie on the
store-buffer drain and the tag address, not on the halt read and compare. At the workload the cells
draw 51.8 mW and the macros 49.9 mW, and the static drop is 20.1 mV (2.88%)
on VDD and 20.0 mV (2.86%) on VSS.

Budgets
-------

Each class is closed by a new synthesis at 869 ps and the repair of the
released flow, and the budgets below are what the grade's layout must keep.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - budget
   * - setup, every class
     - at least 0 at SS in sign-off. The layout's timer read the routed
       setup of release 1.0 14.5 ps worse than sign-off (+12.3 against
       +26.8 ps), so a routed layout at 0 ps or better in the layout's
       timer is the aim.
   * - hold
     - at least 0 at every corner in sign-off. The repair aims at 5 ps in
       the layout's timer, which must cover the measured gap between that
       timer and sign-off at FF, as in ECO 1 (2.9 ps on release 1.0).
   * - hold buffers
     - on the branch that needs them. A buffer on the trunk of a path with
       less than 20 ps of setup slack is counted in the record.
   * - clock offsets
     - none beyond the SRAM clock lead of about 50 ps. A later clock at the
       registers that capture stage A (the 20 enable sets, ``m_enable`` and
       ``dirty_issued``) is held back unless those ends miss, because the
       macro address and enable paths that follow them would pay the same
       amount.
   * - SLVT
     - at most 32% of the routed netlist's standard cells. Synthesis maps
       with LVT and SLVT, and repair swaps threshold where a path needs it.
   * - cell power
     - about 57 mW at the workload, from the limit of 21.0 mV at the
       measured 0.198 mV a mW
   * - static drop
     - at most 21.0 mV a rail. At run grade-m0's 101.7 mW the drop was
       20.1 mV, so 0.9 mV (about 4.5 mW) is left for a new layout's
       power and placement.

The grid keeps release 1.1's straps and feed points. Rows in a narrow macro
channel end up to 4 um from the nearest stack of one rail, because the M7
strap nearer the end lies over the macro halo. Clock buffers at such a row
end draw their current along the 18 nm rails, which gave the worst drop of
release 1.0's grid record. The grade's grid stage therefore copies the rail
stack to each row end whose nearest stack is more than 2.5 um away, up to
M6, and joins it by an M6 piece to that M7 strap over the halo. Only the
grade's grid stage does this, so the released grids stay as they are.

Verification
============

The testbench is written from the interface document and a reference
model, and checks every return against the model. Its runs are listed with
the findings they cover in the design review. All twelve runs (``workload``,
``random`` with seeds 1 to 3, ``evict``, ``order``, ``full``, ``tagerr``,
``mask``, ``reset``, ``preset`` and ``apb``) pass in two simulators with the
RTL of commit 266a2c8 (``HALT_BITS`` 8) and the testbench of commit 5b66ddd.
The workload run gives 2.000 accesses a cycle, 1.001 stores a cycle for the
new-quarter store stream and a largest load latency of 5 cycles.

On the same testbench sign-off's design, bench and mutant checks pass: 16
of 16 bench runs, 27 of 30 mutants killed in all and 15 of 20 in the
control logic, against bars of 26 and 14. Of the eight surviving mutants,
two change the pseudo-LRU victim choice, which the interface leaves free.
Coverage has not been run.

Two Murphi models check the order and replay rules at the smallest size at
which requests collide: one set of two ways and two miss entries. The
message model holds the L1 side of one set and the L2 partner with its
command queue. The pipeline model runs both pipes cycle by cycle through A,
M, T and W with the request queue, the miss entries and their waiting
lists, the victim engine, a two-entry store buffer, the dirty-bit queue,
the refill slot, a way-off sweep and a reset of the ``clk`` domain, with no
stall or bypass beyond those stated here. With every rule in place neither
model finds a counterexample, and with each review rule switched off the
model ends on the check that the rule protects. The runs and their state
counts are in the Protocol models document, section Results.

The models settled four points that this specification adopts:

- The L2 must take the write-data beats of an accepted write command while
  earlier reads still wait for the cache to take their refill beats.
  Otherwise a refill held in the line buffer for a victim that waits for a
  write-back line, and an L2 that takes data only for the command at its
  head, deadlock.
- The fold of a victim's queued dirty-bit write is made at V+3 and no
  earlier.
- The victim way stays reserved until the miss entry is free.
- A miss with no way it may choose keeps its entry and waits, and nothing
  is replayed for it.

The models leave out tag errors and the clean-up job, more than one set
(so the window between a swept set and the end of the sweep), byte masks,
the real table sizes, throughput and latency, and the crossings under a
reset of one domain. The pipeline model writes a victim to the L2 at once
and forces a dirty-bit write after one busy cycle instead of up to eight.
Liveness is checked in the message model only. These parts are covered by
the testbench alone.
