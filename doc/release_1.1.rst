Release 1.1
===========

Release 1.1 of Yaupon-PFR makes both bases ready for a metal-only ECO. Each
level carries spare cells on a regular grid, and a scripted stage changes
connections on the routed database, onto those spares, without touching a
cell. The RTL is unchanged (frozen at commit d107ac9), and the outlines,
pins, macro places and power grid are those of release 1.0.1. Both levels
were placed and routed again with the spares, and signed off by one clean
run of ``make signoff`` from an empty build, run signoff-clean-6 at commit
644a762 (``runs/signoff_clean.rst``). Its GDS files are partition
``c6973f21`` and top ``01e71a9f`` (SHA-256, first eight digits).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Files
     - Result
   * - The specification's cell limits follow the planned sizes: 98,200 for
       the partition and 25,000 for the top
     - ``signoff/*.limits.toml``
     - 49,055 and 12,442 cells in the size check
   * - Spare clusters of 13 kinds with a tie cell, after global placement,
       gates ``dont_touch``, checked at every saved stage
     - ``flow/spares.tcl``, ``flow/stage_place.tcl``, ``flow/common.tcl``
     - 650 spares (83.83 um2, 0.94%) in the partition, 221 (28.50 um2,
       1.04%) at the top
   * - Hand-off list of the spares from the routed database, held by the
       rebuilt check
     - ``views/pfr_part.spares.txt``, ``views/pfr_top.spares.txt``
     - name, master and place of each spare
   * - Reach of the spares, measured on the routed DEF
     - ``scripts/spare_reach.py``
     - at most 28.6 um in the partition and 57.1 um at the top
   * - Metal-only ECO stage driven by a change list
     - ``flow/stage_metal_eco.tcl``, ``eco.mk``
     - refuses cell changes and spares in use; 7 s and 8 s on the
       rehearsals
   * - One rehearsal a level, never shipped, with patch, change list,
       directed test and sign-off configuration
     - ``eco/``, ``signoff/pfr_part_eco.toml``, ``signoff/pfr_top_eco.toml``
     - ``runs/eco_rehearsal.rst``
   * - Sign-off configurations split, so that an ECO configuration shares
       the design's settings
     - ``signoff/pfr_part.design.toml``, ``signoff/pfr_top.design.toml``
     - no change of what is judged
   * - The chain writer and the floorplan check keep spare flops off the
       chains
     - ``scripts/write_chains.py``, ``scripts/check_floorplan.tcl``
     - chains unchanged

Sign-off state
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run, record compared
     - Release bars
     - Figures
   * - ``pfr_part``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
     - func setup +15.6 ps, shift setup +74.1 ps, hold +9.5 ps at FF,
       132.70 mW, drop 0.306%
   * - ``pfr_top``
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed
     - func setup +45.2 ps, shift setup +65.3 ps, hold +7.3 ps at FF,
       572.56 mW, drop 1.679%

The record check compared each level's figures with ``runs/signoff.csv``,
written by the whole runs record-part-1 and record-top-1 on the same
layouts, and found them within 2% (34 and 37 items). Every project check of
signoff-clean-6 passed, among them flat timing (func +13.5 ps setup and
+9.2 ps hold at FF), the staggered shift simulation, the spare reach and the
two rehearsals. ``runs/spares.rst`` sets every figure against release 1.0.1.

Rehearsals
----------

.. list-table::
   :header-rows: 1

   * - Rehearsal
     - Verdict
     - Cells added, removed, moved, resized
     - Nets rerouted
     - Stage time
   * - ``pfr_top_window``, the window's reset value
     - SIGNOFF PARTIAL, 22 passed, 0 failed (eco-top-1)
     - 0, 0, 0, 0
     - 5
     - 8 s
   * - ``pfr_part_rank``, the ranker's last read
     - SIGNOFF PARTIAL, 22 passed, 0 failed (eco-part-2)
     - 0, 0, 0, 0
     - 9
     - 7 s

Neither variant ships. ``make eco-rehearsal`` rebuilds them from a built
base, and ``doc/integration.rst`` (Metal-only changes) says how a real change
is made.

Still listed
------------

``signoff/pending`` is empty. The mutant survivors (four in the partition,
three at the top) stay listed with their study in
``runs/mutant_survivors.rst``. The top's shift slots still count each
partition at 67.55 mW, 0.6% under the new slot run's 67.96 mW, within the
2% that the cross-check allows. The base carries no metal fill, since the
kit gives no fill rules, so the metal-only stage has no fill to restore.
The stage's own check that no cell moved has not been seen to fail, since a
change list cannot ask for a move; sign-off's frozen check judges the same.
