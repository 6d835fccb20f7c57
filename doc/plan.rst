Yaupon-PFR design plan
======================

Yaupon-PFR is the path feedback reflector of an AI-fabric leaf switch.
Sampled packet records arrive on eight lanes. For every source leaf the
block counts the packets on each of 64 fabric paths and how many of them
carried an ECN mark, ranks the paths of each source by mark fraction and
returns the eight best to that source as a feedback message. In the other
direction it stores the path lists that remote leaves send and answers
steering lookups, which map a new flow onto one of the listed paths. The
block is built in ASAP7 and closes at 1.35 GHz (741 ps) at the SS corner
(0.63 V, 100 C).

The ports, formats, register map and every ordering rule are given in the
Yaupon-PFR interface specification. This plan gives the structure, the
clocking, the floorplan and the budgets behind them.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - Top
     - ``pfr_top``
     - 1
     - 12,700 of its own
   * - Partition
     - ``pfr_part``
     - ``u_part0`` to ``u_part3``
     - 56,500 each

The partition is hardened once and placed four times. ``u_partN`` owns
source leaves 128N to 128N+127.

The planned sizes are those of the synthesized design at 16 counter banks,
rounded up. The specification's first estimates, 70,000 cells a partition and
32,000 of the top's own, were made before any RTL existed. The RTL carries
every function of the interface specification at 16 banks, the top of the
sizing parameter's range, and synthesizes to 56,442 standard cells in the
partition (its 16 macros aside) and 12,675 of the top's own (its four macros
and the four partition instances aside). Reaching the first estimates would
take logic that serves no function, and fewer banks would halve the list
rate. The plan therefore follows the synthesized
size. The specification's cell limits are 98,200 for ``pfr_part`` and 25,000
for ``pfr_top``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - Record ingress
     - top
     - Lane input registers, 8-entry lane buffers, credit return, owner
       decode
   * - Dispatch
     - top
     - Each lane's record to its owning partition, one slot per lane,
       through a transit register beside each partition
   * - Input buffer
     - partition
     - Eight beats of records behind the partition input register,
       bypassed when empty, with the stop toward dispatch
   * - Merge
     - partition
     - Combines records of one cycle that hit the same counter word
   * - Bank steering
     - partition
     - Moves merged updates into per-bank queues of 16, 8 places that take
       a cycle's updates and 8 behind them
   * - Counter bank
     - partition
     - Queue, port scheduler, read-modify-write pipeline with forwarding,
       overflow halving
   * - Ranker
     - partition
     - Reads all 64 entries of one source per window, computes fractions,
       selects the best eight, writes the counts back halved
   * - List output
     - partition
     - Holds finished lists until the top takes them
   * - Feedback builder
     - top
     - Builds messages from the four partitions' lists and queues them in
       two macros
   * - Remote list store
     - top
     - Stores received lists in two macros, sweeps them after reset
   * - Steering lookup
     - top
     - Maps flow entropy onto the stored list of the destination leaf
   * - Register file
     - top
     - AXI4-Lite slave on the AXI clock, with core-clock copies at each
       partition
   * - Clock and test unit
     - top
     - Core clock entry, AXI clock divider, stagger ring, sampled scan
       enable, group clock multiplexers, reset synchronizers

Memories
--------

Every macro is ``fakeram_256x64`` (16.72 x 42 um, pins on M4 along one
42 um edge). Its only timing view is typical, with read data about 218 ps
after the clock, so every figure that rests on it is an estimate and the
macro carries a 10% derate in every timing run.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Word
   * - Counter bank
     - 16 a partition, 64 in all
     - Two entries of 16-bit marked and 16-bit total
   * - Feedback queue
     - 2
     - Low and high half of one 128-bit message
   * - Remote list store
     - 2
     - One received list, even leaves in one macro and odd in the other

At the sizing parameter's low end of 8 banks the counters use
``fakeram_256x128`` with four entries a word, and a list leaves every 32
cycles.

Bank bandwidth
~~~~~~~~~~~~~~

