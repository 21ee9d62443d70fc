=======================
PAGOSA-L1D interface
=======================

PAGOSA-L1D is the level-one data cache of one 64-bit core. The core sends
loads and stores on two request ports and receives one return for every
access on two return ports. Line reads and line writes go to the L2 on three
valid/ready channels. Software sets the way-enable mask and reads the error
log through an APB3 slave on its own clock. Everything seen at these ports
is specified here, including the outcome wherever two requests meet on one
address or resource. The internal structure is described in the PAGOSA-L1D
specification. The document describes the block as of ECO 2 and says where
release 1.0 behaves differently. Releases 1.1 and 1.2 differ in the cases
that ECO 2 repairs, which the release history lists.

Conventions
===========

Every core and L2 port belongs to ``clk``. Inputs are sampled and outputs
change at the rising edge of ``clk``. A transfer takes place at an edge at
which both valid and ready are high, and a transfer in cycle *n* is the one
at the edge that ends cycle *n*. The APB port belongs to ``pclk`` in the
same way.

Addresses are physical byte addresses of 40 bits. Data is little-endian.
Byte *i* of a doubleword is bits [8i+7:8i], and byte *i* of a 16-byte
quarter is bits [8i+7:8i] of a 128-bit beat. A line is 64 bytes (address
bits [39:6]) and holds four quarters, quarter *q* being bytes 16q to 16q+15.

A line is in one of 256 sets, given by address bits [13:6]. Two accesses
share a set when these bits are equal, and share a quarter when bits [13:4]
are equal.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - cache clock, 0.952 ns (1.05 GHz)
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``pclk``
     - in
     - 1
     - register clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - reset of the ``pclk`` domain, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``scan_mode``
     - in
     - 1
     - 1 in test, bypasses both reset synchronizers. Held at 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - 1 during scan shift. Also the test enable of every clock gate. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     - serial input of scan chains 0 to 7
   * - ``scan_out``
     - out
     - 8
     - serial output of scan chains 0 to 7. It carries no function outside test.

Core request, one set per pipe
------------------------------

Each pipe *p* (0 or 1) has its own request port with the prefix
``core_req{p}_``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``core_req{p}_valid``
     - in
     - 1
     - a request is presented
   * - ``core_req{p}_ready``
     - out
     - 1
     - the cache can accept a request on this port. Both ports show the same value.
   * - ``core_req{p}_id``
     - in
     - 8
     - tag chosen by the core, returned unchanged with the access
   * - ``core_req{p}_op``
     - in
     - 1
     - 0 load, 1 store
   * - ``core_req{p}_size``
     - in
     - 2
     - 0 one byte, 1 two bytes, 2 four bytes, 3 eight bytes
   * - ``core_req{p}_signed``
     - in
     - 1
     - 1 sign-extends a load of 1, 2 or 4 bytes. Ignored for size 3 and for stores.
   * - ``core_req{p}_base``
     - in
     - 40
     - base address
   * - ``core_req{p}_offset``
     - in
     - 12
     - offset, two's complement, added to the base
   * - ``core_req{p}_wdata``
     - in
     - 64
     - store data, the low 8, 16, 32 or 64 bits by size. Ignored for loads.

Core return, one set per pipe
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``core_ret{p}_valid``
     - out
     - 1
     - a return is presented. There is no ready, and the core takes every return.
   * - ``core_ret{p}_id``
     - out
     - 8
     - id of the access
   * - ``core_ret{p}_data``
     - out
     - 64
     - load data aligned to bit 0 and extended to 64 bits. 0 for a store.
   * - ``core_ret{p}_err``
     - out
     - 1
     - this access found an uncorrectable tag error

L2 channels
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``l2_req_valid``
     - out
     - 1
     - a line command is presented
   * - ``l2_req_ready``
     - in
     - 1
     - the L2 accepts the command
   * - ``l2_req_write``
     - out
     - 1
     - 0 line read, 1 line write
   * - ``l2_req_addr``
     - out
     - [39:6]
     - line address
   * - ``l2_req_id``
     - out
     - 3
     - miss entry (0 to 7) of a line read. 0 for a line write.
   * - ``l2_wb_valid``
     - out
     - 1
     - a write-back beat is presented
   * - ``l2_wb_ready``
     - in
     - 1
     - the L2 accepts the beat
   * - ``l2_wb_data``
     - out
     - 128
     - one quarter of the line being written
   * - ``l2_rfl_valid``
     - in
     - 1
     - a refill beat is presented
   * - ``l2_rfl_ready``
     - out
     - 1
     - the cache accepts the beat
   * - ``l2_rfl_data``
     - in
     - 128
     - one quarter of the line being read
   * - ``l2_rfl_id``
     - in
     - 3
     - id of the line read that the beat answers

