RTL repair of the AXI reset, the short core reset and the sustained rate
=========================================================================

Three faults of the RTL were mended in one change (commit 283d9ce), each
with a bench test added first (commit fa273fd) that fails on the earlier
RTL, and both levels were laid out again and signed off by the clean run
signoff-clean-10.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Test (run)
     - Seen failing at fa273fd's bench on the RTL of 54ce8ef
     - After 283d9ce
   * - AXI readies and valids at the first ``axi_aclk`` edge after a
       power-up or both resets
     - every run's power-up, and ``reset_axi`` (both resets at spacings of
       +3, 0 and -3 cycles with a response left waiting)
     - ``reset_axi`` in Verilator: "AXI port active at axi_aclk edge 1
       after the AXI reset: ... axi_bvalid 1 axi_rvalid 1" (cycle 1417);
       every run in the four-state simulator: "axi_bvalid x axi_rvalid x"
     - passes
   * - one-cycle ``rst_n`` pulse returns credits during the sweep
     - ``reset_core`` (a one-cycle and a two-cycle pulse in mid-traffic)
     - "output active 8 cycles after rst_n fell: rec_credit ff" (cycle
       2024), at 16 and 8 banks
     - passes
   * - fewer than 8 records a cycle under greedy uniform senders
     - ``workload`` (16,384 cycles at 16 banks, 20,480 at 8 banks)
     - 8 banks, every seed tried: 7.961 to 7.991 records a cycle; 16 banks:
       seed 46 of seeds 1 to 60 (7.999)
     - 8.000 at both bank counts, no lane cycle without a credit, on
       seeds 1 to 31 of each

Causes and fixes
----------------

The clock unit stops the AXI clock while both synchronized resets are low,
and the register file cleared its handshake registers synchronously on that
clock, so the first AXI edge after a release sampled their power-up or
pre-reset state. The handshake outputs are now gated by a core-clock copy
of the AXI reset that stays high until an AXI edge has cleared them. The
copy changes only at core edges that no AXI edge follows at the next core
edge, which makes its path to the ports a two-cycle path. Gated by the reset
copy itself, the ports missed setup by 94 ps at the clock tree stage
(``u_regfile.reset_q`` to ``axi_rvalid``, 741 ps from a core edge to the
next AXI edge against a 590 ps output budget).

A register cleared by the first core reset stage (``sweep_all_done_q``)
read registers that enter reset one and two stages later, so a one-cycle
reset let it load the old sweep state. The clock unit now holds the core
reset for at least four cycles, so every stage overlaps every other.

A cycle's merged updates move on only when every bank that they address has
room, and an 8-update bank queue filled under bursts. A plain queue of 8
updates (16 at 8 banks) now sits behind each bank's 8 places. Two other
repairs were measured first with a throughput probe and set aside: 16 places
cost 20,600 cells a partition in synthesis, and a 16-beat input buffer still
withheld credits in 6 of 40 seeds at 8 banks.

Layout
------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - flow-repair-1
     - repaired RTL, flow as before
     - top global route ended in congestion (GRT-0116, up to 141% of the
       tracks near x 139, y 189 um); the partition's pins had moved
   * - flow-repair-2
     - partition pins placed from the committed LEF view
     - top detailed route left 45 violations (16 shorts on M2) at the
       channel crossing, among the lanes and setup repair buffers
   * - flow-repair-3
     - top placement density 0.70 in place of 0.80
     - top routed with no violation; flow hold at FF +0.6 ps on
       ``scan_in[7]`` into ``u_part0`` in shift
   * - flow-repair-4
     - shift sessions of the top repair hold with a 30 ps margin
     - top flow SS setup +33.2 ps, FF hold +17.7 ps
   * - flow-repair-5
     - the final stage restores the buffer of each input port that setup
       repair removed (``rec_valid[0]``, ``[3]`` and ``[4]`` in the
       partition, which the electrical check of signoff-clean-8 found)
     - partition SS setup +27.0 ps, FF hold +9.1 ps; top +38.3 ps and
       +15.1 ps; the partition's timing models and the top's spare list and
       chains renewed in ``views/``
   * - flow-repair-6
     - spare cells fixed in place once legal; the top's shift sessions keep
       the 15 ps margin and read the partitions' scan inputs 15 ps early
     - partition spare reach 28.7 um (35.7 in signoff-clean-9), but sign-off
       setup +10.4 ps and flow setup +3.2 ps on the ranker's divider paths;
       top hold buffers 3.8% of cell area (10.8%), 268 in the clock stage's
       shift session (3,358), sign-off shift hold at FF +7.2 ps on
       ``scan_in[11]`` into ``u_part1``
   * - flow-repair-7
     - the partition's ECO stage repairs setup on routes to the 5 ps margin
     - partition sign-off setup +17.3 ps, hold +8.9 ps at FF, 136.94 mW and
       0.307% drop (part-power-2), 75.52 mW over the shift slot
       (part-slot-2); top sign-off setup +20.9 ps, hold +13.5 ps at FF, hold
       buffers 3.3%; flat functional setup +12.8 ps, hold +9.0 ps at FF

Four clean runs followed the repair (``signoff_clean.rst``). signoff-clean-7
(commit 8c9046e) stopped after the layouts, since the built partition
models, spare lists and chains differed from the committed views, which the
rebuilt check compares. signoff-clean-8 (commit 82fa593, views renewed)
stopped when the partition's electrical check failed on the three port
buffers. signoff-clean-9 (commit 4c6d647) ended with the partition's
gate-level simulation failing on an assertion at power-up and the targets,
floorplan and spare checks failing. Commit 7f76634 mended the assertion, and
flow-repair-6 and flow-repair-7 the hold buffers and the spare reach. signoff-clean-10 (commit 9bf429f) signed off both levels,
with the partition's starting utilization left open.
