Second whole sign-off of the partition
======================================

Run signoff-part-2 took the partition routed at commit dcda9ed (ports
buffered, M5 straps at 2.16 um, a 55 ps sink-slew bound in the tree
builder) through every check (24 minutes). The verdict was SIGNOFF FAIL
with 26 checks passed and two failed. The layout of run route-1 is the
same partition, rebuilt from the same inputs with the same figures.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 70.996 ps (at most 60), g_bank[0].u_bank.port_wdata[62]$_SDFF_PP0_/CLK; 129 of 10220 pins over
   ERROR record       runs/signoff.csv has no row for pfr_part
   figures: cell_area_um2=9049.1 power_mw=132.4 setup_slack_ns=0.022302
            hold_slack_ns=0.009769 ir_drop_pct=0.416 clock_skew_ns=0.050

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-part-1
     - signoff-part-2
   * - Ports without a buffer
     - 38
     - 0
   * - Static drop, VDD
     - 0.815%
     - 0.416% (limit 0.6%)
   * - Worst clock pin slew at TT
     - 81.1 ps, 142 pins over
     - 71.0 ps, 129 pins over (limit 60 ps)
   * - Setup and hold slack
     - +23.3 ps, +9.2 ps
     - +22.3 ps, +9.8 ps

The slew bound improved the worst pin by 10 ps but the tree builder
warned that the routed wires still gave about 100 ps at SS. A tree repair
after routing did not lower it (see the record of route-1), so the slew
stays open. The record check waits for a run with every other check
passing. Two control mutants survived (a bank's write enable and a queue
place's load), within the mutant bars.