APB register port
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``apb_psel``
     - in
     - 1
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - APB3 enable, high in the access phase
   * - ``apb_pwrite``
     - in
     - 1
     - 1 write, 0 read
   * - ``apb_paddr``
     - in
     - 12
     - byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid in the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - high except while the ``pclk`` domain is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - always 0

Port timing and electrical conditions
-------------------------------------

Every output is driven by a flop. The only gate after an output flop is the
AND with the synchronized reset on each ready and valid output, which takes
the output low as soon as its domain enters reset. No input reaches an
output through logic, and no ready depends on a valid in the same cycle.

The constraints use the budgets below, measured from the mean clock arrival
at the port registers. The table holds in both modes, and in ``shift`` both
clocks run at 10 ns. The assertion of a reset is bounded to one ``clk``
period at the output of each ready and valid gate rather than at the port,
because an asynchronous start has no clock edge for the port's output
delay. In ``func`` the assertion reaches the gate through the asynchronous
clear of its domain's reset synchronizer, and in ``shift`` through the
synchronizer's bypass. Every input, the clocks included, is driven by a
``BUFx2_ASAP7_75t_L``, and every output drives a load of 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 20

   * - ports
     - clock
     - input delay
     - output delay
   * - ``core_*``
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``l2_*``
     - ``clk``
     - 475 ps
     - 475 ps
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 380 ps
     - 380 ps

``rst_n`` and ``presetn`` are
asynchronous, have no input delay and reach only the reset synchronizers,
bounded to one ``clk`` period. ``scan_mode`` and ``scan_en`` are constant
in each mode (0 in ``func``, 1 in ``shift``).

Core requests
=============

A request transfers on port *p* at an edge where ``core_req{p}_valid`` and
``core_req{p}_ready`` are both high. Either port, or both, may transfer at
one edge. A request that has not transferred may be changed or withdrawn,
because the cache keeps nothing from it.

The ready outputs are registered and equal. Ready is high in a cycle only if
the request queue has room for two more requests after every request
accepted at earlier edges. The core never needs to look at more than the
ready of the cycle. Ready may fall in any cycle, and the core must not
assume a queue depth.

Requests are in program order. A request accepted at an earlier edge is
older, and of two requests accepted at one edge the one on port 0 is older.

The address is ``base`` plus ``offset`` sign-extended to 40 bits, modulo
2\ :sup:`40`. The access covers 1, 2, 4 or 8 bytes by ``size`` and is
aligned down to its size, so the address bits below the size are ignored
and no access crosses a quarter. A store writes the low 8, 16, 32 or 64
bits of ``wdata`` to those bytes. There are no other operations. Every
address is cacheable, and there is no flush or invalidate request.

Core returns
============

Every accepted access, load or store, returns exactly once, on either return
port. Both return ports may be valid in one cycle. A return carries the id
of its access. Ids are never compared, and the core may repeat them.

A load returns the addressed bytes at bit 0, zero-extended, or
sign-extended when ``signed`` is 1 and the size is below 8 bytes. A store
returns with data 0 once it has been entered into the store buffer.

``err`` is 1 on an access whose lookup found an uncorrectable error in a
tag of a way that its own halt compare enabled. Such an access is still
completed. It is replayed after the line has been invalidated and returns
once, with err set and with the data of its replay.

Order of returns
----------------

Returns of accesses to one line come in program order. When two accesses to
one line return in the same cycle, the older is on port 0. Accesses to
different lines may return in any order, so a hit can return ahead of an
older miss.

Load latency
------------

A load that transfers in cycle 0 and hits without bank conflict returns
in cycle 5. Without bank conflict means that it enters stage A in cycle 1
and is not replayed. That is the case when every older request has already
entered stage A, none of them is replayed, the request accepted with it
at the same edge, if any, shares its set and uses a different quarter, and
no maintenance slot (a refill write, a victim or sweep access to the
macros, or a forced tag write) takes stage A in cycle 1. Any other load can
take longer, and no upper bound is specified for a miss.

