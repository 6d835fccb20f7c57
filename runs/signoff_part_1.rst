First whole sign-off of the partition
=====================================

Run signoff-part-1 took the routed partition of commit 60c030a (the flow
of 2586934, RTL of d107ac9) through every check of the sign-off command
(``signoff run signoff/pfr_part.toml -j 6``, 24 minutes). The verdict was
SIGNOFF FAIL with 24 checks passed and four failed.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 38 ports meet logic with no buffer or pad between
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 81.105 ps (at most 60), ...; 142 of 10220 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.81543 % (at most 0.6), 5.71 mV at clkbuf_leaf_252_clk (19.71, 45.63)
           fail drop/VSS: 0.76214 % (at most 0.6), 5.33 mV at clkbuf_leaf_252_clk (19.71, 45.9)
   ERROR record       runs/signoff.csv has no row for pfr_part
   figures: synth_cells=49096 core_area_um2=30053 cell_area_um2=9037 power_mw=132.14
            setup_slack_ns=0.023284 hold_slack_ns=0.009221

Slack passed in both modes at SS and FF (setup +23.3 ps, hold +9.2 ps), and
so did the bench, gate-level simulation on both netlists, coverage,
mutants, equivalence with the synthesized netlist and with the RTL,
crossings, structure, routing, DRC, LVS (metal traced to pins, the kit has
no LVS deck) and power (132 mW at the workload).

Causes and the fixes that followed (commits 29de9c7, b25d5a8, dcda9ed):

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - port buffers
     - the flow buffered only the ports that repair happened to touch
     - ``buffer_ports`` on inputs and outputs after scan stitching
   * - clock slew at TT
     - the tree builder aimed at the libraries' slew, well above 60 ps
     - a register clock-pin slew bound of 55 ps at SS in the tree builder
   * - static drop
     - rails carry a cell's current up to 2.16 um to the nearest M5 via
       stack, and a clock buffer draws the most
     - M5 strap pitch halved to 2.16 um
   * - record
     - no recorded figures yet
     - a recorded run once the others pass

Not judged in this run: the partition's figures against the floorplan and
skew targets, which the project's own scripts measure.
