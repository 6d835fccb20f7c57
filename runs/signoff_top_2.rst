Second whole sign-off of the top
================================

Run signoff-top-2 is ``signoff run signoff/pfr_top.toml -j 8 --record`` at
commit bde61ae, on the top that ``make final gds`` rebuilt (run route-2),
after the partition's passing run signoff-part-3. It took about 25
minutes. Verdict: SIGNOFF FAIL, with ir and sdc failed and 27 checks
passed. Power at the workload was 571.69 mW.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  parasitics   3 of 3 items passed, 67 s
   PASS  electrical   13 of 13 items passed, 67 s
   PASS  slack        36 of 36 items passed, 68 s
   PASS  corners      11 of 11 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  crossings    6 of 6 items passed, 84 s
   PASS  macros       11 of 11 items passed, 216 s
   PASS  rtl          6 of 6 items passed, 258 s
   PASS  routing      5 of 5 items passed, 292 s
   PASS  bench        14 of 14 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  gatesim      20 of 20 items passed, 316 s
   PASS  power        3 of 3 items passed, 344 s
   FAIL  ir           0 of 2 items passed, 382 s
           fail drop/VDD: 6.5496 % (at most 1.8), 45.8 mV at u_list_store.u_list_odd.g_256x64.u_macro (401.932, 23.328)
           fail drop/VSS: 5.7507 % (at most 1.8), 40.3 mV at u_part1 (273.789, 92.88)
   PASS  lvs          7 of 7 items passed, 396 s
   PASS  clocks       16 of 16 items passed, 471 s
   PASS  constrained  19 of 19 items passed, 471 s
   PASS  exceptions   3 of 3 items passed, 471 s
   FAIL  sdc          20 of 21 items passed, 472 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 37 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
   PASS  mutants      2 of 2 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 1476 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pfr_top (not signed off): 27 passed; failed: ir, sdc; not applicable: frozen, antenna, rebuilt, faults, record