Throughput
----------

Two accesses are accepted in every cycle when every pair shares a set and
uses different quarters, every line is present and at most one store per
cycle needs a new store-buffer entry. A store needs a new entry when no
older store to the same 16 bytes (address bits [39:4]) is still held. The
buffer drains one entry per cycle into any data macro that neither pipe
reads and no maintenance slot uses: an entry drains in every cycle in which
such a macro holds one, from the cycle after that entry's store enters the
buffer. A stream of stores that each need a new entry runs at one store per
cycle. A store that is the first to a clean
line since its fill makes a dirty-bit tag write, which can take one cycle
from the pipes (Where requests meet). Stores that all fall in one data
macro drain only when ready falls, at about one store every two cycles,
because a single-ported macro cannot take a store's read and a drain in
the same cycle.

Result of loads
---------------

The cache serves one core, and no other agent writes the L2 lines that it
may hold. Every load returns, byte for byte, the value of the youngest store
to that byte that is older than the load, or the L2 contents when there is
none. This holds across misses, evictions, refills, replays, tag errors
corrected in one bit, and mask changes. The exceptions are an uncorrectable
tag error on a line holding stores not yet written back, and a reset of
the ``clk`` domain, both described below.

L2 channels
===========

Commands
--------

A command transfers on ``l2_req`` when ``l2_req_valid`` and
``l2_req_ready`` are high. Once the cache raises ``l2_req_valid`` it keeps
it high and the command unchanged until the command is accepted.

A line read (``l2_req_write`` 0) carries the id of its miss entry. At most
one read per id is outstanding, and an id is used again only after the
fourth refill beat of its read has been accepted. At most eight reads
are outstanding. A miss that must evict sends its read only when the
single victim engine takes it, so such misses start one victim sequence
apart. A line write (``l2_req_write`` 1) carries id 0 and is followed by
four beats on ``l2_wb``.

The L2 must process commands strictly in the order they transfer on
``l2_req``. A read therefore returns the data of every write to that line
accepted before it.

Write-back data
---------------

Each line write has exactly four beats on ``l2_wb``, quarter 0, 1, 2 and 3
in turn. Writes send their beats in the order of their commands, and the
first beat of a write is presented no earlier than the cycle after its
command transfers. Once ``l2_wb_valid`` is raised it stays high and the
beat stays unchanged until accepted. The data is the line as it stands with
every store that returned before the line was chosen for eviction or swept.

Refill data
-----------

Each line read is answered by exactly four beats on ``l2_rfl``, quarter 0,
1, 2 and 3 in turn. No beat of another line comes between the beats of one
line, and the L2 may leave idle cycles between them. Lines come in the
order of their read commands, and every beat carries the id of its read.
The L2 keeps ``l2_rfl_valid`` and the beat unchanged until accepted. A beat
that answers no outstanding read, or breaks this order, is a protocol error
and the cache's behaviour after it is undefined.

The cache accepts refill beats into one line buffer. ``l2_rfl_ready`` is
low only while that buffer holds a complete line that has not yet been
written into the macros, and for one edge after the release of a reset of
``clk`` (Reset of the ``clk`` domain). The write takes a cycle that the
pipes give up, and a line whose victim holds stores is written only once
the write-back buffer has room for the victim (Progress rules).

Progress rules
--------------

To avoid a deadlock between the channels, each side must meet one rule:

- The L2 accepts the write-back beats of every write command that it has
  accepted without waiting for a transfer on ``l2_rfl``, also while earlier
  read commands still wait for the cache to take their refill beats. An L2
  that takes write data only for the command at the head of its queue can
  deadlock with a refill held in the line buffer for a victim that waits for
  a write-back line.
- The cache accepts refill beats without waiting for a transfer on
  ``l2_req``, and presents the beats of an accepted write command without
  waiting for ``l2_rfl`` or ``l2_req``. A refill whose victim holds stores
  waits in the line buffer, with ``l2_rfl_ready`` low, until the write-back
  buffer has room, which frees only as the L2 takes the beats of write
  commands that it has already accepted, as the rule above obliges it to.

The L2 may otherwise hold any ready low for as long as it needs.

Which lines are written back
----------------------------

