Fourth whole sign-off of the partition: SIGNOFF PASS
====================================================

Run signoff-part-4 is ``signoff run signoff/pfr_part.toml -j 8 --record``
at commit 00e30d2, on the partition of route-3, which ``make final gds``
rebuilt from the committed files identically to route-2. The bench had
gained the ``shift_fill`` run and the refill of every bank after each
flood, so the run was repeated. It took 37 minutes beside the top's
layout runs. The verdict was SIGNOFF PASS: 27 checks passed, and frozen,
antenna, rebuilt, levels, goals, faults and record had nothing to judge.
Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS pfr_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-part-3
     - signoff-part-4
   * - Setup WNS, func SS
     - +26.7 ps
     - +26.7 ps
   * - Hold at FF
     - +9.3 ps
     - +9.3 ps
   * - Clock pin slew at TT (at most 60 ps)
     - 34.5 ps
     - 34.5 ps
   * - Power at the workload (every macro at 3 mW)
     - 132.53 mW
     - 132.53 mW
   * - Static drop (limit 0.6%)
     - 0.430%
     - 0.430% (3.01 mV)
   * - Line and branch coverage
     - not recorded here
     - 100% (373 lines), 100% (156 branches)
   * - Mutants, all and control logic
     - passed
     - 30 of 30, 16 of 20

The four control-logic survivors are the counter bank's port write enable
(line 128), the bank queue's place load (line 56, twice) and the ranker's
capture gate enable. A lockstep comparison of the partition against each
mutant, 24 runs of a million random cycles with resets in mid-traffic,
showed no output difference, where a caught mutant gave 59,549 mismatching
cycles. That is simulation, not a proof, and they stay survivors.
