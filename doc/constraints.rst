Timing constraints
==================

Yaupon-PFR is constrained at two levels, the top ``pfr_top`` and the
hardened partition ``pfr_part``, in two modes each. The functional mode
``func`` times the core and AXI clocks and at-speed capture. The shift mode
``shift`` times the staggered group clocks, the internal scan enable and the
scan ports. Sign-off reads one file for each level and mode, and the
place-and-route flow reads a third file for each level that holds both modes
at once. All files are in ``constraints/`` and use the kit's units (ps and
fF).

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Use
   * - ``pfr_top_func.sdc``
     - top
     - sign-off mode ``func``, and synthesis
   * - ``pfr_top_shift.sdc``
     - top
     - sign-off mode ``shift``
   * - ``pfr_top_flow.sdc``
     - top
     - placement, clock tree and routing
   * - ``pfr_top_common.sdc``
     - top
     - port drivers, loads and derates, read by the three files above
   * - ``pfr_part_func.sdc``
     - partition
     - sign-off mode ``func``, and synthesis
   * - ``pfr_part_shift.sdc``
     - partition
     - sign-off mode ``shift``
   * - ``pfr_part_flow.sdc``
     - partition
     - placement, clock tree and routing
   * - ``pfr_part_common.sdc``
     - partition
     - port drivers, loads and derates, read by the files above
   * - ``pfr_part_shift_slot.sdc``
     - partition
     - power mode ``shift_slot`` of the partition's shift-slot power run
       only, timed by no check

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. Cells
and nets carry a 5% derate, early and late, and the ``fakeram`` macros,
which have only a typical view, carry 10%. Setup uncertainty is 3% of each
clock's period and hold uncertainty is 8 ps. Port budgets count from the
mean clock arrival at the port registers (``at_mean_arrival``), which gives
the bare clock before the tree is built and adds a reference pin after it,
so each file must be read again once the tree exists.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Defined on
     - Waveform (ps)
     - Modes
   * - ``core_clk``
     - top
     - port ``clk``
     - period 741
     - func, flow
   * - ``axi_clk``
     - top
     - output of the AXI clock gate, from ``clk`` by edges 1, 2 and 5
     - period 1482, high 0 to 370.5
     - func, flow
   * - ``axi_aclk``
     - top
     - output port ``axi_aclk``, from ``axi_clk``
     - period 1482
     - func, flow
   * - ``scan_clk``
     - top
     - port ``scan_clk``
     - period 2000
     - shift, flow
   * - ``shift_g0`` to ``shift_g4``
     - top
     - output of pulse gate g, from ``scan_clk`` by edges 2g+1, 2g+2 and 2g+11
     - period 10000, high 2000g to 2000g+1000
     - shift, flow
   * - ``shift_load``
     - top
     - clock pin of the sampled scan enable, from ``scan_clk`` by edges 10, 11
       and 20
     - period 10000, rising at 9000 and falling at 10000
     - shift, flow
   * - ``axi_aclk_shift``
     - top
     - output port ``axi_aclk``, from ``shift_g4``
     - period 10000
     - shift
   * - ``core_clk``
     - partition
     - port ``clk``
     - period 741
     - func, flow
   * - ``shift_clk``
     - partition
     - port ``clk``
     - period 10000, high 0 to 1000
     - shift
   * - ``shift_clk``
     - partition
     - port ``clk``
     - period 2000, high 0 to 1000
     - shift_slot (power only)

The AXI clock is a pulse-swallowed copy of the core clock, so it is high for
half a core period in every other core cycle, and it is defined by edges
rather than by a division. Its forwarded copy on ``axi_aclk`` is the
reference of every AXI port, so the AXI budgets count from that pin and not
from the register file's clock pins. In shift the same port carries group
4's pulses through the AXI clock gate, and it gets a clock of its own there.

Each group clock is one ``scan_clk`` pulse in five, taken at the output of
that group's pulse gate, and it reaches its registers through the group's
clock multiplexer. In shift the core clock is held at 0, so the
multiplexers pass only the shift pulses. ``shift_load`` stands for
``scan_clk`` at the sampled scan enable, which loads only at the falling
edge that ends group 4's pulse (9 ns into the 10 ns frame). Its load enable
is asserted in one cycle of five, which an assertion in the clock unit
checks, so the register is timed as a 10 ns clock and every group sees the
enable change at 9 ns.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``scan_clk`` = 0
     - core and AXI clocks, every functional port, capture
   * - ``shift``
     - ``test_mode`` = 1, ``clk`` = 0
     - test and group clocks with their stagger, the internal scan enable,
       scan ports, functional ports against group 4
   * - flow
     - none
     - both sets of clocks, kept apart as physically exclusive groups