A line is written back only when it has been evicted or swept and holds a
store made since its fill. A line that has not been stored to since its
fill is never written back, and no line is written back twice without a
store between. A miss fills an empty way that is enabled for allocation
first, and otherwise picks its victim among the enabled ways by
pseudo-LRU. The order and number of write-backs under a given workload are
free within these rules.

Registers
=========

The registers are 32 bits wide on ``pclk``. Unmapped addresses read 0 and
ignore writes, and fields not listed read 0 and ignore writes. Outside
reset every transfer has no wait states. A write takes effect at the end of
its access phase. A read returns the register as it stood at the end of the
cycle before the one in which the transfer completes, which is the end of
the setup phase when there is no wait state.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - WAY_ENABLE
     - RW
     - 0x0000000F
     - [3:0] way-enable mask, bit *w* for way *w*. A write of 0 to [3:0] stores 0x1.
   * - 0x004
     - STATUS
     - RO
     - 0x0000001F
     - [3:0] mask in use, as last acknowledged by the ``clk`` domain. [4] mask change in progress. [5] copy of ERR_LOG[31].
   * - 0x008
     - ERR_LOG
     - RO, a write clears
     - 0x00000000
     - [31] valid. [17] data lost. [16] uncorrectable. [11:8] ways with an error. [7:0] set. An uncorrectable event is kept until a write to ERR_LOG or a reset of ``pclk``.
   * - 0x00C
     - ERR_MISSED
     - RO
     - 0x00000000
     - [15:0] events found and not logged, saturating at 0xFFFF. Cleared by a write to ERR_LOG.

Way-enable mask
---------------

A write to WAY_ENABLE stores the new mask at once and sets STATUS[4]. The
mask then crosses to ``clk`` by a request and acknowledge handshake. The
APB write never waits for the ``clk`` domain, so it completes even while
that domain is in reset.

In ``clk`` a new mask applies in two parts. Ways that it turns on are used
for lookup and allocation at once. Ways that it turns off are no longer
chosen for allocation at once, and are then swept. The sweep writes back
every line of those ways that holds a store made since its fill,
invalidates every line, and ends. Until it ends, lookups still use the
turned-off ways. When it ends, the ``clk`` domain acknowledges, STATUS[3:0]
takes the new mask and STATUS[4] clears. A mask that only turns ways on is
acknowledged without a sweep of its own, once any sweep already running
has ended. The sweep proceeds under any traffic, because its macro accesses
take cycles that the pipes give up, ahead of new requests. While a sweep
runs, requests can wait for several hundred cycles, and no bound is
specified.

A write while STATUS[4] is set is stored at once and sent when the current
change has been acknowledged. The last mask written is always applied, and
masks written in between may be skipped. Software that needs every change
applied waits for STATUS[4] to clear between writes.

The mask never has every way off. Writing back the whole cache therefore
takes two changes, for example 0001 and then 1110.

Error log
---------

Every lookup that finds an error makes one error event, for all the ways
it read and whatever the number of pipes that use the read. A tag read of a
victim or of the sweep that finds an error makes its own event. An event
records the set, the ways whose codewords held an error, whether any of
them was uncorrectable, and whether an uncorrectable way held data not yet
written back (data lost). A single-bit error is logged with [16] at 0. It
changes no result, and the tag is written back corrected.

An uncorrectable error invalidates every way of the lookup that holds one
in the same cycle. Neither the replay of the access nor the clean-up of the
line reads the error again, so one lookup gives exactly one event. An error
that has not yet been corrected or cleared is logged again by any later
lookup that reads it, so a single-bit error read by several accesses before
its correction lands can give several events.

The ``clk`` domain holds one event until the ``pclk`` domain acknowledges
it. Events found meanwhile are counted there, and the count goes to ``pclk``
with the next delivery. A delivery therefore carries one event, or none,
and a count of events that were not sent.

A delivered event is logged when ERR_LOG is empty or holds a correctable
event, which it replaces. An uncorrectable event in ERR_LOG ([31] and [16]
set) is kept until ERR_LOG is written or the ``pclk`` domain is reset.
An event delivered while one is kept is not logged, whatever its kind,
and is counted in ERR_MISSED. STATUS[5] is a copy of ERR_LOG[31]. Release
1.0 logged every delivered event, so a correctable event that arrived after
an uncorrectable one replaced it.

