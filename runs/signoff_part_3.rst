Third whole sign-off of the partition: SIGNOFF PASS
===================================================

Run signoff-part-3 is ``signoff run signoff/pfr_part.toml -j 8 --record``
at commit e8914c1, on the partition that ``make final gds`` built from the
committed files (each macro clock pin on its own buffer, commit f3224dd).
It took 19 minutes. The verdict was SIGNOFF PASS: 27 checks passed, and
frozen, antenna, rebuilt, levels, goals, faults and record had nothing to
judge. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 126 pin shapes on M6; VSS over its 126 pin shapes on M6
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pfr_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-part-2
     - signoff-part-3
   * - Setup WNS, func SS / shift SS
     - +22.3 ps
     - +26.7 / +93.8 ps
   * - Hold, func FF / shift FF
     - +9.8 ps
     - +9.3 / +9.3 ps
   * - Clock pin slew at TT (at most 60 ps)
     - 71.0 ps
     - 34.5 ps
   * - Clock skew
     - 50 ps
     - 30.1 ps
   * - Power at the workload (every macro at 3 mW)
     - 132.4 mW
     - 132.53 mW (macros 108.3 mW)
   * - Static drop (limit 0.6% at the workload's load)
     - 0.416%
     - 0.430% (3.01 mV)
   * - Cells synthesized
     - 49,096
     - 49,096

The mutants check caught enough, with four survivors in control logic
noted: the counter bank's port write enable term (line 128), the bank
queue's place load (line 56, twice) and the ranker's capture gate enable.

Static drop maps of the functional load, drawn by ``scripts/ir_map.py``
from the run's pin voltages (1 um squares, blue no drop, red the worst,
black no pin: the bank macros):
2.78 mV and 3.01 mV at worst. The maps under these names in ``pictures/``
have since been redrawn from run signoff-clean-2.

Shift power and drop over one group's slot of a random-fill shift run were
not run on this layout; they stay open.
