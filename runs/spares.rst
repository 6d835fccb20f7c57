Spare cells in both bases
=========================

Both levels were placed and routed again with spare cells for metal-only
changes (``doc/plan.rst``, Spare cells), at the same outlines, pins, macro
places and grid as release 1.0.1. The flow inserts the clusters after the
timing-driven global placement, and every later repair, the clock tree,
routing, the ECO stage and fill leave them in place.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spares
     - Spare area (um2)
     - Tie cells
     - Farthest reach
   * - ``pfr_part``
     - 25 um
     - 50
     - 650
     - 83.83
     - 50
     - 25.1 to 28.6 um by kind
   * - ``pfr_top``
     - 70 um
     - 17
     - 221
     - 28.50
     - 17
     - 53.2 to 57.1 um by kind

The farthest row site from the nearest spare of each kind, in um, as the
spare step of signoff-clean-6 measured it:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``pfr_part``
     - ``pfr_top``
   * - ``aoi21``
     - 26.0
     - 55.3
   * - ``aoi22``
     - 26.1
     - 54.9
   * - ``buf_large``
     - 25.8
     - 56.3
   * - ``buf_small``
     - 26.0
     - 56.6
   * - ``flop``
     - 28.6
     - 53.7
   * - ``inv_large``
     - 26.4
     - 56.9
   * - ``inv_small``
     - 26.7
     - 57.1
   * - ``mux2``
     - 28.4
     - 53.2
   * - ``nand2``
     - 25.1
     - 55.9
   * - ``nor2``
     - 25.4
     - 55.6
   * - ``oai21``
     - 26.7
     - 54.3
   * - ``oai22``
     - 27.2
     - 53.9
   * - ``xor2``
     - 28.2
     - 53.4

Each saved stage of spares-flow-1 printed "spares: 650 present, 0 in use"
(221 at the top), the final stage too. The spare maps are
``runs/pictures/pfr_part_spares.png`` and ``runs/pictures/pfr_top_spares.png``.

Two project checks counted the spare flip-flops as scan cells off the
chains. The floorplan check of the placed design failed with "every scan
flop in exactly one chain (50 missing, 0 repeated)" (17 at the top), and the
chain writer would have stopped the same way. Both now take a flip-flop named
``spare_NN_flop`` whose pins are all on its tie net as a spare, and count it
apart ("50 spare flops tied off").

Checks of the checks
--------------------

``make spare-reach-test`` runs the reach script on a hand case whose figures
are worked out in the make file (3.3 um and 1.3 um, exactly), and on three
bad inputs, each of which must fail: a view with no spare of one kind, a
line with a bad coordinate, and a bound 0.5 nm under the true reach.
``make spare-check-test`` alters the partition's routed database in a
scratch session and calls the stages' spare check: an unaltered database is
accepted, and a removed spare, a spare swapped to ``NAND2x2`` and a spare
whose output drives a net are refused ("spares lost: 1 (spare_00_nand2)",
"spares in use: spare_00_nand2"). Both ran in signoff-clean-6.

Cost against release 1.0.1
--------------------------

Figures of signoff-clean-5 (release 1.0.1, no spares) against
signoff-clean-6 (release 1.1), both whole clean runs of ``make signoff``.
Slack is in ps with 5% OCV, drop is the worse rail at the workload's load.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfr_part`` 1.0.1
     - ``pfr_part`` 1.1
     - ``pfr_top`` 1.0.1
     - ``pfr_top`` 1.1
   * - Setup func SS
     - +16.5
     - +15.6
     - +25.9
     - +45.2
   * - Setup func FF
     - +198.2
     - +199.5
     - +186.3
     - +190.9
   * - Setup shift SS
     - +79.9
     - +74.1
     - +73.1
     - +65.3
   * - Hold func SS
     - +14.9
     - +25.4
     - +34.8
     - +37.7
   * - Hold func FF
     - +9.4
     - +9.5
     - +8.5
     - +11.7
   * - Hold shift FF
     - +9.4
     - +9.5
     - +8.5
     - +7.3
   * - Placed cells
     - 58,747
     - 59,613
     - 19,370
     - 20,245
   * - Cell area (um2)
     - 8,888.6
     - 9,017.0
     - 2,739.7
     - 2,808.1
   * - Utilization
     - 67.44%
     - 67.87%
     - 82.98%
     - 83.03%
   * - Wire length (um)
     - 562,696
     - 577,897
     - 254,774
     - 251,170
   * - Power, func
     - 132.13 mW
     - 132.70 mW
     - 570.15 mW
     - 572.56 mW
   * - Drop, func
     - 0.419%
     - 0.306%
     - 1.677%
     - 1.679%
   * - Power and drop, shift frame
     - 15.35 mW, 0.035%
     - 15.44 mW, 0.031%
     - n/a
     - n/a
   * - Power and drop, shift slot
     - 67.55 mW, 0.171%
     - 67.96 mW, 0.149%
     - 270.87 mW, 0.687% (slots 0 to 3); 28.18 mW, 0.586% (slot 4)
     - 270.88 mW, 0.687% (slots 0 to 3); 28.29 mW, 0.570% (slot 4)
   * - SLVT share
     - 9.5%
     - 10.0%
     - 9.8%
     - 10.0%
   * - Hold buffer area
     - 3.4%
     - 3.2%
     - 4.2%
     - 5.7%

Placed cells grew by 866 in the partition, of which 700 are spares and tie
cells, and by 875 at the top, of which 238 are. Cell area grew by 128.4 and
68.4 um2, against 86.0 and 29.2 um2 of spares and ties, so the repairs took
the rest, at the top mostly hold buffers (5.7% of the area against 4.2%).
The partition's func power rose by 0.57 mW (0.43%), and the top's by
2.41 mW, of which 2.28 mW are the four partitions. The partition's func drop
fell from 0.419% to 0.306% on VSS. Its cause was not studied, since both
figures lie well under the 0.6% limit.

Flat timing across the hierarchy (both final netlists, the flow's
parasitics) moved as follows.

.. list-table::
   :header-rows: 1

   * - Session
     - 1.0.1
     - 1.1
   * - func SS setup, hold
     - +9.4, +16.2
     - +13.5, +25.3
   * - func FF setup, hold
     - +201.1, +3.5
     - +195.5, +9.2
   * - shift SS setup, hold
     - +72.1, +16.2
     - +62.9, +25.3
   * - shift FF setup, hold
     - +355.9, +9.4
     - +337.8, +9.4
   * - group 4's clock select against its own pulse, FF and SS
     - +230.1, +413.8
     - +506.8, +932.7

The flat core clock skew across the hierarchy fell from 101.2 ps to
73.6 ps, and the shift-mode hold report reads +9.4 ps within a group,
+23.6 ps on the test wiring and +169.5 ps at the partition edges (against
+9.4, +25.2 and +161.7 ps).

The top's shift slots 0 to 3 still count each partition at release 1.0.1's
67.55 mW, 0.6% under the 67.96 mW of the new slot run, and
``scripts/shift_slot_load.py`` accepts that (it allows 2%).
