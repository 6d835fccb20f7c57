Yaupon-PFR integration notes
============================

Yaupon-PFR is the path feedback reflector of an AI-fabric leaf switch, built
in ASAP7 for a core clock of 1.35 GHz (741 ps) at SS (0.63 V, 100 C). The
chip places it as one hard block, the top level ``pfr_top``, which holds four
placements (``u_part0`` to ``u_part3``) of one hardened partition,
``pfr_part``. The chip team sees the partition only inside ``pfr_top``, but
its abstract and timing model decide what the top's own figures are worth, so
both levels are described here.

Dimensions are in micrometres. They were measured from the routed layouts
(``build/pfr_top/final.def``, ``build/pfr_part/final.def``), from the
partition's abstract (``build/pfr_part/pfr_part.lef``, committed as
``views/pfr_part.lef``) and from the floorplan logs. Pin positions are pin
centres. Figures from sign-off and from the project's own checks stand in the
table of the section Sign-off figures, each with the run that gave it, so
that a later run renews them in one place.

Partition
---------

Outline and pins
~~~~~~~~~~~~~~~~

The partition is a ``CLASS BLOCK`` macro of 184.41 x 179.82 um (3,415 sites
by 666 rows, 33,160.6 um2), and its core is its whole outline. Every signal
pin lies on the north edge, on M5, as a shape 0.024 um wide and 0.084 um deep
(y 179.736 to 179.82). The pins are grouped by the unit they serve, left to
right as the data flows:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - x of the pin centres
   * - ``rec_valid``, ``rec_source``, ``rec_path``, ``rec_mark``, ``rec_stop``
     - 121
     - 70.76 to 85.16
   * - ``cfg_*``
     - 31
     - 85.74 to 89.10
   * - ``rst``
     - 1
     - 91.31
   * - ``clk``
     - 1
     - 92.22, the middle of the edge
   * - ``stat_sweep_done``, ``stat_overflow``
     - 2
     - 93.13 to 93.23
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - 93.32 to 95.34
   * - ``list_*``
     - 112
     - 97.26 to 128.94

The 285 signal pins are 163 inputs and 122 outputs. No path runs from an
input pin to an output pin, and the top registers its side of every pin next
to the pins, so every boundary path has a register at each end.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on M6 only, 42 straps of each, 0.288 um wide and
running east to west across the whole outline. ``VSS`` straps start at
y = 2.016 and ``VDD`` straps at y = 2.400, each on a 4.32 um pitch. Inside,
M6 joins M5 straps (0.12 um, pairs on a 2.16 um pitch), which join the bank
macros' M4 supply pins and the M1 and M2 rails.

Obstructions
~~~~~~~~~~~~

The abstract obstructs M1 to M6 and the threshold-voltage implant layers over
the whole outline, extended 0.023 um past the south and north edges. On M5 the
obstruction is cut back between y = 179.436 and the edge, leaving a window
above each pin group between x 70.65 and 129.05, through which the top reaches
the pins from its channel. M7, M8 and M9 are free. Over a partition the top
routes signals on M7 only, north to south, beside its own M7 straps.

Top
---

Outline
~~~~~~~

The die is 447.012 x 376.11 um (168,125.7 um2), with the core inset by
2.16 um on every side (442.692 x 371.79 um). The four partitions form a
2 x 2 array. ``u_partN`` lies in column N mod 2 and row N div 2, and the north
row is mirrored about the x axis (``FS`` in the DEF), so every partition's
pin edge faces the horizontal channel.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin
     - Orientation
   * - ``u_part0``
     - (11.184, 2.160)
     - ``N``
   * - ``u_part1``
     - (207.504, 2.160)
     - ``N``
   * - ``u_part2``
     - (11.184, 193.872)
     - ``FS``
   * - ``u_part3``
     - (207.504, 193.872)
     - ``FS``

Partition origins are whole multiples of 0.048 um, the pitch of the M4 and
M5 tracks, so that the partition pins fall on the top's tracks. The vertical
channel is therefore 11.91 um wide (x 195.594 to 207.504) and the horizontal
one 11.892 um (y 181.98 to 193.872). The vertical channel carries a soft
placement blockage, so that placement leaves it to repeaters, and the
horizontal channel holds the dispatch registers beside each partition's
pins.

