Both levels routed to GDS
=========================

Run route-1 is ``make final gds`` at commit 8f7833b (both levels from the
synthesized netlists, about 5.5 minutes on 8 threads). Figures come from
each level's final report, one corner a session, with parasitics extracted
from the routed layout. Runs of the same inputs gave the same figures.

.. list-table::
   :header-rows: 1

   * - Level
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
     - Router violations
     - Utilization
   * - ``pfr_part``
     - +16.3 / 0 ps
     - +22.8 ps
     - +201.0 ps
     - +10.1 ps
     - 0
     - 68% of the core
   * - ``pfr_top``
     - -29.4 / -33.8 ps
     - +14.9 ps
     - +187.1 ps
     - +6.4 ps
     - 0
     - 83% as the placer counts the partitions

The top's one setup miss is functional-mode timing of a scan input to a
partition's chain input (``scan_in[18]`` to ``u_part2/scan_in[2]``),
timed against the core clock with a 100 ps budget. The routed repair saw
+37 ps on its own parasitics and extraction gave -29.4 ps, and a 30 ps
repair margin changed nothing. It stays listed in ``signoff/pending``.

Earlier trials on the way to this run:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Cause and action
   * - Top routed with the first shift constraints
     - 23 shorts west of the channel crossing, no extraction
     - a -1 hold multicycle on the group multiplexer selects put their hold
       check one shift period late (-10.9 ns), and hold repair hung about
       200 buffers on the internal scan enable at the crossing. The
       multicycle was removed and the sampled enable's clock now rises at
       its real edge (commit 29de9c7). The top then routed with no violation.
   * - Clock slew repair after routing (``repair_clock_tree -max_slew 45``)
     - partition slew unchanged at 100 ps at SS, and the top's global
       route then overflowed at the crossing (137% near 161.9, 189.2 um)
     - reverted; the clock slew stays listed in ``signoff/pending``
   * - Smaller clock sink clusters in the partition (16 sinks, 25 um)
     - sign-off's clock slew at TT grew from 71.0 ps on 129 pins to 79.4 ps
       on 213 pins, with setup +28.9 ps and hold +9.5 ps
     - not taken
   * - Forwarded ``axi_aclk``
     - sign-off found a loop and two drivers on ``axi_aclk``
     - the tree's net kept the port's name when the port left it; it is now
       renamed (commit 8f7833b)

Measured by ``scripts/check_targets.py`` on this run:

.. list-table::
   :header-rows: 1

   * - Target
     - ``pfr_part``
     - ``pfr_top``
   * - SLVT share of cells (at most 32%)
     - 11.9%
     - 9.0%
   * - Hold buffer area (under 7%)
     - 5.2%
     - 3.8%
   * - Chain lengths in a group (within one)
     - 1,277 and 1,278
     - 464 and 465
   * - Skew of the level's own clock, rise to rise at SS
     - 88.3 ps, counting the bank macros' clock pins (60 ps for a shift
       group: missed)
     - core clock 113.4 ps with the partition clock pins (120 ps), group 4
       101.8 ps (60 ps: missed)

The top's core clock skew leaves out the trees inside the partitions,
which only flat timing would add; flat timing did not run (see the record
of the project's checks).
