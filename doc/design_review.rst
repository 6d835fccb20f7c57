Design review
=============

The plan was reviewed against the requirements before design work started,
and the reviewed plan was read again later for hazards at mode changes,
resets and full queues. Each finding that held is listed below with its
failing case, its severity, the fix and the test or run that covers it. The
status column says whether that test or run exists and passes in the
current tree. Run names are bench runs (``+test=NAME``), unit tests under
``tests/unit`` or stages of the flow.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``scan_en`` timed from the port against group 0 misses group 1's
       edge by 2.35 ns, and a group could take one shift pulse more than
       the others.
     - serious
     - A sampled scan enable on ``scan_clk`` loads once in five cycles. The
       port path is a five-cycle multicycle, proved by an assertion on the
       load enable.
     - RTL assertion in the clock and test unit (a unit test forces a bad
       load and sees it fire), bench run ``scan``, the shift simulation on
       the placed netlists, shift-mode timing at SS and FF
     - assertion, bench run and shift simulation pass; shift-mode setup and
       hold pass at SS and FF in the top's sign-off (signoff-top-9)
   * - R2
     - The keep-out forces a 50 um column, so the top starts at 29 to 36%
       utilization.
     - serious
     - The unused part of the column is a hard placement blockage counted
       with the keep-out. Top utilization is taken over the placeable area.
     - floorplan check script, step ``floorplan-check`` of ``make signoff``
     - passes on the placed top
   * - R3
     - The kit's macro model ORs each write into the old word, so halving
       and the reset sweep give wrong or unknown counts.
     - serious
     - The project's overwrite model, named as the macro model in every
       sign-off configuration.
     - unit test ``tests/unit/macro``, the bench on RTL and netlists
     - unit test, RTL bench and both levels' gate-level runs pass
       (signoff-part-6, signoff-top-9)
   * - R4
     - A lookup after a core reset reads a list word that was never
       written.
     - serious
     - The reset sweep writes an empty list into both list macros, and
       ``steer_req_ready`` stays low until it ends.
     - bench runs ``reset_core`` and ``steering``, and the four-state reset
       check on RTL and netlists
     - passes
   * - R5
     - With ``fb_ready`` low the rankers stall and a hot entry's total
       wraps after about 12,000 cycles.
     - serious
     - An update that would carry a total past 65,535 halves both counts of
       that entry in the same write.
     - bench run ``backpressure`` (``fb_ready`` low for 20,000 cycles under
       two hot sources)
     - passes
   * - R6
     - Back-to-back received lists and lookups on one macro need more than
       one access a cycle.
     - moderate
     - Received lists always win, a lookup waits one cycle for each list
       written to its macro, and even and odd leaves use different macros.
     - bench run ``steering`` and the steering unit test
     - passes
   * - R7
     - Functional ports are unconstrained endpoints in shift, because the
       scan enable is timed rather than held.
     - moderate
     - Every functional port has a shift-mode delay or a cut with a reason.
     - ``signoff run --early`` on each level's synthesized netlist in CI
       (steps ``part-early`` and ``top-early``), and the constraint checks
       of each level's whole sign-off run in ``make signoff``
     - passes
   * - R8
     - The thresholds reach the partitions on the AXI clock, 430 to 520 um
       away, as a path the partition's constraints cannot describe.
     - moderate
     - The top copies the configuration onto the core clock next to each
       partition, and status comes back the same way.
     - flat timing across the hierarchy, bench run ``registers``
     - bench run passes; flat timing passes in both modes at SS and FF
       (flat-5)
   * - R9
     - The partition outline rested on 0.09 um2 a cell.
     - moderate
     - The outline is fixed from the first synthesis at 0.12 um2 a cell
       and four macro heights.
     - floorplan check script on the placed partition
     - passes
   * - R10
     - At 8 banks the old address map put two paths into one slot.
     - moderate
     - Slot (p div B) mod (32/B), bank p mod B, word 2s + p div 32.
     - bench and model at ``NUM_BANKS`` = 8, outside sign-off
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - With groups pulsing at 0, 2, 4, 6 and 8 ns, a sampled enable loaded
       at the 8 ns rising edge changes while group 4's pulse is high and
       leaves a runt pulse at its multiplexer.
     - serious
     - The sampled enable loads at the falling edge that ends group 4's
       pulse, when every group clock is low, and each multiplexer select
       has a data check in shift against its own pulse. Group 4's check is
       held against the fall at 9 ns by a multicycle of its own.
     - bench run ``scan``, the shift simulation, the shift-mode data checks
       at sign-off and in flat timing
     - bench run and shift simulation pass; group 4's select holds
       +230.1 ps at FF and +413.8 ps at SS (select-hold-1,
       ``runs/shift_hold.rst``). Until release 1.0.1 the timer paired that
       select with the fall one frame earlier, so the pair was not timed
   * - S2
     - A sender that keeps its credits through a core reset holds 13
       credits for 8 entries and later overflows the lane buffer.
     - serious
     - A core reset clears every sender's credits by interface rule, and
       the block ignores ``rec_valid`` until its first credits.
     - bench run ``reset_core``, and random ``rec_valid`` before the first
       credits in every run
     - passes
   * - S3
     - A full bank queue stops the partition while up to 24 records are
       still in flight toward it.
     - serious
     - An 8-beat partition input buffer, bypassed when empty, with
       ``rec_stop`` raised while 3 or more beats wait. Merged
       updates move on only when their queues have room.
     - bench run ``queue_full``, which floods every partition in turn
     - passes
   * - S4
     - The reset sweep overwrites a list received while it runs, or skips
       the word that a list write took.
     - moderate
     - The sweep has sole use of both list macros, and received lists are
       discarded until it ends, which the first rise of
       ``steer_req_ready`` marks.
     - steering unit test (a list in the last sweep cycle is dropped, one
       in the first ready cycle is kept), bench run ``reset_core``
     - passes
   * - S5
     - Over half of the paths have a total of 0 when ranked, and the plan
       does not say where they rank.
     - moderate
     - A path with total 0 is never listed, ties are broken by
       (p - source) mod 64, and the model uses the same rule.
     - bench runs ``workload``, ``ranking`` and ``fractions``, checked
       against the model
     - passes
   * - S6
     - Shift drop is signed off for one group's slot, leaving the others
       unchecked.
     - moderate
     - The top's shift drop is analysed once for each group slot, with
       that slot's activity, and the worst result is held to the limit.
     - shift variant of the top's sign-off configuration, one a group
       (``-D load=shift -D group=N``)
     - passes in all five slots (at most 0.926%, signoff-clean-12)