The east band (x 391.914 to 444.852) holds the list store macros at its south
end (y 2.16) and the feedback queue macros 2.21 um below the keep-out
(y 281.904), each pair as ``MY`` and ``R0`` across an 18.42 um channel. The
band between them (y 62.64 to 265.63) and a strip 5.1 um wide west of the
keep-out (y 326.11 to 373.95) are hard placement blockages that carry only
wiring and the grid. The west band is 9.024 um wide, open for its northern
180.36 um (y 193.59 to 373.95) and blocked below.

Monitor keep-out
~~~~~~~~~~~~~~~~

The process, voltage and thermal monitor cluster takes the north-east corner
of the die, x 397.012 to 447.012 and y 326.11 to 376.11. The DEF gives it a
hard placement blockage and routing obstructions on M1 to M7, and no bump
lies over it. The square is left to the chip's monitor cluster on M1 to M7.
The block's M8 and M9 mesh passes over it, so those layers are not free
there.

Pins by edge
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layers
     - Span of the pin centres
   * - West
     - ``rec_valid``, ``rec_data``, ``rec_credit``
     - 528
     - M4, M6
     - y 193.64 to 373.93
   * - East
     - ``rl_valid``, ``rl_data``
     - 65
     - M4, M6
     - y 2.19 to 62.61
   * - East
     - ``fb_valid``, ``fb_ready``, ``fb_data``
     - 130
     - M4, M6
     - y 276.75 to 308.46
   * - South
     - ``steer_*``
     - 51
     - M5
     - x 417.13 to 425.00
   * - North
     - ``scan_in[39:32]``, ``scan_out[39:32]``
     - 16
     - M5
     - x 0.78 to 31.12
   * - North
     - ``axi_*``, with ``axi_aclk`` at 39.08 and ``axi_aresetn`` at 51.18
     - 100
     - M5
     - x 31.21 to 51.18
   * - North
     - ``scan_in[31:0]``
     - 32
     - M5
     - x 155.63 to 195.56
   * - North
     - ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``, ``clk``
     - 5
     - M5
     - x 195.66 to 202.48, above the vertical channel
   * - North
     - ``scan_out[31:0]``
     - 32
     - M5
     - x 207.56 to 247.50

The supply pins of the top are its M9 straps, 74 of ``VDD`` and 73 of
``VSS``, 2.0 um wide.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Pitch of a pair
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5, M6
     - VDD and VSS pairs, stopped at the partitions' 1.08 um halos
     - 0.12, 0.288
     - 4.32
   * - M7
     - pairs over the core outside the partitions and the keep-out
     - 0.544
     - 10.8
   * - M7
     - pairs over each partition and its halo, vertical
     - 0.288
     - 5.4
   * - M8, M9
     - pairs over the whole die, 1.0 um apart
     - 2.0
     - 6.0

The top joins each partition's grid from M7. Its 0.288 um M7 pairs cross all
84 M6 supply pins of the partition and are joined to them by M6 to M7 vias at
every crossing, and to the M8 mesh above. No top strap below M7 enters a
partition.

Bumps lie on a 50 um grid centred on the die, 9 columns at
x = 23.506 + 50i and 8 rows at y = 13.055 + 50j, ``VDD`` where i + j is even
and ``VSS`` elsewhere. The one position over the keep-out (i = 8, j = 7) is
left empty, which leaves 36 ``VDD`` and 35 ``VSS`` bumps. The floorplan writes
the centres to ``build/pfr_top/bumps.txt``. Sign-off takes each 16 um pad as
its source, as points every 1.6 um along each of its own net's M9 straps under
the pad (30 points a bump, 1,080 for ``VDD`` and 1,050 for ``VSS``), listed in
``signoff/pfr_top.bumps.toml``. The partition's own sign-off takes its 126
M6 pin shapes of each net as ideal sources.

Static IR budget
~~~~~~~~~~~~~~~~

The specification allows 3% static drop per rail at 1.25 times the load,
which is 2.4% at the workload's load. Because the drops of the two levels add,
the budget is split as 1.8% for the top, from the bumps to the partition pins
and the top's cells, and 0.6% for the partition, from its M6 pins to its
cells. Each level's sign-off holds its share as its ``ir_drop_pct`` limit.
Functional load is the sustained workload at 8 records a cycle with ranking
running and every macro at 3 mW. Shift load is a random-fill shift, taken over
one group's 2 ns slot. The measured drops and their sums stand in the table
of the section Sign-off figures.