Under the workload a partition receives 8/4 = 2 records a cycle, so each of
16 banks sees 1/8 of an update a cycle. An update costs two port cycles (read
and write), so updates take 0.25 of a bank's port. The ranker reads and
writes two words of each bank every 16-cycle window, another 4/16 = 0.25.
A bank is therefore busy about half the time. Around each ranker read pair
six edges are closed to update reads, so a bank can complete at most six
updates a window (0.375 a cycle), three times its average load. The queue
holds 16 updates, 8 places that take a cycle's merged updates and 8 behind
them, so that the bursts of uniform traffic stop no dispatch while senders
spend every credit as it returns. A cycle's updates move on only when every
bank that they address has room, so one full queue would hold up the whole
partition. At 8 banks a bank sees a quarter of an update a cycle against
about 0.4 that it can complete, and the queue holds 24. When one bank is
flooded (every lane on one bank of one partition) the partition stops
dispatch and the lane credits throttle the senders.

Pipeline and latency
--------------------

A record is counted when the bank write that includes it takes place. The
slots below meet the 9-cycle bound without contention, counting the lane
input register as cycle 1, and the steering lookup meets its 6-cycle bound
the same way.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Record path
     - Steering lookup
   * - 1
     - Lane input register (top, west band)
     - Request input register
   * - 2
     - Owner decode and lane buffer
     - Macro address register
   * - 3
     - Dispatch transit register
     - Macro read
   * - 4
     - Partition input register
     - Path select
   * - 5
     - Merge
     - Transit register
   * - 6
     - Bank queue and read issue into the port register
     - Response output register
   * - 7
     - Macro read
     -
   * - 8
     - Modify with forwarding, write into the port register
     -
   * - 9
     - Macro write
     -

Each bank drives its macro from one port register, so every macro input is
a register output. The one-cycle loop runs from the macro's read data
through the forwarding select and the two 16-bit adders (or the halving) to
the port register. Forwarding is needed only from the write that is in the
port register, because a read two edges after a write sees the macro's new
contents.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port ``clk``
     - 0.741 ns
     - func
   * - ``axi_clk``
     - clock gate on the group 4 clock, open on alternate core cycles
     - 1.482 ns
     - func
   * - ``axi_aclk``
     - generated on output port ``axi_aclk``
     - 1.482 ns
     - func
   * - ``scan_clk``
     - port ``scan_clk``
     - 2.0 ns
     - shift
   * - ``shift_g0`` to ``shift_g4``
     - pulse gate on ``scan_clk``, one pulse in five, group g at 2g ns
     - 10.0 ns
     - shift
   * - ``shift_clk``
     - partition port ``clk``
     - 10.0 ns
     - shift (partition)

The core clock enters on the north edge and runs to the clock and test unit
at the crossing of the channels. There five group multiplexers select, for
each shift group, either the core clock or that group's shift pulses. Group
g (0 to 3) feeds ``u_partg``'s clock pin and group 4 the top's own tree. The
four partition clock pins are equidistant from the unit, and the top's tree
is balanced against them so that skew across the hierarchy stays within
120 ps.

SRAM clock pins are taken off the tree before it is built, because the tree
builder would put them on a tree of their own that arrives far from the
registers. Each is then driven by a buffer of its own (``BUFx8``), fed from
the net that drives the leaf of the nearest register and placed beside that
register, so it arrives with the registers. A macro's clock pin loads as
much as a dozen registers, and a leaf that also drove one missed the 60 ps
clock slew limit.

Where the placement estimate still puts a macro after the latest register of
its level, its buffer is fed from one level higher in the tree, one level at
a time while that brings it nearer the registers' span.

After routing, on the extracted wires, early branches of the tree are
slowed toward its latest register: from the sources down, each buffer or
inverter of the tree takes the slowest threshold voltage (SLVT, LVT, RVT)
with which every register below it still arrives at least 2 ps before the
latest register of the level, with a clock slew of at most 50 ps at SS.
The cells keep their footprint, so no wire moves. At the top, cells above a
partition clock pin keep their flavour, since the partition's own tree lies
behind the pin. The setup, slew and hold repairs on the extracted routes
follow, at SS and then for hold at FF, one corner a session. The hold
sessions at FF do not see setup at SS, and at the top their buffers took
most of the setup room of the long input paths into a partition's scan
input. The top therefore repairs setup once more at SS after them, on the
extracted routes, aiming for 35 ps of slack. That covers what sign-off's
extraction takes from the longest such path (24.9 ps on ``scan_in[16]``
into ``u_part2``, whose launch tree and data path take about 870 ps).

