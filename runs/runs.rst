Runs
====

Each row is a run that decided something. Slack is in ps at SS with 5% OCV
and the specification's uncertainty, and areas are standard cells with
macros. A record of each row sits beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - 979b2ce
     - pfr_part
     - synthesis
     - see record
     - see record
     - not timed
     - n/a
     - n/a
     - 18,019
     - ``first_synthesis.rst``
   * - synth-1
     - 979b2ce
     - pfr_top
     - synthesis
     - see record
     - see record
     - not timed
     - n/a
     - n/a
     - 4,600
     - ``first_synthesis.rst``
   * - place-1
     - 979b2ce
     - pfr_part
     - placement
     - +3.8
     - 0
     - not timed
     - not routed
     - not routed
     - 19,392
     - ``first_placement.rst``
   * - place-1
     - 979b2ce
     - pfr_top
     - placement
     - +85.8
     - 0
     - not timed
     - not routed
     - not routed
     - see record
     - ``first_placement.rst``