The top's worst ``VDD`` drop lies in ``u_part0`` and its worst ``VSS`` drop
at the odd list store macro in the south-east corner, which sits beside a
``VDD`` bump with its nearest ``VSS`` bumps about 50 um away
(signoff-clean-12). The north-east corner under the keep-out, which has no
bump overhead, is not the worst point.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port ``clk``
     - 741 ps
     - functional
   * - ``axi_clk``
     - clock gate ``u_clock.u_axi_gate`` on the group 4 clock, opened on
       alternate core cycles
     - 1,482 ps, high for the first 370.5 ps
     - functional
   * - ``axi_aclk``
     - output port, forwarded ``axi_clk``
     - 1,482 ps
     - functional
   * - ``scan_clk``
     - port ``scan_clk``
     - 2,000 ps
     - shift
   * - ``shift_g0`` to ``shift_g4``
     - pulse gate g on ``scan_clk``, one pulse in five
     - 10,000 ps, high from 2g to 2g + 1 ns
     - shift

``clk`` enters on the north edge above the vertical channel and runs to the
clock and test unit, which is held in a region of 15.91 x 2.7 um at the
crossing of the channels (x 193.59 to 209.50, y 186.57 to 189.27). There
five group multiplexers (an ``AO22`` cell with an inverter on its select)
pass either the core clock or the group's shift pulses. Groups 0 to 3 drive
the ``clk`` pins of ``u_part0`` to ``u_part3``, each about 104 um (Manhattan)
from the centre of the unit's region, and group 4 drives the top's own
tree. The partition's own tree lies behind its pin.

The AXI clock is a pulse-swallowed copy of the core clock, so it shares the
core tree and rises with a core edge. It is forwarded on ``axi_aclk`` for the
AXI4-Lite master, and the AXI budgets of 590 ps count from that pin. The
toggle flip-flop behind its gate is cleared while both synchronized resets
are asserted, so ``axi_aclk`` runs whenever at least one of the two resets is
high and stops low while both are low. The register file then holds its
handshake outputs low by a copy of the AXI reset on the core clock, until the
first AXI edge after the release has cleared them. In shift the gate's test enable is the
internal scan enable, and ``axi_aclk`` carries group 4's pulses.

``scan_clk`` runs only in test. It clocks the stagger ring, its load enable
and the sampled scan enable, and feeds the five pulse gates.

The specification holds the core clock skew across the hierarchy to 120 ps.
The top's tree was balanced against the four partition clock pins, and the
skew over every register of the top and the partitions is measured by flat
timing on the netlists of both levels. Clock arrivals and skews stand in the
table of the section Sign-off figures.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Path into the block
     - What it does alone
   * - ``rst_n``
     - core
     - two synchronizer flip-flops and a register on the core clock in the
       clock unit, which holds a reset for at least four cycles, a local stage
       in each top unit, a last stage beside each
       partition's pins driving its ``rst``, and one more stage inside the
       partition
     - clears the core logic and every sender's credits, sweeps the 16 banks
       of each partition with zero and both list macros with empty lists in
       256 cycles, and loses the messages in the feedback queue. The AXI
       domain keeps running, the registers keep their values and take
       transfers, ``STATUS`` shows the sweep bits low until the sweep ends and
       ``MSG_COUNT`` reads 0 until the first message
   * - ``axi_aresetn``
     - AXI
     - two synchronizer flip-flops on the core clock in the clock unit, held
       there and again in the register file until an AXI clock edge has seen
       it
     - returns ``CTRL``, ``WINDOW`` and ``THRESH`` to their defaults, and
       holds ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``
       and ``axi_rvalid`` low from the sixth cycle until two ``axi_aclk``
       edges after it rises. ``STATUS`` and ``MSG_COUNT`` keep showing the
       core's state, the core keeps counting with the defaults in force, and
       ``axi_aclk`` keeps running while ``rst_n`` is high
   * - ``test_mode`` low
     - test
     - asynchronous clear of the stagger ring, its load enable and the
       sampled scan enable
     - returns the block to functional mode. Group 0 takes the first
       ``scan_clk`` pulse after ``test_mode`` rises

