Partition shift slot
====================

In shift each partition takes one pulse of its group clock in every 10 ns
frame, and its switching falls within its group's 2 ns slot. The drop limit
applies to that slot. Sign-off's power check takes its window in whole
cycles of the clock with the most registers, so with the partition's real
10 ns clock it refused any window of 2 ns (run shift-slot-1, "the
workload's window, 13245.5 to 13247.5 ns, holds no whole cycle"), and
release 1.0 bounded the slot from the frame with a script of its own.

Power model of the slot
-----------------------

The variant ``-D load=shift_slot`` now gives the partition the slot's load
directly. Its mode ``shift_slot`` has one clock, ``shift_clk`` at 2000 ps,
high 0 to 1000 (``constraints/pfr_part_shift_slot.sdc``), and no timing
check reads it. Its workload is the bench's ``shift_fill`` run with
``+shift_slot``, in which each frame lasts 2 ns:

.. list-table::
   :header-rows: 1

   * - Time in the frame (ns)
     - ``scan_clk``
   * - 0.2 to 1.2
     - group 0's pulse, which is ``u_part0``'s clock
   * - 1.3 to 1.4, 1.5 to 1.6, 1.7 to 1.8, 1.9 to 2.0
     - pulses of groups 1 to 4

The stagger ring still moves on at every ``scan_clk`` pulse, so group 0
pulses every 2.000 ns, 1 ns high, and every partition input that the top's
group 4 registers drive changes once in each of its cycles. That is one
frame's switching in each 2 ns, the same energy per pulse delivered at the
slot's rate. The short pulses of groups 1 to 4 serve only to move the ring,
and no figure of the top is taken from this run. The window is one whole
cycle of group 0 in the measured frame, from 0.05 ns before its rising edge
(``FIGURE shift_slot_from_ns`` and ``shift_slot_to_ns``). Every bank counts
with one access a pulse, 3 mW at 741 ps or 2.2 pJ, which is 1.11 mW over
2 ns.

The ``shift_fill`` run keeps its checks in both frames: enough frames to
fill the longest chain, one pulse of group 4 on ``axi_aclk`` in each frame
and only in group 4's slot, and each chain output changing only in its own
group's slot. Each was seen to fail on a scratch copy of the bench, with and
without ``+shift_slot``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message, 10 ns frame
     - Message, 2 ns frame
   * - 1,270 fill frames
     - 1270 shift frames before the measured frame do not fill a chain of 1278
     - the same
   * - no group 4 pulse in the measured frame
     - 0 group 4 pulses on axi_aclk in the measured frame
     - the same
   * - an extra ``scan_clk`` pulse in frame 700
     - axi_aclk pulse 7.000 ns into the frame, outside the slot of group 4
     - axi_aclk pulse 1.700 ns into the frame, outside the slot of group 4
   * - ``scan_out[8]`` forced in group 0's slot
     - scan_out[8] changed at 1.600 ns into the frame, outside the slot of
       group 1
     - scan_out[8] changed at 0.800 ns into the frame, outside the slot of
       group 1
   * - group 1's pulse moved into group 0's slot, on the final netlists
     -
     - scan_out[8] changed at 0.700 ns into the frame, outside the slot of
       group 1

On the RTL the chain outputs are tied low, so the chain-output check can
fail only on the final netlists, where the unchanged bench passes in both
frames. No check watches when ``scan_in`` changes. Without ``+shift_slot``
the run prints the same figures as before, and the partition's bench check
passed with all twelve runs.

Results
-------

Run slot-variant-1 took both variants with ``--only power,ir`` on the
partition's layout of this session, which is byte-identical to release 1.0
(``4b15dbbb``), with the bench of commit 165fa4b. The bound is the release
1.0 stand-in: five times the frame's dynamic power plus leakage, and five
times its drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frame (``-D load=shift``)
     - Slot (``-D load=shift_slot``)
     - Bound from the frame
   * - Window
     - 13245.5 to 13255.5 ns
     - 2837.15 to 2839.15 ns
     -
   * - Power
     - 15.35 mW
     - 67.55 mW
     - 68.07 mW
   * - Leakage
     - 2.17 mW
     - 2.17 mW
     -
   * - Drop
     - 0.035% (0.244 mV)
     - 0.171% (1.199 mV)
     - 0.174%
   * - Verdict of power and ir
     - pass
     - pass
     -

The slot run reads 0.8% below the bound in power and 1.7% below it in drop,
so the frame's scaling was a fair bound. By component, switching and macro
power are exactly five times the frame's, internal power is 1.4% below five
times the frame's and clock power 3.3% below. The activity gives the clock a
duty of 0.5 in the slot run against 0.1 in the frame, and the flip-flops'
and clock gates' internal power depends on the clock's state, which is a
likely cause of the small shortfall that was not traced further. No
component differs by 5%.
Sign-off's lines for the slot run::

    PASS  power        3 of 3 items passed, 985 s
            note: activity is counted from 2837.15 to 2839.15 ns of the run's 2859
    PASS  ir           2 of 2 items passed, 1092 s
    figures: power_mw=67.55

The row ``shift_slot_pfr_part`` leaves ``signoff/pending``, and ``make
signoff`` judges the slot run as a step. ``scripts/shift_slot_load.py``
stays as a cross-check, run and printed in the summary: it prints the bound
beside the slot run, and fails where either run's power or drop check did
not pass, or where the top's slot variants count a partition load more than
2% from the slot run's. It was seen to fail on a top slot file at 60 mW and
on a missing run. The top's slots 0 to 3 now count each partition at
67.55 mW, in place of 68.5 mW from the bound, and still count all four
partitions at that load in each of those slots.

Not checked
-----------

The variant is run with ``--only power,ir`` alone. A whole run of it would
also time the mode ``shift_slot``, whose constraints hold no port delays.
The activity comes from a run without cell delays, so glitch power is left
out, as in every power run. The macro's power is the stated 1.11 mW an
access on top of its Liberty figures. In the model each pulse sees one
frame's change at the partition's inputs, while in the real slot those
inputs change in group 4's slot, so the model counts them in the slot where
they are not.
