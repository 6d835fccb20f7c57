Partition outline at 63%
========================

The two-stage bank queues added about 1,420 um2 of cells to the partition,
which kept the outline that 63% starting utilization had given at RTL
freeze. The floorplan check of signoff-clean-10 read 69.50% against 63%
within 1.0::

    FAIL: starting utilization 69.50% (cells 9651 um2, macros 11236 um2, placeable 30053 um2), target 63.0% within 1.0

The outline is now derived again from the current netlist, as the plan
does (Floorplan, Partition): (9,651 + 11,236) / 0.63 = 33,154 um2 over the
179.82 um height gives 3,415 sites, 184.41 um. The 17.28 um of width goes
4.32 um to each bank channel, about the area that the back queues add to
the eight bank controllers of a channel, and 8.64 um to the middle. The pin
stretches of the north edge are given from its middle, and the pins taken
from the committed view move by half the change of width in whole track
pitches, so each pin keeps its place relative to the clock pin. The top
follows from the partition width with no change of its own settings.

Flow and checks
---------------

flow-outline-1 (commit 92dae5f) laid both levels out from the current
build, with the checks below run on it. The partition's floorplan, rebuilt
once the view was renewed, was byte-identical, and no later stage ran again.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-clean-10
     - flow-outline-1
   * - Partition die
     - 167.13 x 179.82 um, 30,053.3 um2
     - 184.41 x 179.82 um, 33,160.6 um2
   * - Top die
     - 412.452 x 376.11 um, 155,127.3 um2
     - 447.012 x 376.11 um, 168,125.7 um2
   * - Starting utilization, partition and top
     - 69.50%, 63.97%
     - 62.99%, 63.97%
   * - Partition setup at SS, hold at FF (``--only timing``)
     - +17.3 ps, +8.9 ps
     - +25.5 ps, +7.7 ps
   * - Top setup at SS, hold at FF (``--only timing``)
     - +20.9 ps, +13.5 ps
     - +22.1 ps, +14.6 ps
   * - Top detailed route of the route stage
     - 95 s
     - 789 s, no violation left

The top's detailed route held 6 to 40 violations from its sixth to its
22nd iteration before it closed. The later ECO routes of the top took under
two minutes each. The cause of the slow close was not studied.

Power and drop
--------------

The partition's power runs were repeated on the new layout (commit 92dae5f)
and the top's variants count their figures from commit 99a4445. The
top-variants-1 rows are the top's functional run and slots 0 and 4, each
``--only power,ir``.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (signoff-clean-10)
     - Now
   * - part-power-3, functional
     - 136.94 mW, 0.307%
     - 137.01 mW, 0.326%
   * - part-slot-3, shift slot
     - 75.52 mW, 0.133%
     - 75.30 mW, 0.168%
   * - part-shift-3, shift frame
     - 17.03 mW, 2.20 mW leakage, 0.028%
     - 17.03 mW, 2.25 mW leakage, 0.034%
   * - top-variants-1, functional
     - 590.10 mW, 1.682%
     - 590.22 mW, 1.741%
   * - top-variants-1, slot 0
     - 302.75 mW, 0.768%
     - 301.85 mW, 0.926%
   * - top-variants-1, slot 4
     - 27.74 mW, 0.558%
     - 28.09 mW, 0.605%

The partition's drop rises because its M6 supply pins, the ideal sources of
its own run, are 17.28 um longer. At the top, the bump grid is centred on
the wider die, so the checkerboard moved by one column against the east
band: the odd list store macro in the south-east corner now sits beside a
``VDD`` bump, and its nearest ``VSS`` bumps are about 50 um away. Its
``VSS`` drop of 12.19 mV (1.741%) is the top's worst. The worst ``VDD``
drop, 11.89 mV (1.698%), is in ``u_part0``. Both are under the 1.8% limit,
with 0.06 points to spare.

Margins of the new layouts
--------------------------

Every target holds on the new layouts, but five figures lie close to their
limits. Each is from signoff-clean-12 against signoff-clean-10:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - signoff-clean-10
     - signoff-clean-12
   * - Core clock skew across the hierarchy, flat at SS
     - 120 ps
     - 81.8 ps
     - 117.3 ps
   * - Top hold buffers, share of cell area
     - 7%
     - 3.3%
     - 6.9%
   * - Skew within shift group 4 at the top
     - 60 ps
     - 46.1 ps
     - 56.8 ps
   * - Top functional drop
     - 1.8%
     - 1.682%
     - 1.741%
   * - Flat functional hold at FF
     - 0
     - +9.0 ps
     - +2.7 ps

The skew has two parts that are measured. The partition's clock insertion
at SS, as its Liberty view gives it, fell from 232.0 to 251.6 ps to 211.6 to
231.7 ps on the wider and less crowded outline. The top's mean core clock
arrival at SS rose from 399.5 to 414.9 ps, since the tree reaches 34.56 um
further east to the feedback builder and the list store. The latest top
register (``u_feedback.message_q[12]``) arrives at 406.8 ps of network
latency and the partition clock pins from 148.1 ps. The top's ECO stage
repaired hold at FF on 74 endpoints (the worst ``u_part3/scan_in[1]`` at
-15.2 ps after routing) with 1,067 buffers, which are most of the top's hold
buffers. Neither the balance of the top's tree against the new views nor the
size of that repair was studied further, and the drop is explained above.