No port accepts a transfer while the logic behind it is in reset. After a
core reset the lanes ignore ``rec_valid`` until their first credit,
``steer_req_ready`` stays low and received lists are discarded until the
sweep ends, and 8 credits a lane follow, one a cycle, from the first credit
cycle. The cycle-exact behaviour is given in the Yaupon-PFR interface
specification, sections Credits and Resets.

At power-up both resets must be low together for at least 8 core cycles, with
``clk`` running. The specification sets no order of release. The testbench
releases ``axi_aresetn`` first and ``rst_n`` afterwards, which lets a
configuration be written before the first record is counted. Both resets are
asynchronous inputs, timed only to the first synchronizer stage with a bound
of one core period.

Test
----

Test mode and the stagger
~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` is static. It is set before any clock runs and selects test
while high. In functional use it must be tied low, and the functional
constraints hold it at 0. With ``test_mode`` high, the stagger ring gives
shift group g (``u_partg`` for g = 0 to 3 and the top's own logic for g = 4)
one ``scan_clk`` pulse in five, 2 ns after group g - 1, so each group shifts
at 100 MHz and the tester supply never sees all groups switch at once.

.. list-table:: Shift frame of 10 ns, from the rising edge of group 0's pulse
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 0 to 1
     - group 0 pulse
   * - 2 to 3, 4 to 5, 6 to 7
     - group 1, 2 and 3 pulses
   * - 4
     - latest change of ``scan_en``
   * - 8 to 9
     - group 4 pulse
   * - 9
     - ``scan_en`` loaded into the sampled scan enable at the falling edge
       of ``scan_clk``
   * - 10
     - group 0 takes the first pulse under the new value

``scan_en`` is sampled once a frame, at the falling edge that ends group 4's
pulse, so the internal scan enable changes while every group clock is low and
every group takes the same number of pulses under each value. ``scan_en``
must therefore be stable from 4 ns after group 0's rising edge until 9 ns.
The internal scan enable (``test_mode`` and the sampled enable together)
drives every scan flip-flop, the test enable of every clock gate and the
select of each group multiplexer. ``scan_in`` and ``scan_out`` of chain k
are budgeted at 4 ns against the clock of group k div 8.

Chains
~~~~~~

Every chain stays inside one group, with eight chains a group, and chains in
a group differ in length by one flip-flop at most. The kit's scan cell has
only an inverted output, so every stage inverts. The lengths and stages below
are those of ``scan_chains.txt`` in each level's build folder.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Chains and lengths
     - Scan flip-flops
     - ``scan_out`` against the bit shifted in
   * - 0 to 3 (``u_partg``)
     - ``scan_in[8g+7:8g]``, ``scan_out[8g+7:8g]``
     - k = 0 to 3 of 1,710, k = 4 to 7 of 1,709
     - 13,676 in each partition
     - true for 1,710, inverted for 1,709
   * - 4 (top)
     - ``scan_in[39:32]``, ``scan_out[39:32]``
     - ports 32 and 33 of 466, 34 to 39 of 465
     - 3,722
     - true for 466, inverted for 465

The stagger ring (five flip-flops), its load enable, the sampled scan enable
and the first stages of the two reset synchronizers are the top's only nine
registers outside the chains. A full load of the longest chain takes 1,710
frames.

Capture
~~~~~~~

A shift, capture and shift sequence runs as follows. With ``clk`` stopped
low, ``test_mode`` high and ``scan_en`` high, ``scan_clk`` runs and the groups
shift. ``scan_en`` is then lowered, and ``scan_clk`` runs until the sampled
enable has fallen at the end of a frame. The multiplexers then pass the core
clock, and the tester gives the capture pulses on ``clk`` at speed with
``scan_clk`` stopped low. It stops ``clk`` low again, raises ``scan_en`` and
restarts ``scan_clk``. Shifting resumes, group 0 first, in the frame after
the sampled enable has risen again. Capture runs
on the core clock through the functional clock paths, so it is timed by the
functional mode.

Metal-only changes
------------------

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for a fix after tape-out that changes only
wires. They stand in clusters of 13 kinds (``INVx1``, ``INVx4``,
``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``AOI22x1``,
``OAI21x1``, ``OAI22x1``, ``XOR2x1``, ``AO22x1`` as the 2-to-1 multiplexer,
``SDFHx1``), all RVT, with one ``TIELOx1`` that holds every spare input low,
the flip-flop's clock too. Their outputs are open. Names follow
``spare_NN_KIND``, the tie cell is ``spare_NN_tie`` and its net
``spare_NN_low``. ``views/pfr_part.spares.txt`` and
``views/pfr_top.spares.txt`` list every spare with its master and
lower-left corner in um, written from the routed database by the final
stage, and the rebuilt check holds them.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spare cells
     - Spare area
     - Farthest site from a spare of each kind
   * - ``pfr_part``
     - 25 um
     - 58
     - 754
     - 97.25 um2
     - 24.8 to 26.3 um
   * - ``pfr_top``
     - 70 um
     - 20
     - 260
     - 33.53 um2
     - 53.6 to 58.6 um

Distances are Manhattan, from the lower-left corner of each row site to that
of the nearest spare of the kind, as ``scripts/spare_reach.py`` measures them
on the routed DEF.

Change lists
~~~~~~~~~~~~

A metal-only change is made by ``flow/stage_metal_eco.tcl`` on a copy of the
level's routed database (``build/LEVEL/final.odb``). Its change list has one
change a line:

.. list-table::
   :header-rows: 1

   * - Line
     - Effect
   * - ``use SPARE``
     - the spare takes a function; it must be free in the base
   * - ``net NAME``
     - a new net
   * - ``connect INST PIN NET``
     - the pin leaves its net for ``NET``
   * - ``disconnect INST PIN``
     - the pin is left open

Any line that would add, remove, move or resize a cell is refused, as are a
spare that is in use, taken twice or connected without a ``use`` line. The
stage destroys the wiring of every net that a change touched, routes those
nets incrementally and detail-routes them, then checks that every cell keeps
its master, place and orientation, and writes ``final.odb``, ``final.def``,
``final.v``, ``final.sdc`` and, through the GDS merge, ``final.gds`` in
``build/eco/NAME``. The base carries no metal fill, since the kit gives no
fill rules and its deck checks no density, so there is no fill to restore;
filler and decap cells stay where they are.

Running a change
~~~~~~~~~~~~~~~~

A change ``NAME`` is kept under ``eco/NAME`` as the RTL patch
(``rtl.patch``), the change list (``changes.txt``) and a directed test
(``test.sv``), and is entered in ``ECO_CHANGES`` and the ``metal_eco`` calls
of ``eco.mk``. ``make eco-build-NAME`` applies the patch to a copy of the
RTL, synthesizes the copy for sign-off's equivalence, and runs the stage on
the built base. The directed test must fail on the base's netlist and pass on
the patched RTL and on the variant's netlist. The variant is signed off with
a configuration of its own, such as ``signoff/pfr_top_eco.toml``, that
includes the level's locked limits and design settings and sets
``[frozen]`` with the base's routed database as ``start`` and
``keep = ["base_layers", "pins", "outline"]``. ``make eco-signoff-NAME``
runs its logic, timing, layout and decks checks, and the frozen check's
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` must
all be 0. A change in the partition changes its views, so the top is then
timed again on the new views and its GDS merged again.

