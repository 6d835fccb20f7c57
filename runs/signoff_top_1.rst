First whole sign-off of the top
===============================

Run signoff-top-1 took the top of run route-1 (commit b73db31, with the
forwarded clock fix and the listed unread inputs) through every check
(``signoff run signoff/pfr_top.toml -j 7``, 31 minutes). The verdict was
SIGNOFF FAIL with 24 checks passed and six failed.

.. code-block:: text

   FAIL  slack        32 of 36 items passed
           fail setup/func/SS: -0.022191 ns, scan_in[18] to u_part2/scan_in[2]; 1 of 8355 endpoints
           fail hold/func/FF: -0.003272 ns, rec_data[74] to g_lane[1].u_lane.in_bits_q[10]; 2 endpoints
           fail hold/shift/TT: -0.007518 ns, axi_araddr[1] to u_regfile.read_address_q[1]; 10 endpoints
           fail hold/shift/FF: -0.016216 ns, axi_araddr[1] to u_regfile.read_address_q[1]; 17 endpoints
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 83.022 ps (at most 60), u_feedback.sequence_q[15]/CLK; 24 of 3720 pins over
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: ... pfr_part_counter_bank.sv:184: Assertion failed ... write_slot_check
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.5083 % (at most 1.8), 17.6 mV at u_feedback.u_queue_low.g_256x64.u_macro (401.932, 303.072)
           fail drop/VSS: 2.0313 % (at most 1.8), 14.2 mV at u_list_store.u_list_odd.g_256x64.u_macro (401.932, 22.944)
   FAIL  levels       fail pfr_part: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for pfr_top
   figures: synth_cells=12453 core_area_um2=1.5174e+05 cell_area_um2=2712.9 power_mw=41.623

Structure, crossings, equivalence with the synthesized netlist and with
the RTL, routing, DRC, LVS (metal traced to pins), electrical, the bench,
coverage, mutants (28 of 30, 18 of 20) and the goals (8 records a cycle,
list interval times banks 256) passed.

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - State
   * - setup, scan input
     - functional-mode timing of a scan input over about 190 um of wire
       and hold buffers to a partition's chain input
     - open
   * - hold at the ports
     - functional ports in shift are timed against group 4 in sign-off, but
       the flow's constraints repair hold in functional mode only
     - open
   * - clock slew
     - as at the partition, the routed wires leave the tree's slew above
       the bound
     - open
   * - gate-level simulation
     - the partition is simulated as its RTL at the top, and its assertions
       fire from random starts before the pipelined reset acts
     - open; the partition's own gate-level runs pass
   * - static drop
     - the worst points are the macros beside the east edge, below the
       keep-out and at the south end, where the grid is thinnest. The run
       fed the grid over the M9 straps, not yet over the bumps, so a run
       with the bumps as sources will read higher
     - open
   * - levels, record
     - the partition's GDS was rebuilt after its last run, and no run is
       recorded yet
     - open
