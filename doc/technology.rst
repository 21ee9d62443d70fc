=================
Technology set-up
=================

PAGOSA-L1D is routed on the ASAP7 kit with its metal stack cut to M7,
because M8 and M9 were removed from the die. The flow never reads the
stack from the installed kit directly. ``flow/tech_setup.py`` writes a copy
of every kit file that names the metal stack, with the layers above M7 left
out, and each stage of the flow finds the kit through the ``kit.mk`` and
``kit.tcl`` files that it writes beside them.

The script writes no DRC or LVS rules. The kit's decks apply to the GDS as
installed, and their rules for M8, M9 and the vias up to them find nothing,
because the GDS holds no shape on those layers (the project's GDS layer
check).

Running
=======

.. code-block:: text

   make kit
   python3 flow/tech_setup.py --kit $FLOW_HOME/platforms/asap7 --out build/kit

``--kit`` defaults to ``$FLOW_HOME/platforms/asap7``, with ``FLOW_HOME``
taken as ``/opt/orfs/flow`` when it is not set, and ``--out`` defaults to
``build/kit``. The output folder is resolved to its real path, so that no
tool reads the kit through the build link. ``make kit`` reruns the script
when the script or ``FLOW_HOME`` changes. The stages after it hash
``kit.tcl``, so they rerun only when its content changes. A run takes about
3 s, most of it spent unpacking Liberty. The script prints one line that
lists the LEF statements it left out.

Inputs
======

Paths are relative to the kit.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - file
     - use
   * - ``lef/asap7_tech_1x_201209.lef``
     - technology LEF, M1 to M9 and Pad
   * - ``lef/asap7sc7p5t_28_L_1x_220121a.lef``, ``lef/asap7sc7p5t_28_SL_1x_220121a.lef``
     - LVT and SLVT cells
   * - ``lef/fakeram_256x128.lef``, ``lef/fakeram7_256x34.lef``
     - data and tag macros
   * - ``openRoad/make_tracks.tcl``
     - routing tracks
   * - ``setRC.tcl``
     - layer and via resistance and capacitance for estimated wires
   * - ``rcx_patterns.rules``
     - extraction rules, named in place
   * - ``KLayout/asap7.lyt``, ``KLayout/asap7.lyp``
     - KLayout technology and layer properties
   * - ``lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_{SS,TT,FF}_nldm_*.lib``, gzipped or not
     - cell Liberty, 30 files
   * - ``lib/NLDM/fakeram_256x128.lib``, ``lib/NLDM/fakeram7_256x34.lib``
     - macro Liberty, one typical view each
   * - ``gds/asap7sc7p5t_28_L_220121a.gds``, ``gds/asap7sc7p5t_28_SL_220121a.gds``
     - cell layouts for the GDS merge, named in place

Outputs
=======