The skew of a shift group is measured on the level's own register and
macro clock pins at SS with the 5% derates, as the worst pair's late less
early arrival less the pessimism of their common path (the late less the
early arrival at the last pin they share), which is what the timer removes
from a path between them. The figure without that removal is reported
beside it. The core clock skew across the hierarchy is measured in flat
timing, over every register of the top and of the four partitions.

The AXI clock is the group 4 clock passed by a clock gate whose enable
toggles every core cycle, so it rises with a core edge and shares the core
tree. It is forwarded on ``axi_aclk``, and the AXI budgets count from that
pin. The toggle flip-flop is cleared only while both resets are asserted at
power-up, so the AXI clock runs through either reset alone.

Test
~~~~

The stagger ring is a one-hot ring of five flip-flops on ``scan_clk``. Group
g's pulse gate opens while ring bit g is set, so group g pulses 2 ns after
group g-1 and each group sees 100 MHz. The sampled scan enable is a
falling-edge flip-flop on ``scan_clk`` that loads ``scan_en`` only at the
falling edge ending group 4's pulse. It changes while every group clock is
low, and group 0 is the first to pulse under the new value, so every group
takes the same number of pulses in each shift. The port path is a
five-cycle multicycle of ``scan_clk``, proved by an assertion on the load
enable. A select change launched at a falling edge has 1 ns to the next
group pulse, which bounds the scan enable's distribution and the
multiplexers' clock-gating checks at both corners.

Scan chains run inside one group each, eight to a group, with lengths in a
group within one flip-flop. The stagger ring with its load enable, the
sampled scan enable and the first stage of each reset synchronizer are the
only flip-flops outside the chains. The ring and the sampled enable run on
``scan_clk`` and must not shift themselves. A synchronizer's first stage must
not end a chain, where it would look like a crossing.

Because the stagger puts 2 ns between neighbouring groups, every path from
one group to another has at least 2 ns of setup and 2 ns of hold margin in
shift, less the clock skew between the groups.

Scan chains
~~~~~~~~~~~

After the floorplan every flip-flop except the stagger ring with its load
enable, the sampled scan enable register and the first stages of the two
reset synchronizers is replaced by its scan twin
(``DFFHQNxN`` by ``SDFHxN``, which keeps QN). After a first global
placement the scan flip-flops of a level are cut into eight wedges around
the level's scan ports, equal to within one flip-flop, and each chain runs
out along one half of its wedge and back along the other, so both of its
ends lie near the ports. Each stage inverts, because the scan cell has only
QN. The chain definitions are written to ``scan_chains.txt`` in the level's
build folder, one line for each chain and one for each stage with its count
of inversions from the scan input.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flip-flops
     - Chains
     - Lengths, as built
   * - Partition (group N in ``u_partN``)
     - 13,676
     - 8, ``scan_in[7:0]``
     - 1,710 (chains 0 to 3) and 1,709 (chains 4 to 7)
   * - Top (group 4)
     - 3,722
     - 8, ``scan_in[39:32]``
     - 466 (ports 32 and 33) and 465 (ports 34 to 39)

Every register of the partition is in a chain. At the top, 3,731 registers
less the nine outside the chains leave 3,722.

Floorplan
---------

Both levels are floorplanned by scripts that find macros, partitions and
ports by query. Sizes below are in micrometres. Rows are 0.27 um high and
sites 0.054 um wide, and every core outline is a whole number of rows and
sites. At the top the partition origins also lie on the 0.048 um pitch of the
M4 and M5 tracks, so that the partitions' pins fall on the top's tracks, and
the west band and both channels grow to that pitch. The figures marked as
built were measured from the routed layouts (``final.def`` in each level's
build folder) and the floorplan logs.

Partition
~~~~~~~~~

