Shift-mode hold
===============

Shift mode is the specification's own concern, with its drop. In shift the
five group clocks take one pulse each in every 10 ns frame of ``scan_clk``,
2 ns apart (group 0 at 0 ns, group 4 at 8 ns), and ``shift_load`` samples the
scan enable at 9 ns. Hold is therefore tight only where launch and capture
take the same pulse: within a group, on the stagger ring and on the scan
ports. Between groups the timer pairs the launching pulse with the capturing
group's pulse in the same or the next frame, so the stagger adds 2 to 9 ns to
every hold check between groups, and those paths cannot fail hold.

The figures below are from run signoff-clean-2 (commit c54b0c1), and
signoff-clean-5 (commit 44ff9f3, release 1.0.1) gave the same: the
sign-off runs of each level at FF, and the flat shift-mode hold report of
``make shift-hold`` (``scripts/shift_hold.tcl``, both final netlists with
the flow's parasitics and 5% OCV, 139,368 endpoints, each in at least one
class).

Worst hold at FF by level
-------------------------

.. list-table::
   :header-rows: 1

   * - Timing
     - Worst shift hold at FF
     - Path
   * - Partition sign-off
     - +9.4 ps
     - ``u_ranker.u_merge.g_list[2].stored[9]`` into ``stored[27]``'s scan input, within group 0
   * - Top sign-off
     - +8.5 ps
     - ``g_lane[4].u_lane.head_q[0]`` into ``head_q[8]``'s scan input, within group 4
   * - Flat, both levels
     - +9.4 ps
     - the partition's path above, in each of ``u_part0`` to ``u_part3``

The top's own worst path reads 8.5 ps at sign-off and 15.1 ps in flat
timing, because sign-off extracts its own parasitics, which read about 5%
more wire capacitance than the router's (``runs/signoff_top_5.rst``).

Flat report by crossing
-----------------------

A hold buffer is a cell named ``holdN`` by the hold repair of the flow. A
buffer on the paths of several classes counts in each, and a scan input
into a partition counts both as test wiring and as a path into a partition.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Worst (ps)
     - Endpoints
     - Hold buffers
     - Buffer area (um2)
   * - Within a group
     - 9.4
     - 92,431
     - 15,367
     - 1,203.42
   * - Test wiring: scan enable
     - 28.8
     - 45,220
     - 4
     - 0.29
   * - Test wiring: group clock selects and stagger ring
     - 25.2
     - 17
     - 0
     - 0.00
   * - Test wiring: scan ports
     - 28.5
     - 80
     - 195
     - 16.59
   * - Into a partition
     - 180.6
     - 46,024
     - 878
     - 71.28
   * - Out of a partition
     - 161.7
     - 492
     - 166
     - 12.13
   * - Functional ports, against group 4
     - 27.0
     - 515
     - 859
     - 75.33

Worst slack by group (ps):

.. list-table::
   :header-rows: 1

   * - Crossing
     - Group 0
     - Group 1
     - Group 2
     - Group 3
     - Group 4
     - Clock unit
   * - Within a group
     - 9.4
     - 9.4
     - 9.4
     - 9.4
     - 15.1
     -
   * - Scan enable
     - 9,097.1
     - 7,162.7
     - 5,141.8
     - 3,198.5
     - 1,049.6
     - 28.8
   * - Group clock selects
     - 238.0
     - 237.1
     - 236.2
     - 239.6
     - 230.0
     - 25.2
   * - Into a partition
     - 181.8
     - 187.0
     - 180.6
     - 185.0
     -
     -
   * - Out of a partition
     - 182.8
     - 163.0
     - 174.6
     - 161.7
     -
     -

The report's lines for the worst path of three classes::

      9.4  shift_g0 -> shift_g0  u_part0/u_ranker.u_merge.g_list[2].stored[9]$_DFF_P_/QN -> u_part0/u_ranker.u_merge.g_list[2].stored[27]$_DFF_P_/SI
     25.2  scan_clk -> scan_clk  u_clock.ring_q[2]$_DFF_PN0_/QN -> u_clock.ring_q[3]$_DFF_PN0_/D
    161.7  shift_g3 -> shift_g3  u_part3/u_ranker.u_merge.g_list[1].stored[108]$_SDFF_PP0_/QN -> scan_out[27]