The partition has a third mode, ``shift_slot``, which exists only in its
shift-slot power variant (``-D load=shift_slot``) and is a power model of
the 2 ns slot. Its clock ``shift_clk`` has a period of 2000 ps, high 0 to
1000, and its workload is the random-fill shift with the partition's group
clock pulsing at that period, so that the energy of one shift pulse falls in
each 2 ns cycle. Sign-off's power check takes its window in whole cycles of
the mode's clock, and with the real 10 ns period no window holds the slot
alone. No timing check reads this mode. The shift mode keeps the 10 ns
period, because each group clock takes one pulse in every 10 ns frame, and
its hold and setup checks depend on that frame.

``scan_clk`` is held at 0 in ``func`` because the tester stops it there.
The stagger ring, its load enable and the sampled scan enable then have a
constant clock and are not left unclocked. ``test_mode`` clears all three
asynchronously. At the partition the
only case analysis is ``scan_en`` = 0 in ``func``.

The flow files hold no case analysis on ``test_mode`` or ``scan_en``, so the
repair steps see the shift paths and fix their hold. The top's flow file also
gives the functional ports their shift delays against ``shift_g4``, beside the
functional ones, because hold at the AXI inputs missed in shift without them.
``test_mode`` is cut there, because it is static and set before any clock
runs. At the partition the flow file has the core clock alone, because the
scan paths share its tree and its edge. ``scan_en`` is then given 220 ps
against the core clock, which leaves it the same 500 ps inside the partition
that the shift mode allows.

Top port budgets
----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input and output delay (ps)
   * - ``rec_*``
     - func
     - ``core_clk``
     - 0 to 370
   * - ``rl_*``, ``fb_*``
     - func
     - ``core_clk``
     - 0 to 330
   * - ``steer_*``
     - func
     - ``core_clk``
     - 0 to 300
   * - ``axi_*`` (but ``axi_aclk`` and ``axi_aresetn``)
     - func
     - ``axi_aclk``
     - 0 to 590
   * - ``scan_in``
     - func
     - ``core_clk``
     - 0 to 50
   * - ``scan_out``
     - func
     - ``core_clk``
     - 0 to 100
   * - ``scan_in[8g+k]``, ``scan_out[8g+k]``
     - shift
     - ``shift_g<g>``
     - 0 to 4000
   * - ``scan_en``
     - shift
     - ``scan_clk``
     - 0 to 4000
   * - ``rec_*``, ``rl_*``, ``fb_*``, ``steer_*``, ``axi_*``
     - shift
     - ``shift_g4``
     - 0 to 4000

In shift every functional port register belongs to group 4, and the tester
holds functional inputs with the timing of the scan ports.

``scan_en`` may change up to 4 ns after the ``scan_clk`` rising edge that
starts the frame (group 0's pulse) and is loaded 9 ns after that edge. Its
port path is a five-cycle multicycle of ``scan_clk``, counted back from the
load, with hold at the load one frame earlier.

Scan ports in functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tester holds the scan ports static in ``func``, and ``scan_en`` is held
at 0 there, but the scan ports keep a delay against the core clock rather than
a false path. The functional mode also times at-speed capture, which runs on
the core clock with the chains in place. In capture the last flip-flop of each
chain takes functional data on every pulse and drives its ``scan_out`` port,
and ``scan_in`` still reaches the first flip-flop's SI pin. Holding
``scan_en`` low does not take these endpoints out of the timer. The kit's scan
flip-flop keeps setup and hold checks on SI that do not depend on SE, beside
those that do, and the partition's timing model, written with ``scan_en``
free, has plain setup and hold arcs on ``scan_in`` and clock-to-output arcs on
``scan_out``. Without delays these ports would be unconstrained, which
sign-off's constrained check rejects. A false path in ``func`` would be one
more exception to justify, and it would leave the paths from ``scan_in`` to
the first stage and from the last stage to ``scan_out`` untimed at chip
level, where the chip's test access logic drives and loads these pins and
need not be static while the core clock runs. A budget keeps setup and hold
on them instead.

The budget is small because the tester holds ``scan_in``: at most 50 ps for
``scan_in`` and 100 ps for ``scan_out`` from the port registers' mean
arrival, since sign-off takes no maximum of 0 as a budget. The worst
functional setup path at sign-off is ``scan_in[23]`` into ``u_part2``'s
``scan_in[7]`` (+25.9 ps at SS in signoff-top-9). It crosses about 225 um
from the north edge to the partition's pin, through 102 ps of hold buffers
that the fast corner needs, while the partition's clock pin is reached about
275 ps before the reference register of the budget. A 100 ps input budget had
cost 22 ps of setup on such a path.

Partition port budgets
----------------------

The partition's pins lie on one edge, facing the top's horizontal channel,
which is at most 12 um wide. The top registers every partition input in a
dispatch transit register or a configuration copy, and every partition
output in a copy register, next to the pins. The budgets are therefore set
by the top's short wire across the channel and by the skew between the two
levels, not by logic.

A boundary path has 741 - 22 = 719 ps after setup uncertainty. The top's
share of an input is the transit register's clock-to-output (about 80 ps at
SS with derates), the channel wire with one buffer (about 30 ps) and the
core clock skew allowed across the hierarchy (120 ps), about 230 ps. The
top's share of an output is the wire and buffer, the copy register's setup
(about 20 ps) and the same 120 ps of skew, about 170 ps. A budget of 330 ps
(45% of the period) each way covers both with 100 ps or more to spare, and
leaves the partition 389 ps from its pin to its first register, or from its
last register to its pin.

