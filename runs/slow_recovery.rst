Setup at SS after the hold sessions: route-6, flat-7 and signoff-top-9
======================================================================

Run route-6 is ``make final gds`` at commit 91c05b0. The partition did not
run again, since none of its inputs changed, and its GDS keeps the
checksum that signoff-part-6 judged (``4b15dbbb...``). The top ran again
from its floorplan, because its settings changed, and matched route-5 up to
the ECO stage. Flat-7 is ``make flat-timing`` on route-6, followed by the
targets check, the shift simulation, the four-state check on the final
netlists and the equivalence check.

Cause
-----

Signoff-top-7 passed with +0.5 ps of functional setup at SS, on the input
path from ``scan_in[16]`` into ``u_part2``'s scan input. The path had
+111.1 ps after the clock balancing. The ECO stage's hold sessions run at
FF alone and put 91.6 ps of hold buffers on it, which left the flow +25.4 ps
at SS. Sign-off's extraction then took another 24.9 ps. The trace is in
``signoff_top_5.rst``.

Change
------

After the hold sessions at FF, the top repairs setup once more at SS on the
extracted routes, aiming for 35 ps (``flow/stage_setup.tcl``, variable
``slow_recovery_margin``). The session resized 6 cells (5 to a faster
threshold voltage, one hold buffer down from ``BUFx4`` to ``BUFx2``) and
added none. It kept the round with setup +36.4 ps and hold +35.4 ps at SS.
The hold reports at FF after it were unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-6
   * - Flow, top, final SS setup and hold
     - +12.8 ps, +35.5 ps
     - +35.9 ps, +35.5 ps
   * - Flow, top, final FF setup and hold
     - +196.3 ps, +15.1 ps
     - +196.3 ps, +15.1 ps
   * - Flow, ``scan_in[16]`` into ``u_part2`` at SS
     - +25.4 ps
     - +58.5 ps
   * - Router violations, top
     - 0
     - 0
   * - Flat func SS setup and hold
     - +9.4 ps, +16.2 ps
     - +9.4 ps, +16.2 ps
   * - Flat func FF setup and hold
     - +200.0 ps, +4.6 ps
     - +201.1 ps, +3.5 ps
   * - Flat shift SS setup and hold
     - +72.4 ps, +16.2 ps
     - +72.1 ps, +16.2 ps
   * - Flat shift FF setup and hold
     - +356.2 ps, +9.4 ps
     - +355.9 ps, +9.4 ps
   * - Sign-off, top, func SS setup
     - +0.5 ps (signoff-top-7)
     - +25.9 ps (signoff-top-8), ``scan_in[23]`` into ``u_part2``
   * - Sign-off, top, hold at SS and FF
     - +34.8 ps, +8.5 ps
     - +34.8 ps, +8.5 ps

Flat timing's worst setup at SS is inside the partitions (a bank queue's
tail pointer into its stored entry, the same path in every instance), so
the top's change does not move it. Its worst hold at FF is now +3.5 ps, from
``rec_data[67]`` into lane 1's input register. The flat run takes the port
budgets from the mean arrival over every register of the top and the four
partitions, which the top's own timing and sign-off do not.

The targets are unchanged from route-5: SLVT 9.5% and 9.8%, hold buffers
3.4% and 4.2%, chain spread one flop, group skew 48.9 ps in the partition
and 44.5 ps for the top's group 4 (75.2 ps without pessimism removal), and
core skew across the hierarchy 101.2 ps. The shift simulation compared
66,124 scan outputs with no mismatch, the four-state check passed, and
equivalence proved 1,779 and 1,166 points.

Signoff-top-8
-------------

``signoff run signoff/pfr_top.toml -j 10`` at commit 23cc0bb on route-6, 49
minutes beside flat-7 and two shift-slot runs. Every check but one passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 189 s
   PASS  ir           2 of 2 items passed, 1237 s
   PASS  mutants      2 of 2 items passed, 2007 s
   PASS  drc          3 of 3 items passed, 2910 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       36 of 37 items passed, 0 s
           fail setup_slack_ns: 0.025863, recorded as 0.000474 (within 0.0148)
   SIGNOFF FAIL pfr_top (not signed off): 29 passed; failed: record

The record check failed because the setup slack is now better than the
figure that ``runs/signoff.csv`` holds from signoff-top-5. The top's rows of
that file are written again by a run with ``--record``. Other figures: func
SS setup +25.9 ps, shift SS +73.1 ps, func FF +186.3 ps; hold +34.8 ps at
SS and +8.5 ps at FF in both modes; clock skew 40.1 ps, port skew 25.2 ps,
clock slew 31.0 ps; 571.75 mW; drop 1.68% VDD and 1.24% VSS.

Shift slots on route-6 (``--only power,ir``): slots 0 to 3 give 274.67 to
274.68 mW and 0.697% VDD, 0.626% VSS, since the configuration counts every
partition alike; slot 4 gives 28.18 mW and 0.586% VDD, 0.435% VSS, against
1.8%.

Signoff-top-9: SIGNOFF PASS
---------------------------

``signoff run signoff/pfr_top.toml -j 8 --record`` at commit bb3d336 on the
same route-6 layout, 49 minutes beside the shift-slot runs. Every check
passed, and record had nothing to judge, since ``--record`` wrote the top's
rows of ``runs/signoff.csv`` again:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 296 s
   PASS  ir           2 of 2 items passed, 1123 s
   PASS  mutants      2 of 2 items passed, 2122 s
   PASS  drc          3 of 3 items passed, 2968 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of signoff-top-8: setup +25.9 ps at func SS, hold
+8.5 ps at FF, 571.75 mW, drop 1.68%, clock slew 31.0 ps. The mutants
check caught 28 of 30 and 19 of 20, with the survivors of earlier runs.
