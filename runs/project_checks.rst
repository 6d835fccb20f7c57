The project's own checks on the routed levels
=============================================

Each check below ran on the layouts of run route-1 (commit 8f7833b) and
was also seen to fail on a broken input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on route-1
     - Broken input that it failed on
   * - Four-state reset check (``make xprop-netlist`` on both ``final.v``)
     - every control output known for 200 cycles after reset
     - a top netlist whose core reset synchronizer input is tied high
   * - Staggered shift simulation (``make shift-sim SHIFT_STAGE=final``)
     - 66,124 scan outputs compared over 3,881 shifts a group, across a
       three-round scan enable drop and a capture, no mismatch, every
       group with equal shifts and pulses
     - a partition netlist with one scan input tied low (2,644 mismatches)
   * - Equivalence of each routed netlist with the RTL (``make equivalence``)
     - partition 1,779 of 1,779 points in 17 s, top 1,166 of 1,166 in 4 s
     - a partition netlist with one AND gate turned OR
   * - Flow results (``scripts/judge_flow.py``)
     - partition clean, top -29.4 ps setup at SS (listed)
     - a copy with one router violation and a negative hold
   * - Targets (``scripts/check_targets.py``)
     - see the record of route-1; the group skew measure of commit
       4d55335, on route-4, in ``clock_balance.rst``
     - fails on the real shift-group skews of route-1, which were listed;
       the measure of 4d55335 failed on a tree with one leaf buffer made
       slow (226.0 ps) and on a report without its skew line
   * - Floorplan check (``make check-floorplan``)
     - passes at both levels
     - a cell in the keep-out, a partition and a bank turned R0, a cut
       chain and two stages moved between chains

Flat timing across the hierarchy did not run. The router's timer stops at
``read_spef -path`` (STA-0276, no instance ``u_part0/_050706_``, although
``get_cells`` finds it in the same session), and OpenROAD's timer had not
finished one mode and corner after 25 minutes. The four sessions stay
listed in ``signoff/pending``, so the hold margin inside the partitions
as seen from the top is not yet measured.
