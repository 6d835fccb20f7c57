Third whole sign-off of the top: SIGNOFF PASS
=============================================

Run signoff-top-3 is ``signoff run signoff/pfr_top.toml -j 8 --record`` at
commit f03635f, on the top of route-3 and the partition's views of the
same run, after the partition's passing run signoff-part-4. It took 44
minutes beside other runs. The verdict was SIGNOFF PASS: 29 checks passed,
and frozen, antenna, rebuilt, faults and record had nothing to judge. Its
figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 538 s
   PASS  gatesim      22 of 22 items passed, 745 s
   PASS  power        3 of 3 items passed, 755 s
   PASS  clocks       16 of 16 items passed, 1053 s
   PASS  sdc          21 of 21 items passed, 1055 s
   PASS  ir           2 of 2 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1955 s
   PASS  drc          3 of 3 items passed, 2633 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-2
     - signoff-top-3
   * - Setup WNS, func SS / shift SS
     - passed
     - +26.1 / +82.4 ps
   * - Hold, func SS / func FF / shift FF
     - passed
     - +27.9 / +5.1 / +5.1 ps
   * - Setup at FF, func
     - passed
     - +196.1 ps
   * - Clock pin slew at TT (at most 60 ps)
     - passed
     - 28.6 ps
   * - Power at the workload
     - 571.69 mW
     - 571.76 mW
   * - Static drop (limit 1.8%)
     - 6.55% VDD, 5.75% VSS: failed
     - 1.713% VDD (12.0 mV at load_slew5800), 1.222% VSS
   * - scan_in functional budget
     - [0, 0] ns: failed
     - [0, 50] ps
   * - Mutants, all and control logic
     - passed
     - 28 of 30, 19 of 20

The functional load counts each partition at 132.53 mW, its own sign-off
run's power at the workload. Shift load was run as variants of this
configuration, not in this run (see ``top_grid.rst``).