Each delivery adds its count to ERR_MISSED, plus one when its event is not
logged, and ERR_MISSED saturates at 0xFFFF. Below saturation, the events
logged since the last clear or ``pclk`` reset plus ERR_MISSED therefore
equal the events found since then, with two allowances:

- An event in flight during a clear may be counted on either side of it.
- An event held in ``clk`` when ``clk`` alone is reset, and the events
  counted there while it was held, are dropped and counted nowhere (Reset
  of the ``clk`` domain).

A count reaches ERR_MISSED up to about 70 ns after the last event of a
burst, so a reader that needs the final count reads ERR_MISSED until it
stops changing.

A write to ERR_LOG, with any data, clears ERR_LOG and ERR_MISSED. In the
cycle of a delivery the write acts first, so the delivered event is logged
and ERR_MISSED holds only the count that it carries.

Uncorrectable tag errors
------------------------

An uncorrectable error invalidates the line. Its address can no longer be
trusted, so stores to it that are not yet in the L2 cannot be written back.
Those are the stores that returned before the access with ``err`` set and
after the line's last write-back. They are lost, and ERR_LOG[17] is set.
Every later load of the line reads the L2 copy, with younger stores applied.
An uncorrectable error found in a victim or sweep tag read is logged the
same way, and no access returns ``err`` for it.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one address or
resource. Where it says that the order is free, the result of every access
is still the one given under Result of loads, and only timing varies.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two requests next to each other in program order, same set, different quarters
     - Both proceed together. Neither sees the other's store, since they touch different bytes.
   * - two requests next to each other in program order, same quarter (either op)
     - The younger enters stage A at least one cycle after the older, and nothing younger passes it. The younger sees the older's store.
   * - two requests next to each other in program order, different sets
     - As for the same quarter.
   * - load after a store to the same bytes, store in the store buffer
     - The load takes the bytes from the store buffer.
   * - load after a store to the same bytes, store still in the pipeline
     - The load sees the store whatever their distance. A load never sees a younger store.
   * - store after a store to the same 16 bytes (address bits [39:4])
     - The later store merges into the entry of the earlier one, and the drain writes both, the later bytes last.
   * - load or store while a store to the same 16 bytes (address bits [39:4]) is draining
     - The access sees the drained store. A store that merges into the drained entry causes it to drain again.
   * - second access to a line that is missing (load or store, either pipe, any distance)
     - It joins the first miss, no second read is sent, and it completes after the refill in program order.
   * - store to a line that is missing
     - The line is read and filled (write-allocate), then the store is applied. It returns after the refill.
   * - load after a missed load and a younger store to the same address
     - The older load returns the value from before the store, the younger load the stored value.
   * - hit to another line under a miss
     - It returns without waiting for the miss. Order free.
   * - access to a line chosen as victim
     - An access that looked the line up before it was chosen completes on it. A later access misses.
   * - miss to a line that is being evicted or swept with stores (write-back against a re-miss)
     - The read command is sent after the line's write command, so the refill holds every store. Up to that write command (or until the line is found to hold no store) the read waits.
   * - store to a line during its eviction or sweep
     - If it looked the line up before the line was chosen, it is in the write-back. Otherwise it misses, and the line is read again after the write.
   * - refill write against store drain and lookups
     - The refill write takes a cycle that both pipes give up, and the drain waits. Order free.
   * - tag write (dirty bit or corrected tag) against lookups
     - It waits at most 8 cycles for an idle tag macro, then takes one cycle that the pipes give up. Order free.
   * - store buffer full
     - A store that needs a new entry waits in the request queue with every younger request until an entry drains. Ready may fall.
   * - all eight miss entries busy
     - A new miss and every younger request are replayed until an entry is free. Order is kept.
   * - every enabled way of a set reserved by a miss or waiting for a dirty-bit write
     - A miss in that set takes a miss entry and waits until a way can be chosen. Requests to other lines go on.
   * - both pipes find the same tag error
     - One event is logged. Each access that enabled the way returns ``err`` if the error is uncorrectable.
   * - WAY_ENABLE write during a sweep
     - The write completes at once and is applied when the sweep ends.
   * - ``presetn`` during a sweep
     - The sweep runs to its end and is not acknowledged. The mask sent after the reset (1111, or a WAY_ENABLE written since) is then applied as a new change.
   * - WAY_ENABLE write turning a way off while misses to it are outstanding
     - The sweep waits for those misses to fill and then sweeps their lines.
   * - uncorrectable event logged, then another event delivered (either kind)
     - The logged event is kept. The delivered event and the count that it carries are added to ERR_MISSED.
   * - correctable event logged, then another event delivered (either kind)
     - The delivered event replaces it, and its count is added to ERR_MISSED.
   * - ERR_LOG write in the cycle of a delivery
     - The write acts first. The delivered event is logged, and ERR_MISSED holds its count.
   * - ERR_LOG write while an event crosses
     - The event is delivered before the write, which then clears it with the log, or after the write, and is then logged.
   * - any APB transfer against any core or L2 traffic
     - Independent. Order free.