The partition holds its 16 counter banks in four columns of four. A column
is 169.73 um tall, four banks of 42 um stacked with gaps of 0.576 um (12
track pitches), because a pin at a bank's bottom edge cannot be reached beside
the obstruction of the bank below. The core adds 10.09 um of full-width rows
along the pin edge, so it is 666 rows or 179.82 um high. The width is fixed
from the netlist with the two-stage bank queues at 63% starting utilization,
which counts standard cells with their scan flip-flops and the macros, and
leaves out taps:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after the scan swap (56,426 cells, 13,676 scan flip-flops)
     - 9,651 um2
   * - Banks, 16 x 16.72 x 42 um
     - 11,236 um2
   * - Core area at 63%, (9,651 + 11,236) / 0.63
     - 33,154 um2
   * - Core width, 33,154 / 179.82, rounded up to 3,415 sites
     - 184.41 um
   * - Core, which is also the die
     - 184.41 x 179.82 um (33,160.6 um2), 62.99% at the floorplan

The outline is built exactly as derived. It is 3,415 sites by 666 rows with
its origin at (0, 0), so no pitch rounding applies, against the locked limit
of 33,200 um2. The floorplan check reads 9,651 um2 of cells and 11,236 um2 of
banks over 33,161 um2, 62.99%.

The outer columns lie flush with the west and east core edges, so no row
is left between a bank and the edge. Each inner column faces its outer
neighbour across a 33.48 um channel that holds the eight bank controllers
of the pair, and the merge, bank steering and ranker fill the 50.57 um
between the inner columns. The banks of a column keep their pins on the
side that faces its channel.

.. list-table::
   :header-rows: 1

   * - Column
     - Banks
     - x of the west edge
     - Orientation
     - Pins face
   * - Outer west
     - 0 to 3
     - 0
     - MY
     - east
   * - Inner west
     - 4 to 7
     - 50.20
     - R0
     - west
   * - Inner east
     - 8 to 11
     - 117.49
     - MY
     - east
   * - Outer east
     - 12 to 15
     - 167.69
     - R0
     - west

Banks are stacked from the south edge up, bank 4c at the bottom of column
c. Rows stop 2 um from every bank. The channels give rows of 29.48 um, and
no row beside a bank is shorter than that.

Every port lies on the north edge, on M5, because that edge faces the top's
horizontal channel in both rows of the array. Ports are grouped by the
unit they serve, left to right as the data flows. The floorplan gives each
group a stretch of the edge, measured from its middle, and the pin placer
packed each group inside it once. Since then every pin is placed where the
committed LEF view (``views/pfr_part.lef``) has it, so that a change of the
netlist moves no pin that the top routes to, and the pin placer takes only a
pin that the view lacks. Where the view's outline is narrower than the
floorplan's, its pins move by half the difference in whole pitches of the
pin tracks, so that they keep their places relative to the middle of the
edge:

.. list-table::
   :header-rows: 1

   * - Ports
     - Stretch of the north edge
     - Pin centres as built
   * - ``rec_*``
     - 58.76 to 85.51
     - 70.76 to 85.16
   * - ``cfg_*``, ``rst``
     - 85.51 to 91.36
     - 85.74 to 91.31
   * - ``clk``
     - at the middle of the edge
     - 92.22
   * - ``scan_*``, ``stat_*``
     - 93.06 to 97.21
     - 93.13 to 95.34
   * - ``list_*``
     - 97.21 to 128.96
     - 97.26 to 128.94

``clk`` is placed at the middle so that the clock and test unit at the
crossing of the top's channels is equally far from all four partition clock
pins. Signal routing uses M2 to M6.

The grid has M1 and M2 rails on every row, M5 straps of 0.12 um in VDD and
VSS pairs on a 2.16 um pitch, and M6 straps of 0.288 um in pairs on a
4.32 um pitch. The 42 M6 straps of each net are the supply pins of the
partition, and no other layer carries a supply pin. The M5 straps cross the
banks and join their M4 supply pins.

Top
~~~

