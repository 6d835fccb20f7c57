Clock tree balancing: route-4 and flat-5
=======================================

Run route-4 is ``make final gds`` at commit e7a9272 (flow) with the targets
measure of 4d55335, both levels from synthesis. Flat-5 is
``make flat-timing`` on its netlists and parasitics.

Cause
-----

On route-3 the partition's group skew was 81.0 ps against 60 ps, measured
as the latest late arrival less the earliest early arrival with the 5%
derates. Per clock pin, from the final database at SS:

- Registers spread from 172.7 to 216.9 ps without derates (44.2 ps). The
  tree builder's own estimate had been 20.6 ps; the spread comes with the
  routed wires.
- Macros 14 and 15 arrived at 231.9 and 233.4 ps, after every register.
  Their clock buffers hung from nets of the fourth level, which run late in
  that corner of the tree.
- The common trunk to ``clkbuf_1_0_0_clk`` carries 8.6 ps of derate
  pessimism that the timer removes from any path between two of these pins.

The top's group 4 was 95.9 ps in the same measure, of which 16.9 ps was the
derates on the source path from ``scan_clk`` through the group multiplexer,
common to every register of the group.

Changes
-------

- After the tree is built, a macro's clock buffer that the placement
  estimate puts after the latest register is fed from one level higher,
  one level at a time while that brings it nearer the registers' span (14
  of the partition's 16 macros, all four of the top's).
- On the routed database, ahead of the last repairs, tree buffers from the
  sources down take the slowest threshold voltage with which every register
  below them still arrives at least 2 ps before the latest, at a clock slew
  of at most 50 ps at SS. No footprint or wire changes. Cells above a
  partition clock pin keep their flavour. This slowed 283 cells in the
  partition and 60 at the top.
- The group skew is judged as the worst pair's late less early arrival less
  the pessimism of their common path, which is what the timer removes from
  a path between them. The figure without that removal is printed beside
  it. The core skew across the hierarchy now comes from flat timing, over
  every register of the top and the partitions.

Trials
------

All at SS with the derates, in ps; "plain" is without pessimism removal.

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition group skew, plain / removed
     - Top group 4, plain / removed
     - Partition SS setup, FF hold
   * - route-3 as built
     - 81.0 / 72.4
     - 95.9 / 66.9
     - +18.8, +9.6
   * - route-3 finals, flavours only, no new routing (timer session)
     - 63.4 / 54.5
     - 73.6 / 44.7
     - not repaired
   * - partition trial 1: macros one level up, flavours in the ECO stage
     - 59.3 / 48.9
     - not run
     - +14.4, +9.7
   * - partition trial 2 = route-4: macros moved only while nearer the span
     - 57.7 / 48.9
     - not run
     - +8.9, +9.4

Route-4
-------

.. list-table::
   :header-rows: 1

   * - Level
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Router violations
     - Global route
   * - pfr_part
     - +8.9
     - +16.1
     - +193.8
     - +9.4
     - 0
     - 78 edges over adjusted capacity
   * - pfr_top
     - +12.8
     - +35.5
     - +196.2
     - +15.1
     - 0
     - 1,040 edges over adjusted capacity (753 on route-3), all with free
       tracks

Targets (``scripts/check_targets.py``):

- Partition group skew: 48.9 ps, or 57.7 ps without removal. The worst pair
  is ``g_bank[5]...g_place[7].stored[23]`` (early) and
  ``g_bank[15]...g_place[2].stored[5]`` (late), common at
  ``clkbuf_1_0_0_clk`` with 8.6 ps of pessimism.
- Top group 4: 44.5 ps, or 75.0 ps without removal. The pair shares
  ``clkbuf_leaf_0__04440_`` below the group multiplexer, with 30.5 ps of
  pessimism.
- Core clock skew across the hierarchy: 101.2 ps in flat-5 (109.3 ps in
  flat-4). The range runs from a partition macro, 320.0 ps, to a top
  register, 421.2 ps.
- SLVT share: 9.5% in the partition, 9.6% at the top (12.5% and 8.3% on
  route-3).
- Hold buffers: 3.4% and 4.6% of cell area.
- Chain spread: 1 flop.

Flat-5 (both netlists with their parasitics, 5% derates):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - +9.4
     - +16.2
   * - func FF
     - +201.1
     - +3.6
   * - shift SS
     - +72.4
     - +16.2
   * - shift FF
     - +356.2
     - +9.4

The flat hold miss of flat-4 (-0.4 ps at FF, ``rec_data[456]``) is gone.
The top's registers now arrive later against the mean arrival that the
input budgets count from.

The measure on a broken input
-----------------------------

In a timer session on the partition of trial 2, one leaf buffer of the tree
(``clkbuf_leaf_1_clk``) was given ``BUFx2_ASAP7_75t_R``. The measure rose
from 48.9 ps to 226.0 ps (234.6 ps plain). ``check_targets.py`` on that
report printed ``FAIL targets_pfr_part_skew_core_clk 226.0 ps``. With the
skew line taken out of the report, it printed ``FAIL ... no clock tree skew
in the final SS report``. On the real report it passed.

Signoff-top-4 and route-5
-------------------------

Signoff-top-4 (``signoff run signoff/pfr_top.toml -j 8`` on route-4, commit
96bfde6) passed every check except ``record``. Its functional setup at SS
was +0.7 ps, against +26.1 ps in ``runs/signoff.csv``, and its wire length
lay outside 2% of the recorded one. Its hold at FF was +1.4 ps, from
``u_feedback.sent_q`` into ``u_regfile.axi_rdata[30]``. The cause of the
hold path was the balancing. The AXI registers sit behind the generated AXI
clock and have no arrival of the core clock. The balancing took their
branch as early and gave its buffers RVT (``clkbuf_0_net328``, BUFx12f_R).
Commit acf2bd6 counts registers without an arrival of the balanced clock as
protected: 85 pins at the top (the four partition pins and 81 AXI
registers). Route-5 slowed 42 cells at the top, against 60. The worst setup
path of signoff-top-4 runs from ``scan_in[16]`` into ``u_part2``; its
input budget counts from the mean register arrival, which the balancing
moves later.

Route-5 is ``make final gds`` at acf2bd6. The partition came out as on
route-4: same DEF and timing views. The top's final report: SS setup
+12.8 ps, SS hold +35.5 ps, FF setup +196.3 ps, FF hold +15.1 ps, 0 router
violations. Targets: group 4 skew 44.5 ps (75.0 ps without removal), SLVT
9.8%, hold buffers 4.2%.

Flat-6 on route-5:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - +9.4
     - +16.2
   * - func FF
     - +200.0
     - +4.6
   * - shift SS
     - +72.4
     - +16.2
   * - shift FF
     - +356.2
     - +9.4

The core clock skew across the hierarchy is 101.2 ps.
