Release 1.0
===========

Release 1.0 of Yaupon-PFR holds the path feedback reflector at 16 counter
banks a partition: the frozen RTL (commit d107ac9), both levels routed to
GDS, and the hand-off views of ``make views``. Its figures come from one
clean run of ``make signoff`` from an empty build, run signoff-clean-2 at
commit c54b0c1. Later commits of the release add the proofs of
``make formal`` (run formal-1) and change only records, documents and the CI
script.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, testbench and reference model
     - ``rtl/``, ``tb/``, ``tests/``
   * - Constraints of each level and mode
     - ``constraints/``, and as signed off in ``build/views/sdc/``
   * - Flow scripts and settings
     - ``flow/``, ``tools/``
   * - Partition abstract and timing models at SS, TT and FF
     - ``views/pfr_part.lef``, ``views/pfr_part.*.lib``
   * - Scan chain definitions per group
     - ``views/pfr_top.chains.txt``
   * - GDS, netlists and parasitics of both levels
     - built by ``make views`` into ``build/views/``, not committed
   * - Drop maps of both modes at both levels
     - ``runs/pictures/``
   * - Integration notes
     - ``doc/integration.rst``

Sign-off state
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole sign-off (signoff-clean-2)
     - Release bars (signoff-clean-2)
   * - ``pfr_part``
     - SIGNOFF PASS, 29 checks passed (record written, not compared)
     - SIGNOFF PASS, 30 checks passed
   * - ``pfr_top``
     - SIGNOFF PASS, 30 checks passed (record written, not compared)
     - SIGNOFF PASS, 31 checks passed

The release bars take no account of a row of the project's own key in
``signoff/pending``, so both release runs pass, the partition's although
its slot drop is not signed off by the command. The project keeps that row open
(below) and counts the release as open on it.

Every project check of the run passed: the staggered shift simulation
through every chain, the four-state reset check, flat timing in both modes
at SS and FF, the shift-mode hold report, the targets, the floorplan check,
the bump sources and the equivalence of both final netlists with the RTL.
The README's target table gives the figures.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Row in ``signoff/pending``
     - State
   * - ``shift_slot_pfr_part``
     - Sign-off takes no power window shorter than one cycle of the
       partition's 10 ns group clock, so the partition's drop over its 2 ns
       shift slot is not signed off. ``scripts/shift_slot_pfr_part.py``
       bounds it from the frame at 0.174% against 0.6%.

Weaknesses that pass their checks are listed in ``runs/signoff_clean.rst``
and ``runs/mutant_survivors.rst``: the surviving mutants, the flat hold
margin at FF and the one hold pair of the shift report that the timer does
not check.