The four partitions form a 2 x 2 array, with ``u_partN`` in column N mod 2
and row N div 2. The north row is mirrored (MX), so every partition's pin
edge faces the horizontal channel. The channels were planned at 11.88 um,
44 rows or 220 sites, under the 12 um limit for plain channels, and grow
slightly when the partition origins are put on the 0.048 um track pitch. The
die is derived from the partition outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - As built
   * - West band, from the core edge to the partitions
     - 9.018
     - 9.024, so that the partition origin 2.16 + 9.024 = 11.184 is 233
       track pitches
   * - Column step, partition and vertical channel
     - 184.41 + 11.88 = 196.29
     - 196.32 (4,090 pitches), a channel of 11.91
   * - Row step, partition and horizontal channel
     - 179.82 + 11.88 = 191.70
     - 191.712 (3,994 pitches), a channel of 11.892
   * - Core width, west band + column step + 184.41 + east band 52.92
     - 442.638 (8,197 sites)
     - 442.674, rounded up to 442.692 (8,198 sites)
   * - Core height, row step + 179.82
     - 371.52 (1,376 rows)
     - 371.532, rounded up to 371.79 (1,377 rows)
   * - Margin between core and die on each side
     - 2.16
     - 2.16
   * - Die
     - 446.958 x 375.84, 167,984.7 um2
     - 447.012 x 376.11, 168,125.7 um2, aspect 1.19