Paths are relative to the output folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``lef/asap7_tech_m7.lef``
     - The technology LEF without the layers V7, M8, V8, M9, V9 and Pad, the vias VIA78, VIA89 and VIA9Pad and the via rules M8_M7, M9_M8 and Pad_M9. It also holds the site ``asap7sc7p5t``.
   * - ``lef/asap7sc7p5t_28_*_1x_220121a.lef``
     - The cell LEFs without their site, which the technology LEF holds once.
   * - ``lef/fakeram*.lef``
     - The macro LEFs, unchanged.
   * - ``make_tracks.tcl``
     - The kit's tracks without M8, M9 and Pad.
   * - ``set_rc.tcl``
     - The kit's layer and via values without V7 and V8, the clock wires estimated on M5, and ``rcx_rules`` naming the extraction rules.
   * - ``klayout/asap7_m7.map``
     - The GDS layer map of M1 to M7 and V0 to V6, given below.
   * - ``klayout/asap7_m7.lyt``
     - The KLayout technology ``asap7_m7`` with that map, the LEFs above by full path, and no connection or symbol above M7.
   * - ``klayout/asap7_m7.lyp``
     - The layer properties without GDS layers 75, 80, 85, 90 and 95.
   * - ``lib/*.lib``
     - The 30 cell Liberty files unpacked, and the two macro views without their power. The generator's internal power and leakage in those views are placeholders, and the specification fixes each macro's draw for power and IR analysis (2.5 mW a data macro, 1.0 mW a tag macro), which the sign-off configuration adds as ``power.macro_mw``. Timing is unchanged.
   * - ``kit.mk``, ``kit.tcl``
     - The same variables for make and for Tcl (``KIT_TECH_LEF``, ``KIT_SLOW_LIBS`` and so on, and ``KIT_DROPPED_GDS_LAYERS``).

Clock wires are estimated with the values of M5, because the kit's one
average value for clock nets (51 ohm/um) is for a thinner wire than the M5
that carries the tree (19 ohm/um).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - layer
     - GDS layer
     - in the trimmed set
   * - M1 to M7
     - 19, 20, 30, 40, 50, 60, 70
     - kept, with datatype 0 for shapes, 2 for labels and 251 for pins
   * - V0 to V6
     - 18, 21, 25, 35, 45, 55, 65
     - kept, with the V0 label on 29/0
   * - V7, M8, V8, M9, V9
     - 75, 80, 85, 90, 95
     - removed
   * - boundary, die area, gate, comp
     - 100, 235, 7, 101
     - kept

The GDS numbers are written into the script from the kit's layer table,
and each run checks them against the KLayout technology's LEF/DEF layer
map.

Bad kits
========

The script stops with one line that starts with ``tech_setup:`` and exit
status 1, before ``kit.tcl`` is written, when:

- a file of the inputs table is missing, which is checked before anything
  is written,
- the technology LEF lacks one of the layers it removes (V7 to Pad) or one
  of M1 to M7,
- the tracks have no M8 and M9 lines, or none for one of M1 to M7,
- the RC set-up gives no values for one of M1 to M7,
- the KLayout layer map lacks an entry of the map above or one of the
  removed layers, its technology does not join exactly the three layer
  pairs above M7, or its layer properties lack one of the removed layers,
- a Liberty group has more or fewer than one file for a Vt and corner,
- a macro LEF has a shape above M7, or a removed layer is still named
  after trimming,
- a macro's Liberty has no internal power group or not exactly one cell
  leakage value to remove.

Each case below was run by hand on commit 0901c55, on a copy of the
installed kit (``cp -as``) with one change, and exited with status 1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change to the copy
     - message
   * - ``openRoad/make_tracks.tcl`` deleted
     - ``the kit at /tmp/asap7_scratch has no openRoad/make_tracks.tcl``, and the output folder was not created
   * - technology LEF replaced by the trimmed one
     - ``the technology LEF has no layer V7, M8, V8, M9, V9, Pad, so it is not the nine-metal stack that this script trims``
   * - the M5 line taken out of ``setRC.tcl``
     - ``/tmp/asap7_scratch3/setRC.tcl gives no resistance and capacitance for M5``
   * - M7 mapped to 71/0 in ``KLayout/asap7.lyt``
     - ``the KLayout layer map has no 'M7 : 70/0', so the GDS numbers here do not match the kit``
   * - ``--kit`` naming no folder
     - ``there is no kit at /tmp/nokit``
   * - ``internal_power`` renamed in ``lib/NLDM/fakeram_256x128.lib`` (on commit faf7792)
     - ``the Liberty of fakeram_256x128 has 0 internal_power groups and 1 cell leakage values``

The checks were added in commit 0901c55. Commit faf7792 changed the two
macro views only: the other 42 files stayed the same, apart from the folder path in
``kit.mk``, ``kit.tcl`` and the KLayout technology. Before it, on the installed kit the 44
output files equal those of the commit before byte for byte (both written
to one folder and compared with ``diff -r``), and they equal the kit folder
of the build of run hb8-final2 once the folder path in ``kit.mk``,
``kit.tcl`` and the KLayout technology is substituted. A kit of another
release, with other file names, stops at the first missing file. The DRC
and LVS decks themselves were not read.