Review of the bank queue change
-------------------------------

The deeper bank queue (eight places with a plain queue behind them) was
reviewed from the requirements, the plan and the interface specification
alone. Queue occupancy was worked with a model of the specification's queue
and port rules, not of the RTL: under uniform traffic with independent
sources and paths the queues never stalled a partition in 2 million cycles
at either bank count, peaking at 10 of 16 updates at 16 banks and 14 of 24
at 8 banks. Admission order, the stop threshold, forwarding, the window
timing and a one-cycle core reset with a full queue held.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Q1
     - The partition starts at 69.5% against the requirements' 63% on the
       outline that 63% gave at RTL freeze, since the plain queues add
       about 1,100 um2 of flip-flops.
     - moderate
     - The outline is derived again from this netlist at 63%: 184.41 x
       179.82 um, with each bank channel 4.32 um wider and the rest in the
       middle. The top grows to 447.012 x 376.11 um.
     - step ``floorplan-check`` of ``make signoff``
     - passes at 62.99% (signoff-clean-12)
   * - Q2
     - The plan gave the partition's chains and the top's slot load of the
       partition from before the change (10,220 scan flip-flops, 67.55 mW).
     - moderate
     - Chain table and slot load restated from the current layouts (13,676
       scan flip-flops, 75.30 mW).
     - chain view ``pfr_top.chains.txt`` (rebuilt check), step
       ``shift_slot_load`` of ``make signoff``
     - passes (signoff-clean-12)
   * - Q3
     - Three updates of one cycle to one bank, with the ranker's closed
       edges following, leave the third unread at the window's read edges,
       and the specification does not say which of the three that is.
     - minor
     - State the order of one cycle's updates in a bank queue, or that it
       is free, and test the case.
     - none
     - open
   * - Q4
     - A stream that is uniform over time but sorted by source sends every
       record to one partition and runs at 6.0 records a cycle (3.5 at 8
       banks). The requirements' "uniformly spread" is not defined.
     - minor
     - Define the workload as source and path drawn independently and
       uniformly for each record, as the bench's ``workload`` run draws
       them.
     - bench run ``workload`` (uniform records only)
     - open
   * - Q5
     - ``rec_credit`` may be high in the four cycles after a one-cycle
       ``rst_n`` pulse. A sender that keeps those credits holds 12 at C0,
       and a backed-up bank then lets its lane overflow.
     - minor
     - The interface specification (Credits) now has the sender drop every
       credit returned from the cycle in which ``rst_n`` falls until C0.
     - the bench's senders count credits only from C0, bench run
       ``reset_core``
     - fixed in the specification
   * - Q6
     - The plan gives no pipeline slot or timing budget for the admission
       decision, which gathers room from 16 bank controllers in two
       channels.
     - minor
     - None in the plan. The routed partition meets timing on the path.
     - whole sign-off run of ``pfr_part``
     - passes (+25.5 ps, signoff-clean-12)
   * - Q7
     - The plan argued that fewer banks would make a smaller design, which
       the deeper queues at 8 banks no longer support.
     - minor
     - The argument was removed from the plan.
     - none
     - fixed in the plan