The as-built die is the one in ``DIEAREA`` of the top's ``final.def``,
against the locked limit of 168,300 um2. It is 141.0 um2 larger than
planned, one site wider and one row taller, and both steps come from the
track pitch. The west band and the vertical channel together grow by
0.036 um, which takes the core width past 8,197 sites, so it rounds up by a
whole site (20.3 um2 over the die's height). The horizontal channel grows by
only 0.012 um, but that takes the core height 0.012 um past 1,376 rows, so it
rounds up by a whole row of 0.27 um (120.7 um2 over the die's width). The
partition is not affected, since its own outline is laid out from the origin
in whole sites and rows.

The east band is set by the macro pairs it holds. Each pair faces a shared
channel of 18.4 um, which leaves 14.4 um of rows between the 2 um macro
halos, and the band adds the 1.08 um halo of the partitions:
2 x 16.72 + 18.4 + 1.08 = 52.92 um. As built, the site rounding of the core
width falls in the east band, which is 52.938 um wide (x 391.914 to
444.852), with a macro channel of 18.418 um. The 50 x 50 um monitor keep-out
takes the north-east corner of the die, from x = 397.012 and y = 326.11. It
holds a hard placement blockage and routing obstructions on M1 to M7, and no
bump is placed over it. The M8 and M9 mesh passes over it.

.. list-table::
   :header-rows: 1

   * - Region of the east band, as built
     - y range
     - Contents
   * - South region
     - 2.16 to 62.64
     - List store macros at the south edge (MY and R0), steering logic, the
       steering pins on the south edge
   * - Hard blockage
     - 62.64 to 265.63
     - Wiring and grid only
   * - North region
     - 265.63 to 326.11
     - Feedback queue macros 2.21 um below the keep-out (their origin
       rounded down to the track pitch), feedback builder
   * - Strip west of the keep-out, 5.10 um wide
     - 326.11 to 373.95
     - Hard blockage

The west band's rows are 7.944 um wide once the partition halo is taken
off. Every row, this short one too, ends in tap cells on both sides, and no
point of a row is further than 25 um from a tap. The floorplan script keeps
the west band open from its north end for as many rows as bring the top to
its starting utilization, and blocks the rest, and the lane ports lie beside
the open part. Placement puts most of the lane logic at the west end of the
horizontal channel and along it, next to the dispatch registers at each
partition's pins, and splits the register file between the west band and
the channel.

Top utilization counts the top's own cells with their scan flip-flops and
the four macros, over the placeable area: the core less the partitions with
their 1.08 um halos, the channels, the keep-out and the hard blockages.

.. list-table::
   :header-rows: 1

   * - Item, as built
     - Value
   * - Top cells after the scan swap (12,667 cells, 3,722 scan flip-flops)
     - 2,121.9 um2
   * - Macros, 4 x 16.72 x 42 um
     - 2,809.0 um2
   * - Placeable area at 64%, 4,930.9 / 0.64
     - 7,704.5 um2
   * - East regions, 2 x 51.858 x 60.48
     - 6,272.7 um2
   * - West band, (7,704.5 - 6,272.7) / 7.944, rounded up to whole rows
     - 180.36 um (668 rows) from its north end

The floorplan log gives the 4,930.9 um2 of cells and macros and the 180.36 um
of west band, and the DEF blocks the band below y = 193.59. The floorplan
check reads 2,122 um2 of cells and 2,809 um2 of macros over 7,708 um2 of
placeable area, 63.97%.

The clock and test unit is held in a region of 15.91 x 2.7 um, ten rows
at the middle of the crossing of the channels. A placement region keeps
every other cell out, and the first region of 35.88 x 9.72 um piled the
lanes' east-west repeaters against its west side until the router could not
close there. The vertical channel carries a soft placement
blockage, so that placement leaves it to repeaters. Ports lie on their
edges as the specification gives them: the 528 lane ports on the west edge
beside the open part of the west band, received lists and feedback messages
on the east edge beside the south and north regions, steering on the south
edge below the east band, and AXI4-Lite, clock, reset and test ports on the
north edge. On the north edge the ports of the top's own chains
(``scan_in[39:32]``, ``scan_out[39:32]``) lie above the west band, where
those chains begin and end, and the AXI ports beside them over the first
40 um of the north-west partition. Clock, reset and test ports lie above the
vertical channel, and the partitions' scan ports in the 40 um on either
side of it. Signal routing uses M2 to M7, and over a partition only M7,
because the partition's abstract closes M1 to M6 over its whole outline.

Bumps lie on a 50 um grid centred on the die, 8 columns by 8 rows, VDD and
VSS alternating in both directions. The one position over the keep-out is
left empty, which leaves 31 VDD and 32 VSS bumps. The grid has:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Pitch
   * - M1, M2
     - Rails on every row
     - 0.018
     - 0.54 per pair
   * - M5
     - VDD and VSS pairs, cut around the partitions
     - 0.12
     - 4.32
   * - M6
     - VDD and VSS pairs, cut around the partitions
     - 0.288
     - 4.32
   * - M7
     - VDD and VSS pairs over the core but the keep-out and the partitions
     - 0.544
     - 10.8
   * - M7
     - VDD and VSS pairs over each partition, joined to its M6 pins
     - 0.288
     - 5.4
   * - M8
     - VDD and VSS pairs over the whole die
     - 2.0, 1.0 apart
     - 6.0
   * - M9
     - VDD and VSS pairs over the whole die, the supply pins of the top
     - 2.0, 1.0 apart
     - 6.0

M8 and M9 straps have the layers' maximum width and the least spacing that
it allows, because the kit gives them about 0.4 ohm a square. A mesh of
1.6 um straps, one pair a bump column on M9 and two a bump row on M8,
dropped 6.55% at the workload's load, against the top's 1.8%. The first
bump row and column lie midway between a VDD and a VSS strap, and every
16 um pad covers two or three straps of its own net. Sign-off carries each
partition's current along its M6 pins to the M7 straps, so over a partition
narrower M7 pairs at half the pitch cross those pins twice as often for
about the same share of M7, which the top's signals also use there. With
0.544 um pairs at 10.8 um over the partitions, the partition M6 pins took a
third of the drop's power and the top dropped 1.89% on VDD. The
floorplan writes the bump centres to ``bumps.txt`` in the top's build
folder, and ``scripts/bump_sources.py`` turns them into sign-off's source
points along those straps under each pad.

Spare cells
-----------

A fix found after tape-out should need new metal masks only, so both bases
carry spare cells. A cluster holds one cell of each kind below and a
``TIELOx1`` that holds every input low. The mix covers what a small logic fix
takes: inversion and buffering at two strengths (the larger to drive a long
wire to a distant load), the two-input and and-or gates from which any
function of a few inputs is built, an XOR for a parity or compare bit, a
multiplexer, and a scan flip-flop for a register that the fix adds. The kit
has no multiplexer cell, so ``AO22x1`` stands in, with a spare inverter on its
select. The flip-flop is ``SDFHx1``, the scan cell that the design's chains
use, and it stays off the chains.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Area (um2)
   * - Inverters
     - ``INVx1``, ``INVx4``
     - 0.044, 0.087
   * - Buffers
     - ``BUFx2``, ``BUFx4``
     - 0.073, 0.102
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 0.087, 0.087
   * - And-or-invert
     - ``AOI21x1``, ``AOI22x1``
     - 0.117, 0.146
   * - Or-and-invert
     - ``OAI21x1``, ``OAI22x1``
     - 0.117, 0.146
   * - XOR
     - ``XOR2x1``
     - 0.175
   * - Multiplexer
     - ``AO22x1``
     - 0.131
   * - Flip-flop
     - ``SDFHx1``
     - 0.365

A cluster's 13 spares take 1.68 um2, 1.72 um2 with the tie cell. About 1%
of the placed standard-cell area (10,811 um2 in the partition and 2,815 um2
at the top, taps, fill and decap aside) is about 63 clusters in the
partition and 16 at the top. The clusters stand on a regular grid of square
tiles over the core, one in each tile with at least 20 um of row, at the row
point nearest the tile's centre. A 25 um grid gives 58 clusters in the
partition (754 spares, 97.25 um2, 0.90%), which cover the banks' channels,
the merge and the ranker alike. A 70 um grid gives 20 at the top (260
spares, 33.53 um2, 1.19%), over the west band and the channels that hold the
lanes and dispatch, the east band with the feedback builder and list store,
the south region with steering and the north region with the register file
and the clock and test unit.

The farthest row site from a spare of any kind is 26.3 um in the partition
and 58.6 um at the top, Manhattan, as ``scripts/spare_reach.py`` measures
them on the routed DEF. ``make signoff`` holds them to 30 um and 60 um.

Spares are created after the timing-driven global placement and legalized
with the design, and are then fixed in place. The later repairs place cells
again, and clusters that stayed movable drifted up to 15 um from their
tiles in the denser partition. The gates and tie cells carry ``dont_touch``, so that no
repair sizes, buffers or removes them. The flip-flops stay free, since the
tree builder stops at a ``dont_touch`` flip-flop, and their clock pin is tied
low like their other inputs, so no spare hangs on a clock, scan or reset
net. Every stage checks, as it saves its database, that each planned spare
is present with its master, its inputs on its tie net and its output open,
and stops on a lost spare.

Resets
------

``rst_n`` and ``axi_aresetn`` are each synchronized by two flip-flops on the
core clock. The core reset reaches each partition as a synchronous reset
through registered stages, the last beside the partition's pins. The AXI
reset is held until the AXI registers have seen it at one AXI clock edge,
because the AXI clock can be stopped at power-up. ASAP7 has no scan
flip-flop with an asynchronous reset, so every register uses a synchronous
reset or none.

After a core reset each partition sweeps its 16 banks with zero, and the top
sweeps both list macros with empty lists, in 256 cycles. Lanes return their
first credits only after the sweep, so no lane accepts a record while the
logic behind it is in reset.

Power
-----

M8 and M9 carry a mesh from bumps on a 50 um pitch, VDD and VSS alternating,
with none above the monitor keep-out. Partition supplies stop at M6 with
pins there, and the top joins them from M7. The 3% static drop at 1.25
times the load is 2.4% at the workload's load, shared as 1.8% for the top
(bumps to the partition pins and the top's cells) and 0.6% inside a
partition.

Functional load is the sustained workload at 8 records a cycle with ranking
running, with every macro counted at 3 mW. Shift load is a random-fill
shift, taken over one group's 2 ns slot. Each group slot loads a different
part of the grid, so the top's shift drop is analysed once for each of the
five slots with that slot's activity, and the worst is held to the limit.

The bench's ``shift_fill`` run fills every chain with random data and
prints the window of each slot, and each level's sign-off configuration
takes the shift load with ``-D load=shift`` (at the top also
``-D group=N``). The power check needs a whole cycle of a clock in its
window, and a partition has only its 10 ns group clock, so the partition's
slot is taken in a power mode of its own (``-D load=shift_slot``), in which
the same run with ``+shift_slot`` pulses the partition's clock every 2 ns.
That delivers one frame's switching in each 2 ns cycle. The top states each
partition at that slot load (75.30 mW) in slots 0 to 3 and at its leakage
in slot 4, and the top's macros at one access per slot in slot 4.

RTL freeze
----------

The RTL is frozen at commit d107ac9, the last change that placement called
for. Every later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, named in its commit.
