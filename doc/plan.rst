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
     - 32,000 of its own
   * - Partition
     - ``pfr_part``
     - ``u_part0`` to ``u_part3``
     - 70,000 each

The partition is hardened once and placed four times. ``u_partN`` owns
source leaves 128N to 128N+127.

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
     - Moves merged updates into per-bank queues of 8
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
updates a window (0.375 a cycle), three times its average load. The
8-update queue absorbs bursts, and when one bank is flooded (every lane on
one bank of one partition) the partition stops dispatch and the lane
credits throttle the senders.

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
group within one flip-flop. The stagger ring, the sampled scan enable and
the first stage of each reset synchronizer are the only flip-flops outside
the chains. The ring and the sampled enable run on ``scan_clk`` and must not
shift themselves. A synchronizer's first stage must not end a chain, where
it would look like a crossing.

Because the stagger puts 2 ns between neighbouring groups, every path from
one group to another has at least 2 ns of setup and 2 ns of hold margin in
shift, less the clock skew between the groups.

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
