Runs
====

Each row is a run that decided something. Slack is in ps at SS with 5% OCV
and the specification's uncertainty, and areas are standard cells with
macros. A record of each row sits beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - 979b2ce
     - pfr_part
     - synthesis
     - see record
     - see record
     - not timed
     - n/a
     - n/a
     - 18,019
     - ``first_synthesis.rst``
   * - synth-1
     - 979b2ce
     - pfr_top
     - synthesis
     - see record
     - see record
     - not timed
     - n/a
     - n/a
     - 4,600
     - ``first_synthesis.rst``
   * - place-1
     - 979b2ce
     - pfr_part
     - placement
     - +3.8
     - 0
     - not timed
     - not routed
     - not routed
     - 19,392
     - ``first_placement.rst``
   * - place-1
     - 979b2ce
     - pfr_top
     - placement
     - +85.8
     - 0
     - not timed
     - not routed
     - not routed
     - see record
     - ``first_placement.rst``
   * - signoff-part-1
     - 60c030a
     - pfr_part
     - whole sign-off
     - +23.3
     - 0
     - +9.2
     - n/a
     - 0
     - 9,037
     - ``signoff_part_1.rst``
   * - route-1
     - 8f7833b
     - pfr_part
     - GDS
     - +16.3
     - 0
     - +10.1 (FF)
     - 67 edges over adjusted capacity
     - 0
     - 20,429 design area
     - ``routed_flow.rst``
   * - route-1
     - 8f7833b
     - pfr_top
     - GDS
     - -29.4
     - -33.8
     - +6.4 (FF)
     - 1,140 edges over adjusted capacity
     - 0
     - see record
     - ``routed_flow.rst``
   * - signoff-part-2
     - dcda9ed
     - pfr_part
     - whole sign-off
     - +22.3
     - 0
     - +9.8
     - n/a
     - 0
     - 9,049
     - ``signoff_part_2.rst``
   * - signoff-top-1
     - b73db31
     - pfr_top
     - whole sign-off
     - -22.2
     - -22.2
     - -16.2 (shift, FF)
     - n/a
     - 0
     - 2,713
     - ``signoff_top_1.rst``
   * - route-2
     - bde61ae
     - both
     - GDS
     - +18.8 partition, +61.0 top
     - 0
     - +9.6, +15.0 (FF)
     - see record of route-3
     - 0
     - see record
     - ``top_grid.rst``
   * - signoff-part-3
     - e8914c1
     - pfr_part
     - whole sign-off
     - +26.7
     - 0
     - +9.3
     - n/a
     - 0
     - 8,971
     - ``signoff_part_3.rst``
   * - signoff-top-2
     - bde61ae
     - pfr_top
     - whole sign-off
     - passes
     - 0
     - passes
     - n/a
     - 0
     - see record
     - ``signoff_top_2.rst``
   * - route-3
     - e295cbd
     - pfr_top
     - GDS
     - +16.7
     - 0
     - +15.0 (FF)
     - 753 edges over adjusted capacity
     - 0
     - see record
     - ``top_grid.rst``
   * - flat-4
     - e295cbd
     - both, flat
     - flat timing
     - +19.1
     - 0
     - -0.4 (func, FF)
     - n/a
     - n/a
     - n/a
     - ``top_grid.rst``
   * - signoff-part-4
     - 00e30d2
     - pfr_part
     - whole sign-off
     - +26.7
     - 0
     - +9.3
     - n/a
     - 0
     - 8,971
     - ``signoff_part_4.rst``
   * - signoff-top-3
     - f03635f
     - pfr_top
     - whole sign-off
     - +26.1
     - 0
     - +5.1 (FF)
     - n/a
     - 0
     - see record
     - ``signoff_top_3.rst``
   * - route-4
     - e7a9272
     - pfr_part
     - GDS
     - +8.9
     - 0
     - +9.4 (FF)
     - 78 edges over adjusted capacity
     - 0
     - see record
     - ``clock_balance.rst``
   * - route-4
     - e7a9272
     - pfr_top
     - GDS
     - +12.8
     - 0
     - +15.1 (FF)
     - 1,040 edges over adjusted capacity
     - 0
     - see record
     - ``clock_balance.rst``
   * - flat-5
     - e7a9272
     - both, flat
     - flat timing
     - +9.4
     - 0
     - +3.6 (func, FF)
     - n/a
     - n/a
     - n/a
     - ``clock_balance.rst``
   * - signoff-part-5
     - 4d55335
     - pfr_part
     - whole sign-off
     - +16.5
     - 0
     - +9.4 (FF)
     - n/a
     - 0
     - 8,889
     - ``signoff_part_5.rst``
   * - signoff-top-4
     - 96bfde6
     - pfr_top
     - whole sign-off, FAIL (record)
     - +0.7
     - 0
     - +1.4 (FF)
     - n/a
     - 0
     - see record
     - ``clock_balance.rst``
   * - route-5
     - acf2bd6
     - pfr_top
     - GDS
     - +12.8
     - 0
     - +15.1 (FF)
     - 1,040 edges over adjusted capacity
     - 0
     - see record
     - ``clock_balance.rst``
   * - flat-6
     - acf2bd6
     - both, flat
     - flat timing
     - +9.4
     - 0
     - +4.6 (func, FF)
     - n/a
     - n/a
     - n/a
     - ``clock_balance.rst``
   * - signoff-top-5
     - acf2bd6
     - pfr_top
     - whole sign-off, FAIL (levels)
     - +0.5
     - 0
     - +8.5 (FF)
     - n/a
     - 0
     - see record
     - ``signoff_top_5.rst``
   * - signoff-part-6
     - 52a3624
     - pfr_part
     - whole sign-off
     - +16.5
     - 0
     - +9.4 (FF)
     - n/a
     - 0
     - 8,889
     - ``signoff_part_5.rst``
   * - signoff-top-6
     - 52a3624
     - pfr_top
     - whole sign-off, FAIL (stale pending row)
     - +0.5
     - 0
     - +8.5 (FF)
     - n/a
     - 0
     - see record
     - ``signoff_top_5.rst``
   * - signoff-top-7
     - e107dff
     - pfr_top
     - whole sign-off, SIGNOFF PASS
     - +0.5
     - 0
     - +8.5 (FF)
     - n/a
     - 0
     - see record
     - ``signoff_top_5.rst``
   * - shift-slot-1
     - 23cc0bb
     - pfr_part
     - power and drop over group 0's 2 ns slot, refused (no whole cycle)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_grid.rst``
   * - route-6
     - 91c05b0
     - pfr_top
     - GDS
     - +35.9
     - 0
     - +15.1 (FF)
     - 1,040 edges over adjusted capacity
     - 0
     - see record
     - ``slow_recovery.rst``
   * - flat-7
     - 91c05b0
     - both, flat
     - flat timing
     - +9.4
     - 0
     - +3.5 (func, FF)
     - n/a
     - n/a
     - n/a
     - ``slow_recovery.rst``
   * - signoff-top-8
     - 23cc0bb
     - pfr_top
     - whole sign-off, FAIL (record)
     - +25.9
     - 0
     - +8.5 (FF)
     - n/a
     - 0
     - see record
     - ``slow_recovery.rst``
   * - signoff-top-9
     - bb3d336
     - pfr_top
     - whole sign-off, SIGNOFF PASS
     - +25.9
     - 0
     - +8.5 (FF)
     - n/a
     - 0
     - see record
     - ``slow_recovery.rst``
   * - lock-goals-1
     - 50cfb92
     - both
     - ``--only lock,placement,goals`` (top with bench), route-6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,053 and 155,127 die
     - ``signoff_clean.rst``
   * - signoff-clean-1
     - ac63faa
     - both
     - ``make signoff`` from an empty build, both levels SIGNOFF PASS, 4 new steps failed
     - +16.5 and +25.9
     - 0
     - +9.4 and +8.5 (FF)
     - 0
     - 0
     - 8,889 partition cells
     - ``signoff_clean.rst``
   * - formal-1
     - 6a45f54
     - pfr_part
     - ``make formal``, 11 passed, 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutant_survivors.rst``
   * - signoff-clean-2
     - c54b0c1
     - pfr_part
     - ``make signoff``, whole sign-off, SIGNOFF PASS
     - +16.5
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 8,889
     - ``signoff_clean.rst``
   * - signoff-clean-2
     - c54b0c1
     - pfr_top
     - ``make signoff``, whole sign-off, SIGNOFF PASS
     - +25.9
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - see record
     - ``signoff_clean.rst``
   * - signoff-clean-2 release
     - c54b0c1
     - both
     - ``--release`` at each level
     - as above
     - 0
     - as above
     - 0
     - 0
     - n/a
     - ``signoff_clean.rst``
   * - select-hold-1
     - 0e62a36
     - pfr_top
     - flat timing and the top alone in shift, group 4's select hold pair
     - n/a
     - n/a
     - +230.1 (FF), +413.8 (SS)
     - n/a
     - n/a
     - n/a
     - ``shift_hold.rst``
   * - slot-variant-1
     - 165fa4b
     - pfr_part
     - power and drop over the 2 ns slot in mode ``shift_slot``, and over the frame
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``shift_slot.rst``
   * - signoff-clean-3
     - de97b4a
     - both
     - ``make signoff``, stopped: a compile ran out of memory
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``signoff_clean.rst``
   * - signoff-clean-4
     - ba64964
     - both
     - ``make signoff``, stopped: top SIGNOFF FAIL (rebuilt, record)
     - +16.5, +25.9
     - 0
     - +9.4, +8.5 (FF)
     - 0
     - 0
     - see record
     - ``signoff_clean.rst``
   * - signoff-clean-5
     - 44ff9f3
     - both
     - ``make signoff``, whole sign-off, SIGNOFF PASS at both levels
     - +16.5, +25.9
     - 0
     - +9.4, +8.5 (FF)
     - 0
     - 0
     - see record
     - ``signoff_clean.rst``
   * - signoff-clean-5 release
     - 44ff9f3
     - both
     - ``--release`` at each level, SIGNOFF PASS at both levels
     - as above
     - 0
     - as above
     - 0
     - 0
     - n/a
     - ``signoff_clean.rst``
   * - spares-flow-1
     - 3e07bb2
     - both
     - both levels to GDS with spare cells (650 in the partition, 221 at the top), flow figures
     - +10.7, +41.4
     - 0
     - +9.4, +8.2 (FF)
     - 0
     - 0
     - see record
     - ``spares.rst``
   * - record-part-1
     - 3e07bb2
     - pfr_part
     - whole sign-off run with ``--record`` on the base with spares, SIGNOFF PASS
     - +15.6
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - see record
     - ``spares.rst``
   * - record-top-1
     - 3e07bb2
     - pfr_top
     - whole sign-off run with ``--record`` on the base with spares, SIGNOFF PASS
     - +45.2
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - see record
     - ``spares.rst``
   * - eco-part-1
     - 085e8f6
     - pfr_part
     - metal-only rehearsal, ``--only logic,timing,layout,decks``: SIGNOFF FAIL (frozen could not read the base database; power and drop stopped on the frozen bench model)
     - +15.6
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - n/a
     - ``eco_rehearsal.rst``
   * - eco-top-1
     - e15739f
     - pfr_top
     - metal-only rehearsal, ``--only logic,timing,layout,decks``: SIGNOFF PARTIAL, 22 passed, 0 failed; nothing added, removed, moved or resized, 5 nets rerouted
     - +45.2
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - n/a
     - ``eco_rehearsal.rst``
   * - eco-part-2
     - 644a762
     - pfr_part
     - metal-only rehearsal, ``--only logic,timing,layout,decks``, with the model patch and the DEF start: SIGNOFF PARTIAL, 22 passed, 0 failed; nothing added, removed, moved or resized, 9 nets rerouted
     - +15.6
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - n/a
     - ``eco_rehearsal.rst``
   * - signoff-clean-6
     - 644a762
     - both
     - ``make signoff``, whole sign-off with the record compared, SIGNOFF PASS at both levels
     - +15.6, +45.2
     - 0
     - +9.5, +7.3 (FF)
     - 0
     - 0
     - see record
     - ``signoff_clean.rst``
   * - signoff-clean-6 release
     - 644a762
     - both
     - ``--release`` at each level, SIGNOFF PASS at both levels
     - as above
     - 0
     - as above
     - 0
     - 0
     - n/a
     - ``signoff_clean.rst``
   * - flow-repair-1
     - 283d9ce
     - pfr_top
     - global route with the repaired RTL: congestion (GRT-0116, up to 141% of the tracks); the partition's pins had moved
     - see record
     - see record
     - see record
     - GRT-0116
     - n/a
     - n/a
     - ``rtl_repair.rst``
   * - flow-repair-2
     - 83bc901
     - pfr_top
     - detailed route with the partition's pins from the committed view: 45 violations left at the channel crossing
     - +17.3 (clock)
     - 0
     - +15.0 (clock, FF)
     - 1,907 rerouted
     - 45
     - n/a
     - ``rtl_repair.rst``
   * - flow-repair-3
     - 00223c0
     - pfr_top
     - density 0.70: routed with no violation, final flow report
     - +53.9
     - 0
     - +0.6 (FF, shift)
     - 1,425 rerouted
     - 0
     - see record
     - ``rtl_repair.rst``
   * - flow-repair-4
     - 67eb85a
     - pfr_top
     - 30 ps hold margin in the shift sessions, final flow report
     - +33.2
     - 0
     - +17.7 (FF)
     - 0
     - 0
     - see record
     - ``rtl_repair.rst``
   * - part-power-1
     - 83bc901
     - pfr_part
     - ``--only power,ir`` under the greedy workload: 136.81 mW, drop 0.320%; the top's functional variant counts it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``rtl_repair.rst``
   * - part-slot-1
     - 83bc901
     - pfr_part
     - ``-D load=shift_slot --only power,ir``: 75.31 mW over the 2 ns slot, drop 0.156%, leakage 2.19 mW; the top's slot variants count it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``rtl_repair.rst``
   * - signoff-clean-7
     - 8c9046e
     - both
     - ``make signoff SIGNOFF_ARGS=--record``, stopped after the layouts: the built partition views, spare lists and chains differed from the committed ones, which the rebuilt check would fail
     - +27.0, +33.2 (flow)
     - 0
     - +9.1, +17.7 (flow, FF)
     - 0
     - 0
     - n/a
     - ``signoff_clean.rst``
   * - signoff-clean-8
     - 82fa593
     - both
     - ``make signoff SIGNOFF_ARGS=--record``, stopped 45 min into the partition's whole run: its electrical check failed ``port_buffers`` (``rec_valid[0]``, ``[3]`` and ``[4]`` met logic with no buffer), since the route stage's setup repair had removed their port buffers
     - +27.0, +33.2 (flow)
     - 0
     - +9.1, +17.7 (flow, FF)
     - 0
     - 0
     - n/a
     - ``signoff_clean.rst``
   * - flow-repair-5
     - d2e95b9
     - both
     - port buffers restored in the final stage, final flow reports, views renewed
     - +27.0, +38.3
     - 0
     - +9.1, +15.1 (FF)
     - 0
     - 0
     - see record
     - ``rtl_repair.rst``
   * - signoff-clean-9
     - 4c6d647
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build: partition SIGNOFF FAIL (gatesim, an assertion at power-up), targets, floorplan-check and spare-reach failed; see record
     - +33.3, see record
     - 0
     - +9.0, see record
     - 0
     - 0
     - see record
     - ``signoff_clean.rst``
   * - gatesim-part-1
     - 7f76634
     - pfr_part
     - ``--only gatesim`` on the build of signoff-clean-9 with the assertion starting after the reset: 24 of 24 passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``signoff_clean.rst``
   * - gatesim-top-1
     - 7f76634
     - pfr_top
     - ``--only gatesim`` on the build of signoff-clean-9: 24 of 24 passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``signoff_clean.rst``
   * - whole-part-1
     - 7f76634
     - pfr_part
     - whole sign-off run on the build of signoff-clean-9 (same netlists and layout): SIGNOFF PASS, 29 passed
     - +33.3
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - n/a
     - ``signoff_clean.rst``
   * - flow-repair-6
     - 8786e40
     - both
     - spare cells fixed once legal, the top's partition scan inputs alone repaired with the larger hold margin; layouts and ``--only timing``
     - +10.4, +21.1
     - 0
     - +8.9, +7.5 (FF)
     - 0
     - 0
     - n/a
     - ``rtl_repair.rst``
   * - flow-repair-7
     - 57468c8
     - both
     - the partition's ECO stage repairs setup to the 5 ps margin; layouts, ``--only timing`` and flat timing
     - +17.3, +20.9
     - 0
     - +8.9, +13.5 (FF)
     - 0
     - 0
     - n/a
     - ``rtl_repair.rst``
   * - part-power-2
     - 57468c8
     - pfr_part
     - ``--only power,ir`` under the greedy workload: 136.94 mW, drop 0.307%; the top's functional variant counts it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``rtl_repair.rst``
   * - part-slot-2
     - 57468c8
     - pfr_part
     - ``-D load=shift_slot --only power,ir``: 75.52 mW over the 2 ns slot, drop 0.133%, leakage 2.19 mW; the top's slot variants count it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``rtl_repair.rst``
   * - signoff-clean-10
     - 9bf429f
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build: SIGNOFF PASS at both levels (29 and 30 passed); 25 steps passed, floorplan-check open (partition starting utilization 69.5%)
     - +17.3, +20.9
     - 0
     - +8.9, +13.5 (FF)
     - 0
     - 0
     - see record
     - ``signoff_clean.rst``
   * - ci-9bf429f
     - 9bf429f
     - both
     - ``.ci/run`` on a fresh clone with an empty HOME: 12 of 12 steps passed in 25 min; partition mutants 30 of 30 and 17 of 20, top 28 of 30 and 19 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutant_survivors.rst``
   * - flow-outline-1
     - 92dae5f
     - both
     - partition outline of 184.41 x 179.82 um at 63%, top of 447.012 x 376.11 um; layouts, floorplan check (62.99%, 63.97%) and ``--only timing``
     - +25.5, +22.1
     - 0
     - +7.7, +14.6 (FF)
     - 0
     - 0
     - n/a
     - ``outline.rst``
   * - part-power-3
     - 92dae5f
     - pfr_part
     - ``--only power,ir`` under the greedy workload: 137.01 mW, drop 0.326%; the top's functional variant counts it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``outline.rst``
   * - part-slot-3
     - 92dae5f
     - pfr_part
     - ``-D load=shift_slot --only power,ir``: 75.30 mW over the 2 ns slot, drop 0.168%; the top's slots 0 to 3 count it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``outline.rst``
   * - part-shift-3
     - 92dae5f
     - pfr_part
     - ``-D load=shift --only power,ir``: 17.03 mW over the 10 ns frame, 2.25 mW of leakage, drop 0.034%; the top's slot 4 counts the leakage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``outline.rst``
   * - top-variants-1
     - 99a4445
     - pfr_top
     - ``--only power,ir`` of the functional variant and of shift slots 0 and 4: 590.22 mW and 1.741%, 301.85 mW and 0.926%, 28.09 mW and 0.605%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``outline.rst``
   * - signoff-clean-11
     - 99a4445
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build: partition SIGNOFF PASS (29 passed), top SIGNOFF FAIL on gatesim (the bench's AXI reset check after the scan run); 25 steps passed, 1 failed
     - +25.5, +22.1
     - 0
     - +7.7, +14.6 (FF)
     - 0
     - 0
     - see record
     - ``signoff_clean.rst``
   * - signoff-clean-12
     - ea43991
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build: SIGNOFF PASS at both levels (29 and 30 passed); 26 steps passed, 0 failed, 0 open
     - +25.5, +22.1
     - 0
     - +7.7, +14.6 (FF)
     - 0
     - 0
     - see record
     - ``signoff_clean.rst``
   * - ci-ea43991
     - ea43991
     - both
     - ``.ci/run`` on a fresh clone with an empty HOME: 12 of 12 steps passed in 23 min; bench at 8 banks 8.000 records a cycle over 20,480 cycles, list interval 32.000
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``outline.rst``
