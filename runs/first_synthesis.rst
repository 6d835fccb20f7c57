First synthesis at full size
============================

Both levels were synthesized at SS (0.63 V, 100 C) with LVT, RVT and SLVT
cells mixed, the partition alone with its 16 bank macros and the top with
the partition as a black box (run synth-1, commit 979b2ce, ``make synth``).
The sizing parameter was then tried at its low end by synthesizing the
partition again with ``NUM_BANKS`` = 8 in a copy of the package.

.. list-table::
   :header-rows: 1

   * - Level
     - ``NUM_BANKS``
     - Cells
     - Cell area (um2)
     - Planned cells
   * - ``pfr_part``
     - 16
     - 47,835
     - 18,019
     - 70,000
   * - ``pfr_part``
     - 8
     - 41,735
     - 17,111
     - 70,000
   * - ``pfr_top`` (own cells)
     - 16
     - 12,672
     - 4,600
     - 32,000

Both levels come in under the plan's estimates, and 16 banks is the value
nearest the planned partition size, so ``NUM_BANKS`` stays at 16. No logic
was added to reach a size. The top's small count is why its west band is
kept short by a hard blockage (see the plan's Floorplan section).

Synthesis's own slack report, with ideal clocks and no wires, gave
-234.7 ps for the partition at 16 banks and -202.6 ps at 8. Its layout
estimate met 741 ps at both levels. The ideal-clock figure counts the
macros' read path without placement, and placement (see the record of
place-1) is the first figure that judges the RTL.
