LEF abstract read-back
======================

Run views-1 built the hand-off views of run hb8-final2 with ``make handoff
test-views-check lef-readback liberty-readback`` at commit 35657d6 (5 min
38 s, each layout session on 8 threads). The same command from an empty
views folder at commit 92af1e9 (6 min 10 s), and again at commit b59a2b8
with the clock pins below (5 min 41 s), gave the same figures. The
abstract is written by ``write_abstract_lef -bloat_occupied_layers`` from
the routed database, so every layer that the block uses is blocked over the
whole outline and only the pins and the supply straps stay open.

Pins and obstructions
---------------------

``scripts/check_lef_pins.py`` lists every pin of the abstract with its
direction, use, edge and layer and holds it to the ports of the routed
netlist, to the pin sides of the floorplan (PAGOSA-L1D specification,
section Pins) and to the layers of those sides. It also asks for the
supplies on the M7 straps and for an obstruction over the outline on every
layer from M1 to M7.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, run views-1
     - pins, floorplan
   * - west
     - M4
     - 410
     - 410
   * - east
     - M4
     - 303
     - 303
   * - south
     - M5
     - 101
     - 101
   * - north
     - none
     - 0
     - 0

.. code-block:: text

   supply VDD (power): 57 straps on M7
   supply VSS (ground): 58 straps on M7
   outline 276.075 x 220.860 um, obstructions on M1,M2,M3,M4,M5,M6,M7
   ports 814, pins 814; on the right side and layer: east M4 303, south M5 101, west M4 410
   PASS every port has one pin of its use on the side and layer of the floorplan, supplies on the straps, obstructions on M1,M2,M3,M4,M5,M6,M7

On the bad input of ``make test-views-check``, a copy of the abstract with
``l2_req_ready`` mirrored to the west edge, the check fails on that pin
alone:

.. code-block:: text

   ports 814, pins 814; on the right side and layer: east M4 302, south M5 101, west M4 410
   FAIL l2_req_ready: on the west edge, the interface puts it on the east

The routed database marks every port as a signal, so the abstract of
commit 35657d6 gave ``clk`` and ``pclk`` as signal pins. Since commit
f533d44 the views mark the ports of both clocks as clock pins before they
write the abstract, and the check holds them to it. The earlier abstract
fails:

.. code-block:: text

   FAIL clk: use SIGNAL, not CLOCK
   FAIL pclk: use SIGNAL, not CLOCK

Read-back in a top
------------------

``make lef-readback`` reads the abstract into the layout tool with the
technology LEF alone and links a top (``scripts/block_wrapper.py``) that
takes every port of the block to a port of its own. The block is placed
8.64 um inside the die, a common multiple of every track pitch, and each
top pin faces its block pin on the die edge on the same layer. Two more
nets of the top run from the north edge, which has no block pins, to the
south edge between the pin groups, so that the router must take them round
the block. The check fails on an unrouted net, on a wire that enters the
outline deeper than the 0.2 um band that holds the pins, on a router
marker, and on a supply pin that does not join a power or ground net.

.. list-table::
   :header-rows: 1

   * - figure
     - abstract of run views-1
     - copy without obstructions on M3 to M5
   * - nets routed
     - 818 of 818
     - 818 of 818
   * - router markers
     - 0
     - 0
   * - wire over the block
     - none
     - ``across_a``, ``across_b``
   * - crossing nets, um
     - 514.3 and 514.4
     - 238.1 and 384.8
   * - VDD, VSS pins
     - joined as power and ground
     - joined as power and ground
   * - result
     - pass
     - fail

The 814 block nets take 7,034 um of M4 and M5, which is 814 straight
wires across the 8.64 um margin. With the abstract as written the two
crossing nets go round the east end of the block, 514 um each on a die
238.1 um high. With the M3 to M5 obstructions removed by hand, both took
the shortest path over the block and the check failed:

.. code-block:: text

   readback: net across_a has a wire over the block
   readback: net across_b has a wire over the block
   Error: readback_lef.tcl, 146 readback: 0 nets unrouted, 2 over the block, 0 router markers, supplies {VDD POWER} {VSS GROUND}

Not checked
-----------

The abstract carries no antenna values, which the kit does not need
because ASAP7 has no antenna rules. It also blocks the implant layers
(LVTN, LVTP, SLVTN and SLVTP) over the outline. The abstract was not
compared with the GDS, and it was read only by the layout tool. Pin access
was tried with one top wire to each pin, not with a chip's own wiring
around the block, and the supply straps were not joined to a chip grid.
