Top grid, clock region and shift load
=====================================

Run route-3 is ``make final gds`` at commit e295cbd, on the partition of
route-2 (unchanged, rebuilt identically from the committed files) and a top
with a new grid and a smaller clock unit region. It took about 11 minutes
from the top's floorplan. The router closed with no violation at both
levels.

Grid
----

With 1.6 um M8 and M9 straps (M9 one pair a bump column, M8 two a bump row)
the top dropped 6.55% on VDD against its 1.8% (signoff-top-2). Sign-off
gives M8 and M9 about 0.4 ohm a square, so the mesh was widened in steps,
each measured by ``signoff run signoff/pfr_top.toml --only power,ir`` on the
rebuilt top at 571.7 mW:

.. list-table::
   :header-rows: 1

   * - Top grid
     - VDD drop
     - VSS drop
   * - 1.6 um straps at 25 and 50 um (signoff-top-2)
     - 6.55%
     - 5.75%
   * - M8 and M9 pairs of 1.92 um at 6.25 um
     - 1.880%
     - 1.738%
   * - M8 and M9 pairs of 2.0 um at 6.0 um
     - 1.894%
     - 1.608%
   * - as above, with M7 pairs of 0.288 um at 5.4 um over the partitions
       (route-3)
     - 1.713% (12.0 mV at load_slew5800, 391.3, 2.4 um)
     - 1.222% (8.56 mV at u_part0)

The drop's power by layer, from the current file of the second row, put a
third of it in the partitions' M6 pins: sign-off carries each partition's
current along those pins to the M7 straps, 10.8 um apart. Narrower M7
pairs at half that pitch over each partition keep about the same share of
M7 for the top's signals.

Clock unit region
-----------------

After the first grid change the router left 51 violations, all between x
160 and 165 um in the horizontal channel. The clock and test unit's region
(35.88 x 9.72 um) kept every other cell out of that stretch of channel, and
the lanes' repeaters piled against its west side. Experiments from the
tree, judged at global route and then detailed-routed:

.. list-table::
   :header-rows: 1

   * - Change
     - Gcell edges over adjusted capacity
     - Router violations left
   * - route-2 as it was
     - 957
     - 0
   * - first grid, scan_in budget 50 ps
     - 1,293
     - 51
   * - first grid, scan_in budget 0 ps
     - 1,251
     - 1 to 2, not converging
   * - M2 adjustment 0.3 or 0.4 in place of 0.1
     - not compared
     - 34 and 26, not converging
   * - region reaching 2 um past the vertical channel
     - 607
     - 0
   * - placement density 0.70, or the placer seeing 0.3 on M2 to M7
     - global route failed
     - not routed
   * - 2.0 um mesh, region 2 um wide
     - 1,029
     - 8 to 10, stopped
   * - 2.0 um mesh, region of ten rows (15.91 x 2.7 um)
     - 707
     - 0
   * - 0.544 um M7 pairs at 5.4 um over the partitions
     - global route failed at the partitions' pins
     - not routed
   * - 0.288 um M7 pairs at 5.4 um over the partitions (route-3)
     - 753
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (top's final reports)
     - route-2
     - route-3
   * - Setup at SS
     - +61.0 ps
     - +16.7 ps
   * - Hold at SS / FF
     - +35.7 / +15.0 ps
     - +37.2 / +15.0 ps
   * - Setup at FF
     - +184.8 ps
     - +198.9 ps
   * - SLVT share / hold buffer area
     - 10.0% / 4.4%
     - 8.3% / 4.2%
   * - Core clock skew, top registers and partition pins
     - 126.5 ps
     - 100.4 ps
   * - Group 4 skew
     - 106.0 ps
     - 95.9 ps

Flat timing (run flat-4, ``make flat-timing`` on route-3): func SS setup
+19.1 ps and hold +17.7 ps; func FF setup +184.7 ps and hold -0.4 ps
(rec_data[456] to g_lane[7].u_lane.in_bits_q[8], listed); shift SS +81.0
and +25.8 ps; shift FF +328.4 and +9.7 ps.

Shift load
----------

The bench's ``shift_fill`` run shifts random data through 1,301 frames, so
that the longest chain (1,278 flops) is full, and prints each group's 2 ns
slot. Runs of the shift variants, ``--only power,ir``:

.. list-table::
   :header-rows: 1

   * - Variant
     - Window
     - Power
     - Drop (limit)
   * - ``pfr_part -D load=shift``
     - group 0's whole 10 ns frame
     - 15.48 mW
     - 0.036% (0.6%)
   * - ``pfr_top -D load=shift -D group=N``, N from 0 to 3, route-3
     - slot N
     - 274.66 to 274.67 mW
     - 0.697% VDD, 0.626% VSS (1.8%)
   * - ``pfr_top -D load=shift -D group=4``, route-3
     - slot 4
     - 28.17 mW
     - 0.569% VDD, 0.399% VSS (1.8%)
   * - ``pfr_top -D load=shift -D group=N``, N from 0 to 3, route-6
     - slot N
     - 274.67 to 274.68 mW
     - 0.697% VDD, 0.626% VSS (1.8%)
   * - ``pfr_top -D load=shift -D group=4``, route-6
     - slot 4
     - 28.18 mW
     - 0.586% VDD, 0.435% VSS (1.8%)
   * - ``pfr_part -D load=shift_slot`` (shift-slot-1)
     - group 0's 2 ns slot
     - refused
     - refused: the window holds no whole cycle

The power check refuses a window shorter than a cycle of the partition's
10 ns group clock, so the partition's figures are over the frame. The
partition switches within its slot, so its slot load is at most five times
the frame's dynamic power plus leakage (68.5 mW) and its slot drop at most
0.18%. The top's slots 0 to 3 count every partition at that 68.5 mW,
although only one pulses in each, so their drop is overstated. Half of the
partition's 10,220 scan flops (50.5%) toggled in the measured frame.

Drop maps of the clean run signoff-clean-2, drawn by ``make ir-maps``
(``scripts/ir_map.py``) from the runs' pin voltages, with a scale in mV, the
outlines, the keep-out, the bumps and the worst point:
``pictures/pfr_top_ir_func_VDD.png`` (worst 11.74 mV) and
``pictures/pfr_top_ir_func_VSS.png`` (8.66 mV) under the workload; shift slot
3, the slot of ``u_part3`` beside the keep-out,
``pictures/pfr_top_ir_shift_g3_VDD.png`` (4.88 mV) and
``pictures/pfr_top_ir_shift_g3_VSS.png`` (4.38 mV); the partition's shift
frame, ``pictures/pfr_part_ir_shift_VDD.png`` (0.225 mV) and
``pictures/pfr_part_ir_shift_VSS.png`` (0.244 mV). Slots 0 to 3 give one
figure, since each counts all four partitions at the slot load, so the map of
slot 3 serves for each of them.