Within a group the chains run flop to flop with little wire, and that class
takes 90% of the hold buffer area. The paths into and out of each
partition run on the group's own clock through the top's scan wiring, about
180 ps clear. The scan enable reaches each group one to nine nanoseconds
before that group's next pulse, and the group clock selects change while
their clocks are low.

How the stagger enters the checks
---------------------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Edges the timer pairs for hold (ns)
     - Launch to capture
   * - Within a group, scan ports
     - the same pulse
     - 0
   * - Top's group 4 into partition N
     - 8 to 2N
     - -8, -6, -4, -2 ns
   * - Partition N out to the top's group 4
     - 2N + 10 to 8
     - -2, -4, -6, -8 ns
   * - Sampled scan enable to group g
     - 9 to 2g
     - -9 to -1 ns
   * - ``scan_en`` port to the sampled enable
     - 10 to 9
     - -1 ns
   * - Multiplexer select of groups 0 to 3 (data check)
     - ``shift_load`` at 19 to the group's fall at 2g + 1
     - -18 to -12 ns
   * - Multiplexer select of group 4 (data check)
     - ``shift_load`` at 19 to group 4's fall at 19
     - 0

Group 4's clock select
----------------------

Group 4's pulse falls on the ``scan_clk`` fall at 9 ns that also changes the
sampled scan enable, which is the select of every group clock multiplexer.
A select that rises before group 4's pulse has fallen gives group 4's clock
a runt pulse, and that clock is also the top's core clock. The data check at
each multiplexer's select is zero-cycle, so the timer paired the select's
change with the pulse fall one frame earlier, and release 1.0 gave only an
estimate for group 4 (+230.1 ps, the timer's slack less one frame).

``constraints/pfr_top_shift.sdc`` and the flow's SDC now give group 4's
multiplexer a hold multicycle of -1 on its select, so that the launch at 9 ns
is held against the fall at 9 ns. Groups 0 to 3 keep their pairing, since
their pulses fall 2 to 8 ns before the select changes. The router's timer
infers a clock-gating check on the and-or cell, which sign-off's timer does
not, and already paired that check at 9 ns. The multicycle would have moved
that check one frame too far (-9,755 ps in the first trial of the flow), so
the inferred check is disabled on that pin and both timers now time the
data check alone. The top's layout rebuilt from the new constraints is
byte-identical to release 1.0 (``f4db7bde``).

The pair's slack, run select-hold-1 (commit 0e62a36, both final netlists,
the flow's parasitics, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Timing, shift mode
     - Hold at FF
     - Hold at SS
   * - The top alone with the partition's timing views (scratch session on sign-off's inputs)
     - +230.1 ps
     - +413.8 ps
   * - Flat, ``make flat-timing``
     - +230.1 ps
     - +413.8 ps

The path at FF, from the flat report::

    19000.0 19000.0   clock shift_load (rise edge)
    ...
       1.3 19318.5 ^ u_clock.g_group[4].u_group_mux.u_mux/B2 (AO22x2_ASAP7_75t_SL)
    19000.0 19000.0   clock shift_g4 (fall edge)
    ...
       8.6 19091.0 v u_clock.g_group[4].u_pulse_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
    ...
            230.1   slack (MET)

With the release 1.0 constraints the same session pairs the fall at 9,000 ps
and reads +10,230.1 ps. In a scratch run with a hold requirement of 1 ns on
the pair (``set_data_check -fall_from`` B1 ``-to`` B2 ``-hold 1000``) it
reads -769.9 ps (VIOLATED), so the check fails where it should. The
constraint stops with an error where its pattern finds no select pin, which
was seen with the group number changed to 5.

Not checked
-----------

The flat report was run at FF alone, each level's own shift hold at SS comes
from its sign-off run (+34.8 ps at the top, +14.9 ps in the partition), and
the report counts as hold buffers only the cells named ``holdN``, not the
repair's other buffers on the same paths. Sign-off's hold report lists only
the worst paths, so group 4's select pair is read from the sessions above
and not from that report.