In shift the top's side of every functional partition port is a group 4
register, which pulses 8 ns after group 0 and 2 ns before group 0's next
pulse. Partition 0 is the tightest copy, so its 2 ns sets the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Delay (ps)
     - Derivation
   * - ``rst``, ``rec_*``, ``list_*``, ``cfg_*``, ``stat_*``, ``scan_in``,
       ``scan_out``
     - func
     - 0 to 330
     - as above
   * - ``rst``, ``rec_*``, ``list_*``, ``cfg_*``, ``stat_*``
     - shift
     - 0 to 8200
     - group 4's edge 8000 ps after the partition's, and 200 ps of top
       wiring
   * - ``scan_en``
     - shift
     - 0 to 9200
     - the sampled enable changes 9000 ps after group 0's edge, 200 ps of
       distribution in the top, 500 ps left in the partition after 300 ps
       of uncertainty
   * - ``scan_in``, ``scan_out``
     - shift
     - 0 to 4500
     - the top's 4000 ps port budget and 500 ps of wiring from the north
       edge

Exceptions
----------

Every exception has its reason in a comment above it. The table repeats
them.

.. list-table::
   :header-rows: 1

   * - Exception
     - Files
     - Reason
   * - case analysis on ``test_mode``, ``scan_en``, ``scan_clk``, ``clk``
     - top and partition, ``func`` and ``shift``
     - selects the mode, as in the table of modes
   * - generated clocks on the AXI gate, the pulse gates and the sampled
       scan enable
     - top
     - the clocks that these cells make, as in the table of clocks
   * - data checks and multicycle paths at each group multiplexer's select
       (``B2`` against ``B1`` of its and-or cell)
     - top ``shift`` and flow
     - sign-off's timer infers no gating check on an and-or cell. The
       select must settle before the next rising edge of the shift pulse
       and hold past the fall of the pulse in which it changes. A data
       check is timed on one edge, so setup is moved on by one cycle and
       hold back to that edge
   * - hold multicycle of -1 on group 4's multiplexer select, and no
       inferred gating check on that pin
     - top ``shift`` and flow
     - group 4's pulse falls at 9 ns on the same ``scan_clk`` edge that
       changes the select, and the data check alone would pair that change
       with the fall one frame earlier. The router's timer infers a gating
       check on the and-or cell, which the multicycle would move one frame
       too far, so only the data check is timed there
   * - multicycle 5 (setup, start) and 4 (hold) from ``scan_en``
     - top ``shift`` and flow
     - the sampled enable loads once in five ``scan_clk`` cycles
   * - multicycle 2 (setup, start) and 1 (hold) from the register file's
       handshake hold to ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
       ``axi_arready`` and ``axi_rvalid``
     - top ``func`` and flow
     - the hold is a core-clock register that loads only at core edges that
       no AXI edge follows at the next core edge, so an AXI edge comes two
       core cycles after it changes at the earliest. An assertion in the
       register file checks this in every simulation, and a unit test with
       the wrong phase sees it fire
   * - ``set_max_delay 741 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and ``axi_aresetn``
     - top, all files
     - asynchronous resets, each synchronized on the core clock, bounded by
       one core period to the first stage
   * - physically exclusive clock groups
     - top flow
     - the core and test clocks never run together
   * - false path from ``test_mode``
     - top flow
     - static, and left free so that both modes are repaired

Known limits
------------

At the top, paths into the macros and the hardened partitions are timed
against their Liberty views, so a partition's own paths count only through
its view. An early run on a synthesized netlist has ideal clocks and no
parasitics, and judges the constraints rather than the slack.