The two rehearsals, which are never shipped, change the window register's
reset value at the top (``eco/pfr_top_window``) and the ranker's last read of
the window in the partition (``eco/pfr_part_rank``). Their change lists name
nets and spares of the layout of release 1.1, so ``make eco-rehearsal``
rebuilds them at commit 54ce8ef and not on the current layout. Their records
are in ``runs/eco_rehearsal.rst``.

Timing models
-------------

Partition Liberty views
~~~~~~~~~~~~~~~~~~~~~~~

``pfr_part.SS.lib``, ``pfr_part.TT.lib`` and ``pfr_part.FF.lib`` are
extracted timing models of the routed partition. They are written by
``flow/stage_abstract.tcl`` on the final database with its extracted
parasitics and propagated clocks, one corner a session (SS together with the
LEF, then TT, then FF), so that each view keeps its own clock-to-output. The
session reads the partition's place-and-route constraints, which time the
core clock at 741 ps with every port at 330 ps and ``scan_en`` at 220 ps, and
carry the 5% derates and the macros' 10%. The constraints are copied without
``set_driving_cell``, because a driving cell on the clock port would be
counted into every arc of the view.

.. list-table::
   :header-rows: 1

   * - View
     - Conditions
     - Minimum period of ``clk``
     - Latest insertion of a rising ``clk`` edge, at 0 to 319 ps of input slew
   * - SS
     - 0.63 V, 100 C
     - 724.0 ps
     - 211.6 to 231.7 ps
   * - TT
     - 0.70 V, 25 C
     - 568.4 ps
     - 166.5 to 179.9 ps
   * - FF
     - 0.77 V, 0 C
     - 510.0 ps
     - 143.6 to 153.3 ps

