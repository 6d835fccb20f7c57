Fifth whole sign-off of the partition: SIGNOFF PASS
===================================================

Run signoff-part-5 is ``signoff run signoff/pfr_part.toml -j 6`` on the
partition of route-4 (``clock_balance.rst``), with the flow of commit
e7a9272 and the measures of 4d55335. It took 41 minutes beside the top's
layout and flat timing runs. The verdict was SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels, goals and faults had nothing
to judge. Route-5 (commit acf2bd6, a fix that changes only the top) rebuilt this
partition identically: the DEF and the three timing views have the same
checksums, and the GDS, merged again from that DEF, has the same size
(98,774,168 bytes).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  bench        14 of 14 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       34 of 34 items passed
   SIGNOFF PASS pfr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-part-4 (route-3)
     - signoff-part-5 (route-4)
   * - Setup WNS, func SS
     - +26.7 ps
     - +16.5 ps (TNS 0)
   * - Setup WNS, shift SS
     - +93.8 ps
     - +79.9 ps
   * - Hold, func and shift at FF
     - +9.3 ps
     - +9.4 ps (+14.9 ps at SS)
   * - Clock pin slew at TT (at most 60 ps)
     - 34.5 ps
     - 35.6 ps
   * - Power at the workload (every macro at 3 mW)
     - 132.53 mW
     - 132.13 mW
   * - Static drop (limit 0.6%)
     - 0.430%
     - 0.385% VDD, 0.419% VSS (2.93 mV)
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control logic
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20

The four control-logic survivors are the ones of signoff-part-4: the
counter bank's port write enable (line 128), the bank queue's place load
(line 56, twice) and the ranker's capture gate enable. They have no proof
of equivalence, and they stay survivors.

Signoff-part-6
--------------

After commit 52a3624 the partition's GDS was merged again without dates,
and the whole sign-off was run once more on it (``signoff run
signoff/pfr_part.toml -j 14``, 35 minutes): SIGNOFF PASS, 28 checks, with
the same figures as signoff-part-5 (setup +16.5 ps, hold +9.4 ps, 132.13 mW).
