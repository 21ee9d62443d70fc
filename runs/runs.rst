Runs
====

One row for each run of the flow that decided something. Stage is the last stage
reached. Slack figures are at SS with OCV and uncertainty unless the row says
otherwise, in ps. Area is the standard-cell area from the cell-count script.
Each record named in the last column gives the cause, the fix and the figures.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area um2
     - record
   * - synth-hb2
     - 703b120
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`_
   * - synth-hb4
     - 703b120
     - synthesis
     - +35 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`_
   * - synth-hb5
     - 703b120
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`_
   * - synth-hb6
     - 703b120
     - synthesis
     - -48 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`_
   * - synth-hb8
     - 703b120
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synthesis counts <synth-counts.rst>`_