Each view holds setup and hold arcs against the rising edge of ``clk`` on all
162 inputs other than ``clk`` (``scan_en`` and ``scan_in`` included),
clock-to-output arcs on all 122 outputs, the clock insertion, and the minimum
pulse width and minimum period of ``clk``. It has no combinational arc, since
no path runs from an input pin to an output pin, and no power data. The
partition's internal paths appear only through the minimum period. At SS it is
724.0 ps, the 741 ps period less the 17.0 ps of setup slack in the flow's final
report of the partition. One view serves both modes. In shift the top times
the same arcs against the group clock that reaches the partition's ``clk``.

Sign-off at the top times each partition by these views as given, so its
slack leaves out the paths inside the partitions. The project's flat timing
of the netlists of both levels with their parasitics (``make flat-timing``)
covers them, and the core clock skew across the hierarchy is measured there.

Estimates
~~~~~~~~~

Every macro is the kit's ``fakeram_256x64``, whose only timing view is
typical, with read data about 218 ps after the clock. The project derates it
by 10% early and late in every timing run at every corner
(``set_timing_derate`` on the macro's cells in both levels' common
constraints), twice the 5% of the other cells, and counts its power at 3 mW
under the workload. The following figures are therefore estimates.

* Every path that touches a macro, which includes the top's worst
  functional hold path (into the odd list store macro) and the top's other
  paths through the list store and the feedback queue.
