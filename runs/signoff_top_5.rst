Fifth to seventh whole sign-off of the top: SIGNOFF PASS at the seventh
=======================================================================

Run signoff-top-5 is ``signoff run signoff/pfr_top.toml -j 8 --record`` at
commit acf2bd6, on route-5 (``clock_balance.rst``). It took 47 minutes
beside flat-6 and the shift simulation. 28 checks passed, and frozen,
antenna, rebuilt, faults and record had nothing to judge (``--record``
wrote the top's rows of ``runs/signoff.csv``). One check failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail pfr_part: no run of its own has judged this GDS
   SIGNOFF FAIL pfr_top (not signed off): 28 passed; failed: levels

The partition's whole sign-off (signoff-part-5) had passed on a GDS merged
at 01:13 from the DEF of route-4. Route-5 merged that GDS again at 03:34
from the same DEF (same checksum). The merge wrote the date into the file,
so the second GDS was a new file that no partition run had judged. Commit
52a3624 makes the merge write no dates: two merges of the partition now give
the same checksum. Run signoff-part-6 judged the partition's GDS from that
merge.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-3 (route-3)
     - signoff-top-5 (route-5)
   * - Setup WNS, func SS
     - +26.1 ps
     - +0.5 ps, ``scan_in[16]`` into ``u_part2``
   * - Setup WNS, shift SS
     - +82.4 ps
     - +73.7 ps
   * - Hold, func SS and FF
     - +27.9 ps, +5.1 ps
     - +34.8 ps, +8.5 ps
   * - Hold, shift FF
     - +5.1 ps
     - +8.5 ps
   * - Clock slew
     - 28.6 ps
     - 31.0 ps
   * - Power at the workload
     - 571.76 mW
     - 571.75 mW
   * - Static drop (limit 1.8%)
     - 1.713% VDD, 1.222% VSS
     - 1.68% VDD (11.7 mV), 1.24% VSS (8.7 mV)
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The functional setup margin of +0.5 ps at SS is thin. The path runs from
the ``scan_in`` ports, whose 50 ps functional budget counts from the mean
register arrival, into a partition's scan input. The balancing moved that
mean later. The flow's own final report holds +12.8 ps at SS and flat
timing +9.4 ps (flat-6). This difference from the flow was not traced in
this run, and it stands as a weakness. Signoff-top-4 (route-4, before
commit acf2bd6) had held +1.4 ps at FF, from the feedback unit into the
AXI register file; route-5 holds +8.5 ps there.

Signoff-top-6: SIGNOFF FAIL on a stale pending row
--------------------------------------------------

The top's whole sign-off was run again (``signoff run signoff/pfr_top.toml
-j 14``, commit 52a3624, 41 minutes) on the same route-5 layout, with the
partition's GDS that signoff-part-6 had judged. Its levels item for
``pfr_part`` now passed. The run had read ``signoff/pending`` at its start,
while that file still held the row ``pfr_top:levels``, and it failed on that
row:

.. code-block:: text

   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row pfr_top:levels: remove the row
   SIGNOFF FAIL pfr_top (not signed off): 29 passed; failed: levels

The row is now removed. Every other check passed, with the figures of
signoff-top-5: setup +0.5 ps at func SS and +73.7 ps at shift SS; hold
+34.8 ps at SS and +8.5 ps at FF; clock slew 31.0 ps; 571.75 mW; drop
1.68%; mutants 28 of 30 and 19 of 20; record 37 of 37. No whole run of the
top passed on these files at that point.

Signoff-top-7: SIGNOFF PASS
---------------------------

The top's whole sign-off was run once more (``signoff run
signoff/pfr_top.toml -j 14 --out build/so_top7``, commit e107dff, 36
minutes, of which drc took 2,148 s) on the same route-5 layout and the same
partition GDS, with the stale row gone from ``signoff/pending``. Every check
passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 147 s
   PASS  clocks       16 of 16 items passed, 899 s
   PASS  lvs          7 of 7 items passed, 990 s
   PASS  mutants      2 of 2 items passed, 1084 s
   PASS  ir           2 of 2 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 2148 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS pfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of signoff-top-5 and signoff-top-6, as the layout
is the same: setup +0.5 ps at func SS (``scan_in[16]`` into ``u_part2``),
+73.7 ps at shift SS, +137.5 ps at func TT and +186.4 ps at func FF; hold
+34.8 ps at SS and +8.5 ps at FF in both modes; clock skew 40.1 ps and port
skew 25.2 ps; clock slew 31.0 ps; 571.75 mW; drop 1.68% (11.7 mV).
With signoff-part-6 on the partition's GDS, both levels are signed off on
route-5.

Cause of the thin functional setup margin
-----------------------------------------

The path from ``scan_in[16]`` into ``u_part2``'s scan input was traced
through the stages of route-5 with the flow's timer at SS (probe sessions
on copies of the route-5 databases, not committed):

.. list-table::
   :header-rows: 1

   * - Point
     - Slack of this path at func SS
   * - route-5, routed, before the clock balancing
     - +130.1 ps
   * - after the clock balancing, timed in a fresh session
     - +111.1 ps
   * - flow's final report (after the ECO's fast-corner hold sessions)
     - +25.4 ps
   * - sign-off (signoff-top-7)
     - +0.5 ps

Two steps take the margin:

- The ECO stage's hold sessions run at FF alone, one corner a session, so
  they do not see setup at SS. They put two hold buffers (``hold8407``,
  ``hold8408``, 91.6 ps at SS) on this path, which the partition's view
  gives a large hold requirement at its scan input. The flow's own slack at
  SS fell from +111.1 to +25.4 ps, and the design's worst setup slack from
  +58.9 to +12.8 ps.
- Sign-off extracts the routes with its own extractor, which reads more
  capacitance than the router's extraction (9.89 against 9.39 fF on the
  net that ``rebuffer3370`` drives). On this path the launch clock arrives
  17.0 ps later, the data takes 15.2 ps longer and the partition's clock
  pin 7.1 ps later than in the flow's report: 24.9 ps less slack.

Reading the flow's SPEF before the constraints, so that the port budgets'
reference pin is chosen on the extracted clock tree, as sign-off does,
moved the flow's figure only from +12.8 to +9.6 ps. The via resistances
are not the cause: the flow's extraction already holds them (17.16 ohm at
the via into a cell pin on that net).