Resets
======

Each domain can be reset alone while the other runs. A reset clears the
state of its own domain only. While a domain is in reset, each ready and
valid output of that domain is low, so no port accepts or presents a
transfer. A low pulse of any length resets its domain, because the
synchronizer then holds the synchronized reset low for two more edges of
its clock. In ``scan_mode`` the synchronizers are bypassed.

Reset of the ``clk`` domain
---------------------------

While ``rst_n`` is low, ``core_req{p}_ready``, ``core_ret{p}_valid``,
``l2_req_valid``, ``l2_wb_valid`` and ``l2_rfl_ready`` are low. The cache
forgets every access, miss and write-back in progress. Accesses not yet
returned never return. Stores held in the store buffer and lines not yet
written back are lost. The error event held for ``pclk``, and the count of
events found while it was held, are dropped and counted nowhere, in
ERR_LOG or ERR_MISSED. When the reset ends the cache is empty.

The core's request side and the L2's channel state must be reset with
``rst_n``, because neither side can finish a transfer that the other has
forgotten. The L2 keeps its memory. A line write counts in the L2 only when
its command and all four beats transferred before the reset.

``core_req{p}_ready`` rises at the ``clk`` edge that releases the
synchronized reset, the second or third after ``rst_n`` rises, and
``l2_rfl_ready`` one edge later. A request presented in the cycle that
follows the release is accepted. After the reset the
cache sends no write command for a line that has not been stored to since
the reset.

The ``clk`` domain's mask starts at 1111. The ``pclk`` domain sees the reset
through a synchronized indication, and STATUS reads 1111 in [3:0] and 1 in
[4] until WAY_ENABLE, sent again once the reset has ended, is acknowledged.
The ``clk`` domain applies it as a normal change. WAY_ENABLE, ERR_LOG and
ERR_MISSED are kept, so an uncorrectable event in ERR_LOG stays kept and
events found after the reset are counted against it.

Reset of the ``pclk`` domain
----------------------------

While ``presetn`` is low, ``apb_pready`` is low. WAY_ENABLE returns to
0x0000000F, STATUS to 0x0000001F, and ERR_LOG and ERR_MISSED to 0, so an
uncorrectable event is no longer kept. The cache goes on serving the
core. When the reset ends, the ``pclk`` domain sends the mask 1111 to
``clk``, which applies it as a normal change, and STATUS[4] reads 1 until
it is acknowledged. A change that ``clk`` took before the reset is not
acknowledged. If it is still sweeping, the sweep runs to its end with
allocation limited to that change's mask, and the mask 1111 is applied
after it, so STATUS[4] can read 1 for as long as that sweep lasts. An
error event that the ``clk`` domain was holding is sent again and logged
after the reset, in the cleared ERR_LOG, with the count that it carries in
ERR_MISSED. The synchronized reset is released two or three ``pclk`` edges
after ``presetn`` rises, and ``apb_pready`` rises one ``pclk`` edge after
the synchronized reset is released. A transfer that starts before then is
held by ``apb_pready`` low and completes normally once the release has
taken effect, a read returning the register's value after the reset.

Crossings after either reset
----------------------------

Either reset takes both sides of the mask and error handshakes to idle, and
they leave idle together after the reset has ended in both domains' view.
The side that kept its state then starts again: the ``clk`` side resends a
held event, and the ``pclk`` side sends its current mask. The ``clk`` side
acknowledges only a mask that it has taken since the handshake left idle.
No event is invented or repeated, and no mask change is lost.