* All power and drop figures at both levels, through the macros' 3 mW.
* Every top figure at a partition pin, which rests on the partition's
  Liberty view. These include the top's worst functional and shift setup
  paths (into ``u_part3``'s ``scan_in[4]`` and ``u_part0``'s ``scan_en``)
  and its worst shift hold path (into ``u_part3``'s ``scan_in[1]``).
* The top's power and drop, which take each partition at one stated figure:
  137.01 mW under the workload (the partition's power run part-power-3),
  75.30 mW in shift slots 0 to 3 (the partition's slot run part-slot-3) and
  its leakage of 2.25 mW in slot 4 (the partition's shift run part-shift-3).
* The partition's shift drop over its slot, which is taken in a power mode
  whose clock pulses every 2 ns (``runs/shift_slot.rst``).

The table of the next section marks each figure that is an estimate.

Sign-off figures
----------------

The figures below are those of the current layouts (commit ea43991), from
one clean run of ``make signoff SIGNOFF_ARGS=--record`` from an empty build,
signoff-clean-12: its whole sign-off runs of both levels, its power
variants, its flat timing, the floorplan check and the project's targets
check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
     - Run
     - Basis
   * - Partition die area
     - 33,200 um2
     - 33,160.6 um2
     - signoff-clean-12
     - measured
   * - Top die area
     - 168,300 um2
     - 168,125.7 um2
     - signoff-clean-12
     - measured
   * - Partition, starting utilization
     - 63% within 1.0
     - 62.99%
     - signoff-clean-12
     - measured
   * - Top, starting utilization
     - 64% within 1.0
     - 63.97%
     - signoff-clean-12
     - measured
   * - Partition, functional setup at SS
     - 0
     - +25.5 ps, within the ranker's divider
     - signoff-clean-12
     - measured
   * - Partition, shift setup at SS
     - 0
     - +71.5 ps, ``scan_en`` into a merge clock gate
     - signoff-clean-12
     - measured
   * - Partition, hold at FF, both modes
     - 0
     - +7.7 ps
     - signoff-clean-12
     - measured
   * - Partition, clock pin slew at TT
     - 60 ps
     - 30.9 ps
     - signoff-clean-12
     - measured
   * - Partition, mean clock arrival at SS, from ``clk``
     -
     - 208.9 ps
     - signoff-clean-12
     - measured
   * - Top, functional setup at SS
     - 0
     - +22.1 ps, ``scan_in[28]`` into ``u_part3/scan_in[4]``
     - signoff-clean-12
     - estimate (abstract)
   * - Top, shift setup at SS
     - 0
     - +54.7 ps, sampled scan enable into ``u_part0/scan_en``
     - signoff-clean-12
     - estimate (abstract)
   * - Top, functional hold at FF
     - 0
     - +16.8 ps, a list store register into the odd list store macro
     - signoff-clean-12
     - estimate (macro)
   * - Top, shift hold at FF
     - 0
     - +14.6 ps, ``scan_in[25]`` into ``u_part3/scan_in[1]``
     - signoff-clean-12
     - estimate (abstract)
   * - Top, minimum period at each partition ``clk`` at SS
     - 0
     - +17.0 ps
     - signoff-clean-12
     - estimate (abstract)
   * - Top, mean clock arrival at SS, from ``clk``
     -
     - 414.9 ps (core), 389.5 ps (AXI)
     - signoff-clean-12
     - measured
   * - Top, clock pin slew at TT
     - 60 ps
     - 29.3 ps
     - signoff-clean-12
     - measured
   * - Flat timing, functional setup at SS and hold at FF
     - 0
     - +20.6 ps, +2.7 ps
     - signoff-clean-12
     - estimate (macro)
   * - Core clock skew across the hierarchy, SS
     - 120 ps
     - 117.3 ps
     - signoff-clean-12
     - measured
   * - Partition power under the workload, TT
     -
     - 137.0 mW
     - signoff-clean-12
     - estimate (macro)
   * - Top power under the workload, TT
     -
     - 590.2 mW, with the partitions
     - signoff-clean-12
     - estimate (abstract, macro)
   * - Partition drop, functional
     - 0.6%
     - 0.326% VDD (2.28 mV), 0.311% VSS (2.17 mV)
     - signoff-clean-12
     - estimate (macro)
   * - Top drop, functional
     - 1.8%
     - 1.698% VDD (11.9 mV), 1.741% VSS (12.2 mV)
     - signoff-clean-12
     - estimate (abstract, macro)
   * - Both levels, functional, sum of the above
     - 2.4% (3% at 1.25 times)
     - 2.025% VDD and 2.052% VSS, 2.53% and 2.56% at 1.25 times
     - signoff-clean-12
     - estimate
   * - Top drop, shift slots 0 to 3
     - 1.8%
     - 0.926% VDD, 0.920% VSS (301.85 to 301.89 mW)
     - signoff-clean-12
     - estimate (abstract)
   * - Top drop, shift slot 4
     - 1.8%
     - 0.416% VDD, 0.605% VSS (28.09 mW)
     - signoff-clean-12
     - estimate (abstract, macro)
   * - Partition drop, over a shift frame
     - 0.6%
     - 0.034% (17.03 mW)
     - signoff-clean-12
     - estimate (macro)
   * - Partition drop, over its shift slot
     - 0.6%
     - 0.168% VDD, 0.155% VSS (75.30 mW)
     - signoff-clean-12
     - estimate (macro)
   * - Staggered shift simulation on the final netlists
     - no mismatch
     - 90,308 scan outputs over 5,177 shifts a group
     - signoff-clean-12
     - measured
   * - Spare reach, farthest row site from a spare of each kind
     - 30 um, 60 um (own bounds)
     - 26.3 um partition, 58.6 um top
     - signoff-clean-12
     - measured

Signed off
~~~~~~~~~~

The current layouts were signed off by the clean run signoff-clean-12. Both
levels had SIGNOFF PASS, the partition with 29 checks passed and the top
with 30 checks passed, among them the levels check on the partition's
passing run. Frozen, antenna, faults and record did not apply at either
level, nor levels at the partition. With ``--record``, the record check
wrote the figures (32 of the partition, 35 of the top) and compared none.
The project's own checks of the same run passed: the flow results, the
four-state reset check, the staggered shift simulation, flat timing, the
shift-mode hold report, the targets, the floorplan check, the bump sources,
the equivalence of both final netlists with the RTL, the spare reach and
check, and the partition's slot load against the top's slot variants. The
committed views (``views/``) are held by the rebuilt check. The run's
summary counts 26 steps passed, none failed and none open, and
``signoff/pending`` is empty.

The core clock skew across the hierarchy, the top's hold buffers (6.9% of
its cell area against 7%), the skew within shift group 4 (56.8 ps against
60 ps) and the top's functional drop pass with little margin. The mutant
survivors, three in the partition's control logic and three at the top,
stay listed with their study in ``runs/mutant_survivors.rst``.
