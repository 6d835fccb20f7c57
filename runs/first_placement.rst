First placement of both levels
==============================

Run place-1 (commit 979b2ce, ``make place check-floorplan``) placed the
partition and then the top with the partition's abstract and its SS, TT and
FF views written from the placed partition, one corner a session. Slack is
at SS with scan flip-flops, clock gates, 5% OCV and 3% setup uncertainty,
with ideal clocks and placement-stage wire estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Starting utilization
     - After placement
     - WNS before repair
     - WNS after repair
     - TNS after repair
   * - ``pfr_part``
     - 167.13 x 179.82
     - 63.01%
     - 64.63%
     - -93.1 ps
     - +3.8 ps
     - 0
   * - ``pfr_top``
     - 412.40 x 375.84 die
     - 63.99%
     - 66.99%
     - -1,532 ps
     - +85.8 ps
     - 0

Worst paths before repair, from the placement reports:

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Slack
     - Cause
   * - ``pfr_part``
     - ``cfg_count_en`` to ``u_merge.out_update``
     - -93 ps
     - a 330 ps input budget followed by the merge's enable logic
   * - ``pfr_part``
     - ``u_merge.out_offset`` to the bank queues
     - -81 ps
     - 100 to 130 um from the centre to the bank channels
   * - ``pfr_part``
     - ranker divider stage
     - -61 ps
     - 650 ps of logic between registers
   * - ``pfr_top``
     - ``u_feedback.sent_q`` to the register file
     - -1,532 ps
     - the message count crosses the die from the east band
   * - ``pfr_top``
     - ``u_regfile.message_count_q`` to ``axi_rdata``
     - -477 ps
     - read multiplexer far from the AXI pins
   * - ``pfr_top``
     - ``axi_reset`` to the register file
     - -283 ps
     - one register drives the whole AXI domain over 323 um

Repair closed both levels, but the top's result swung between -855.7 ps and
+85.8 ps over placement density and repair order on the same netlist, so
the RTL is being changed at each cause: the message count and the AXI
reset get register stages, the read data becomes a register output, and
the partition registers its configuration inputs.

The floorplan check passed on both levels (utilization, keep-out, pin
edges, macro orientation, layers, chain balance). It failed as intended on
copies with a cell in the keep-out, a partition turned to R0, a cut chain,
a bank turned R0 and two stages moved between chains. Nothing was routed,
so wire, hold and congestion figures are not yet measured.
