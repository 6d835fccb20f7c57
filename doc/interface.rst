Yaupon-PFR interface specification
==================================

Yaupon-PFR counts ECN-marked packets per source leaf and fabric path, ranks
each source's 64 paths by mark fraction and returns the eight best paths to
that source as a feedback message. It also stores the path lists that remote
leaves send and answers steering lookups against them. This document gives
every port, register and format of the top level ``pfr_top`` and of the
hardened partition ``pfr_part``, and the outcome wherever two requests meet
on one address or resource. Times are in cycles of ``core_clk`` unless a
section says otherwise. Cycle *t* is the interval that ends with rising edge
*t* of the clock, and a signal "sampled in cycle *t*" is the value it holds
just before that edge.

Top-level ports
---------------

All ports except ``scan_*``, ``scan_clk``, ``test_mode``, ``rst_n`` and
``axi_aresetn`` are synchronous to ``core_clk`` (AXI ports to ``axi_aclk``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1.35 GHz
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, asserted low, asynchronous to ``clk``
   * - ``rec_valid``
     - in
     - 8
     - west
     - One record on lane *i* in this cycle
   * - ``rec_data``
     - in
     - 512
     - west
     - Record of lane *i* in bits 64i+63 to 64i
   * - ``rec_credit``
     - out
     - 8
     - west
     - One credit returned to the sender of lane *i*
   * - ``rl_valid``
     - in
     - 1
     - east
     - A received list in this cycle
   * - ``rl_data``
     - in
     - 64
     - east
     - Received list
   * - ``fb_valid``
     - out
     - 1
     - east
     - A feedback message is offered
   * - ``fb_ready``
     - in
     - 1
     - east
     - The egress path takes the message
   * - ``fb_data``
     - out
     - 128
     - east
     - Feedback message
   * - ``steer_req_valid``
     - in
     - 1
     - south
     - Steering request
   * - ``steer_req_ready``
     - out
     - 1
     - south
     - The block takes the request
   * - ``steer_req_leaf``
     - in
     - 9
     - south
     - Destination leaf of the new flow
   * - ``steer_req_entropy``
     - in
     - 16
     - south
     - Flow entropy (a hash of the flow's header)
   * - ``steer_req_tag``
     - in
     - 8
     - south
     - Request tag, returned with the response
   * - ``steer_rsp_valid``
     - out
     - 1
     - south
     - Response in this cycle
   * - ``steer_rsp_path``
     - out
     - 6
     - south
     - Chosen path
   * - ``steer_rsp_hit``
     - out
     - 1
     - south
     - The path came from a stored list
   * - ``steer_rsp_tag``
     - out
     - 8
     - south
     - Tag of the request
   * - ``axi_aclk``
     - out
     - 1
     - north
     - Forwarded AXI clock, ``core_clk`` divided by two
   * - ``axi_aresetn``
     - in
     - 1
     - north
     - AXI reset, asserted low, asynchronous
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[7:0]``
     - in, out, in
     - 1, 1, 8
     - north
     - Write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - north
     - Write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - north
     - Write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[7:0]``
     - in, out, in
     - 1, 1, 8
     - north
     - Read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - north
     - Read data channel
   * - ``scan_clk``
     - in
     - 1
     - north
     - Test clock, 500 MHz, used only while ``test_mode`` is high
   * - ``test_mode``
     - in
     - 1
     - north
     - Static test mode select
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable, sampled as described under Test
   * - ``scan_in``
     - in
     - 40
     - north
     - Chain inputs; chain *k* belongs to shift group *k* div 8
   * - ``scan_out``
     - out
     - 40
     - north
     - Chain outputs

Record lanes
------------

Record format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``source``
     - Source leaf that sent the sampled packet, 0 to 511
   * - 14:9
     - ``path``
     - Fabric path that the packet took, 0 to 63
   * - 15
     - ``mark``
     - The packet carried an ECN mark
   * - 63:16
     - (unread)
     - Carried for the egress pipeline's own use. The block never reads these
       bits, and they stay unread inputs.

Credits
~~~~~~~

Each lane has an 8-entry lane buffer. A sender may present a record
(``rec_valid[i]`` high for one cycle) only while it holds a credit, and each
record spends one. Every cycle in which ``rec_credit[i]`` is high returns one
credit. The block returns a credit when a record leaves the lane buffer, so
a sender that holds all 8 credits and gets each one back as soon as it is
returned can send on every cycle.

A core reset (``rst_n`` low) clears the credit count of every sender: the
sender must drop all credits that it holds when ``rst_n`` is asserted, and
every credit returned after that until cycle C0 below, and wait for new
ones. Credits can still be returned in the four cycles after ``rst_n``
falls, and they belong to records that the reset discards. While the core domain is in reset and until the first
credit of a lane has been returned, the block ignores ``rec_valid`` of that
lane. After the reset sweep (see Resets) the block returns 8 credits on each
lane, one in each of 8 consecutive cycles, starting in the same cycle on all
lanes. Call that first cycle C0. A record presented in cycle C0 or later,
within the credits returned before it, is accepted.

A record presented without a credit is outside this specification; the
lane buffer drops it.

Counting
--------

Counter layout
~~~~~~~~~~~~~~

Partition *n* owns source leaves 128n to 128n+127, so ``source[8:7]`` selects
the partition and ``source[6:0]`` is the local source *s*. With B banks
(``NUM_BANKS``, 16 or 8) and E = 32/B entries to a word, the entry of local
source *s* and path *p* lives in bank p mod B, word 2s + p div 32, slot
(p div B) mod E. A slot holds ``marked`` in its low 16 bits and ``total`` in
its high 16 bits, and slot *k* occupies word bits 32k+31 to 32k.

Update rule
~~~~~~~~~~~

Every accepted record adds 1 to ``total`` and, if ``mark`` is set, 1 to
``marked`` of its entry, while the ``CTRL.count_en`` copy in the partition is
1. With ``count_en`` 0, records are accepted and credits returned, but
nothing is counted. Records of one cycle that hit the same word are merged
into one update that carries the sum of their increments for each slot of
that word.

If ``total`` plus its increment would exceed 65,535, the update writes
(marked + increment) div 2 and (total + increment) div 2 into that entry
instead. The halving applies to that entry only. ``marked`` never exceeds
``total``, and neither count wraps.

Without contention, a record presented in cycle *t* is read from its bank at
the edge that ends cycle t+7 and written at the edge that ends cycle t+9.

Bank port schedule
~~~~~~~~~~~~~~~~~~

Each bank is one single-port macro. An operation (an update or a ranker
read) reads its word at one edge X and writes the word back at edge X+2. A
read at edge X is therefore not allowed if a read took place at X-2. An
operation sees every operation whose read took place at an earlier edge,
because the block forwards the write that is still in flight. Operations on
one word are applied in the order of their reads, so an update and a ranker
read of the same word are never lost and never applied twice.

The ranker's reads have fixed edges (see Ranking). Updates of a bank take
the remaining edges in queue order. An update read cannot take edge X-2,
X-1, X, X+1, X+2 or X+3 around a ranker read pair at X and X+1. So a record
is counted in a ranking of its source if, without other traffic on its bank,
it was presented in cycle X-10 or earlier (records of one cycle that hit one
word form one update and count together), where X is the edge of the
ranker's first read of the record's bank in that window (word 2s at X, word
2s+1 at X+1), and is not counted there if it was presented in cycle X-9 or
later.

Each bank queues up to 16 updates (24 at 8 banks). Eight places take a
cycle's merged updates, and a plain queue of 8 behind them (16 at 8 banks)
takes one update a cycle from the places, while the bank reads the oldest
update of either. A cycle's merged updates move on only if every bank that
they address has room for all of its updates of that cycle in its places.
The partition buffers up to 8 cycles of records ahead of the merge and stops
the top's dispatch while 3 or more cycles of records wait there (see
Partition ports), which leaves room for every record still on its way. Lane buffers then fill and credits are withheld, so no accepted
record is lost.

Ranking
~~~~~~~

Each partition ranks one local source per window. A window is 16 cycles at
16 banks and 32 cycles at 8 banks. Windows take sources 0 to 127 in turn, a
pass being 128 windows, and run back to back from the end of the reset sweep
as long as the list output has room. The first read edge of window *w*
(pass w div 128, local source w mod 128) ends cycle C0 + 12 + 16w at 16 banks
and C0 + 28 + 32w at 8 banks, where C0 is the first credit cycle, so long as
no window has waited for list output room. A window that waits delays every
later window of that partition by the same number of cycles.

A window whose first read edge is W runs if ``CTRL.rank_en`` is 1 as in
force at edge W-6. Cleared in force 2 to 5 edges before W, it still lets the
window run and send its four lists. The window takes ``THRESH`` as in force
at edge W-1.

Within a window that starts with edge W, bank *b* reads word 2s at edge
W + 2(b div 2) and word 2s+1 at the next edge, at 16 banks. At 8 banks bank
*b* reads word 2s at edge W + 4b and word 2s+1 at the next edge. Each read
is followed by its write two edges later. The ranker uses the counts as read
(including every earlier update). The write holds the counts halved
(``marked`` div 2, ``total`` div 2) in a halving pass and the counts as read
in any other pass.

Passes are halving passes by the register ``WINDOW.passes`` (P). A down
counter is loaded with P at the end of the reset sweep. It is loaded again
when the last window of a pass in which it was 0 begins, and decremented when
the last window of every other pass begins, with P as in force at edge W-6
of that window. At 16 banks a value in force 22 or more edges before the
next pass's first read edge is therefore used, and a later one is not. A
pass halves when the counter is 0 at its start. With P = 0 (the default)
every pass halves.

A path is listable when ``total`` is at least max(1, ``THRESH.min_total``)
and its fraction *f* = floor(256 * marked / total) is at most
``THRESH.max_fraction``. A path with ``total`` 0 is never listable. Listable
paths are ordered by *f*, lowest first, and ties are broken by the tie order
(p - source) mod 64, lowest first, where *source* is the 9-bit leaf number.
The list holds the first min(8, listable paths) paths of that order.

Each list carries the low three bits of its pass number (passes counted from
0 after the reset sweep, wrapping).

Feedback messages
-----------------

A partition's list becomes one 128-bit message. The feedback builder takes
lists from the partitions in the order 0, 1, 2, 3 within each window and
queues the messages in a 256-entry queue. ``fb_valid`` stays high until
``fb_ready`` is high at a rising edge, and ``fb_data`` holds still meanwhile.
A message whose ``fb_ready`` is low is never dropped. When the queue is full
the builder takes no list, the partitions' list outputs fill and their
rankers wait between windows. Counting goes on meanwhile, and the overflow
rule keeps the counts from wrapping.

.. list-table:: Feedback message ``fb_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``leaf``
     - Source leaf whose list this is, the message's destination
   * - 12:9
     - ``length``
     - Number of listed paths, 0 to 8
   * - 15:13
     - ``pass``
     - Pass number, low three bits
   * - 63:16
     - ``path[0..7]``
     - Entry *i* in bits 16+6i+5 to 16+6i, best first; 0 beyond ``length``
   * - 111:64
     - ``fraction[0..7]``
     - Entry *i* in bits 64+6i+5 to 64+6i: f div 8 (0 to 32); 0 beyond
       ``length``
   * - 127:112
     - ``sequence``
     - Message count since the core reset, from 0, wrapping at 65,536

Received lists and steering
---------------------------

.. list-table:: Received list ``rl_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``leaf``
     - Remote leaf that sent the list
   * - 12:9
     - ``length``
     - Listed paths; a value above 8 is taken as 8
   * - 15:13
     - (unread)
     - The sender's pass number, which the block does not use
   * - 63:16
     - ``path[0..7]``
     - Entry *i* in bits 16+6i+5 to 16+6i

Lists of even leaves are stored in one macro and lists of odd leaves in the
other, at word ``leaf[8:1]``. ``rl_valid`` has no ready, and a received list
always wins its macro. A new list for a leaf replaces the old one.

A steering request is taken at a rising edge at which ``steer_req_valid``
and ``steer_req_ready`` are both high. Its response has
``steer_rsp_valid`` high for one cycle, in request order, with
``steer_rsp_tag`` equal to the request's tag. Let L be the stored length of
the leaf's list, taken as 8 if above 8. With L > 0 and ``CTRL.steer_en`` 1,
the response path is entry floor(entropy * L / 65,536) of the list and
``steer_rsp_hit`` is 1. Otherwise the path is ``entropy[5:0]`` and
``steer_rsp_hit`` is 0.

A request taken at edge *t* is answered in cycle t+6 (``steer_rsp_valid``
is high in the cycle that ends with edge t+6) unless it waits. A request
waits one cycle for each received list written to its macro while it stands
at the macro, and ``steer_req_ready`` is low while any request waits.
``steer_req_ready`` may also be low in the cycle after a request was taken
together with a list for the same macro. A lookup sees every list sampled
at or before the edge that took the request, and no list sampled after it.

Resets
------

Each reset is synchronized into its own domain by two flip-flops, and the
partitions receive the core reset as a synchronous, pipelined signal.

Core reset
~~~~~~~~~~

While ``rst_n`` is low and for a few cycles after it rises, every core
register is held in its reset state and the lanes ignore records.
``rec_credit``, ``fb_valid``, ``steer_req_ready`` and ``steer_rsp_valid`` are
low from the fifth cycle after the first cycle in which ``rst_n`` is low, and a
steering request still in flight when the reset acts gets no response. After
the reset each partition writes zero into all 256 words of its 16 banks, and
the top writes an empty list (length 0) into all 256 words of both list
macros. This reset sweep takes 256 cycles. Received lists are discarded
until it ends, and ``steer_req_ready`` rises when it ends, so the first rise
of ``steer_req_ready`` after a core reset marks the cycle from which
received lists are stored. The first credits follow (cycle C0), and a credit returned in cycle *t*
can be spent from cycle t+1.

A core reset alone leaves the AXI domain running: the register file keeps
its values and takes transfers throughout. ``STATUS`` reads show the sweep
bits low until the sweep ends, and ``MSG_COUNT`` reads 0 from the reset
until the first message. Messages still in the queue are lost.

AXI reset
~~~~~~~~~

From the sixth cycle after the first cycle in which ``axi_aresetn`` is low
until two ``axi_aclk`` edges after it rises, ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low, so no transfer is
taken and no response is given. An AXI reset alone returns ``CTRL``,
``WINDOW`` and ``THRESH`` to their defaults; ``STATUS`` and ``MSG_COUNT``
keep showing the core's state. The core keeps counting, with the defaults in
force as after a write (see Register file) from the edge at which the
registers return to them.

``axi_aclk`` runs whenever at least one of the two resets is high. When both
are low it stops low, with its last rising edge at most three core edges
after the first edge at which both are low, and it restarts with a rising
edge on the third core edge after the first edge at which either is high.

At power-up both resets must be low together for at least 8 core cycles.
After that, a reset of ``rst_n`` takes effect when ``rst_n`` is low at one
rising edge of ``clk``, so one core cycle is enough, and the block goes
through the whole core reset and sweep. ``axi_aresetn`` must be low for at
least 6 core cycles (three ``axi_aclk`` periods); a shorter pulse may leave a
pending ``axi_bvalid`` or ``axi_rvalid``, or a ready, high at the first
``axi_aclk`` edge after it rises.

Register file
-------------

The register file is an AXI4-Lite slave on ``axi_aclk``. Addresses are byte
addresses of 32-bit registers. A write needs ``axi_awvalid`` and
``axi_wvalid`` together; ``axi_awready`` and ``axi_wready`` then rise
together for one cycle, and ``axi_bvalid`` follows one cycle later and
stays until ``axi_bready``. A read raises ``axi_arready`` for one cycle and
``axi_rvalid`` one cycle later, until ``axi_rready``. Only one transfer of
each kind is in flight. Byte strobes apply to writable bits. A write to an
unmapped or read-only address changes nothing and answers SLVERR (2'b10); a
read of an unmapped address answers SLVERR with data 0. An address that is
not a multiple of 4 is unmapped. Bits outside the named fields read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Default
     - Function
   * - 0x00
     - ``CTRL``
     - 0 ``count_en``, 1 ``rank_en``, 2 ``steer_en``
     - RW
     - 3'b111
     - Counting, ranking and steering by lists
   * - 0x04
     - ``WINDOW``
     - 3:0 ``passes``
     - RW
     - 0
     - Passes between halving passes
   * - 0x08
     - ``THRESH``
     - 8:0 ``max_fraction``, 31:16 ``min_total``
     - RW
     - 256, 1
     - Listable path limits
   * - 0x0C
     - ``STATUS``
     - 3:0 partition sweep done, 7:4 partition overflow seen, 8 list
       store sweep done
     - RO
     - 0
     - Core status, cleared by the core reset
   * - 0x10
     - ``MSG_COUNT``
     - 15:0
     - RO
     - 0
     - Messages sent since the core reset

With ``rank_en`` 0 the rankers finish the window in progress and then stop
before the next one, and neither read nor halve. Clearing and setting it
again restarts them at the next window in turn, so the schedule of
the Ranking section no longer holds after such a change.

A write changes the register at the ``axi_aclk`` edge that completes its
handshake. The top copies every register onto the core clock next to each
partition, and the partition registers its copy once more before use, so
the new value is in force in the partitions from the third core edge after
that edge. Records counted before then use the old value, and a record in
flight at that time may see either. A window takes its settings at the edges
given in the Ranking section. ``CTRL.steer_en`` is in force in the steering
lookup from the second core edge after the write. A lookup taken before then
and answered after it may use either value; one taken from then on uses the
new value.

A read returns the value held just before the edge of its ``axi_arready``
handshake, so a write completed at that edge is not seen.
A status change that a partition or the list store makes at core edge *e*
shows in ``STATUS`` from core edge e+2. A message taken at core edge *t*
(``fb_valid`` and ``fb_ready`` high) is counted in ``MSG_COUNT`` from core
edge t+2.

Partition ports
---------------

Every partition port is synchronous to the partition's ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, or the group's shift clock in test
   * - ``rst``
     - in
     - 1
     - Synchronous reset, asserted high
   * - ``rec_valid``
     - in
     - 8
     - Record on lane slot *i*
   * - ``rec_source``
     - in
     - 56
     - Local source (7 bits) of slot *i*
   * - ``rec_path``
     - in
     - 48
     - Path (6 bits) of slot *i*
   * - ``rec_mark``
     - in
     - 8
     - Mark of slot *i*
   * - ``rec_stop``
     - out
     - 1
     - Three or more cycles of records wait in the input buffer
   * - ``list_valid``
     - out
     - 1
     - A list is offered
   * - ``list_ready``
     - in
     - 1
     - The top takes the list
   * - ``list_source``
     - out
     - 7
     - Local source of the list
   * - ``list_length``
     - out
     - 4
     - Listed paths, 0 to 8
   * - ``list_pass``
     - out
     - 3
     - Pass number, low three bits
   * - ``list_path``
     - out
     - 48
     - Entry *i* in bits 6i+5 to 6i
   * - ``list_fraction``
     - out
     - 48
     - Entry *i*'s f div 8 in bits 6i+5 to 6i
   * - ``cfg_count_en``, ``cfg_rank_en``
     - in
     - 1, 1
     - Copies of ``CTRL``
   * - ``cfg_passes``
     - in
     - 4
     - Copy of ``WINDOW.passes``
   * - ``cfg_max_fraction``, ``cfg_min_total``
     - in
     - 9, 16
     - Copies of ``THRESH``
   * - ``stat_sweep_done``
     - out
     - 1
     - The reset sweep has ended
   * - ``stat_overflow``
     - out
     - 1
     - An overflow halving has taken place since the reset
   * - ``scan_en``
     - in
     - 1
     - Internal scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Chain inputs and outputs of the group

After ``rec_stop`` is seen high at a rising edge, the top sends records in at
most 3 more cycles. ``list_valid`` stays high with the list unchanged until
``list_ready`` is high at a rising edge. ``stat_sweep_done`` rises in the
cycle in which the partition's first window could begin, and the partition's
first window begins 16 cycles (32 at 8 banks) after that.

Test
----

``test_mode`` high selects test. The stagger ring, a one-hot ring of five
flip-flops on ``scan_clk``, is held cleared while ``test_mode`` is low, as is
the sampled scan enable, so group 0 takes the first ``scan_clk`` pulse after
``test_mode`` rises. The ring gives
shift group *g* (``u_partg`` for g = 0 to 3 and the top's own logic for
g = 4) one ``scan_clk`` pulse in five, group *g* two nanoseconds after group
g-1. The internal scan enable is ``test_mode`` and the sampled scan enable
together. It drives every scan flip-flop, the test enable of every clock
gate and the select of each group's clock multiplexer, which passes the
group's shift pulses while it is high and the core clock otherwise.

The sampled scan enable is loaded from ``scan_en`` at the falling edge of
``scan_clk`` that ends group 4's pulse, once in every five ``scan_clk``
cycles, so it changes while every group clock is low, and group 0 takes the
first pulse under the new value. Every group therefore takes the same number
of pulses under each value. ``scan_en`` must be stable from 4 ns after the
rising edge of group 0's pulse until the falling edge that ends group 4's
pulse, 9 ns after it. In shift, ``axi_aclk`` carries group 4's pulses while
the sampled scan enable is high, because the AXI clock gate's test enable is
the internal scan enable.

A shift, capture and shift sequence runs as follows. With ``clk`` stopped
low, ``test_mode`` high and ``scan_en`` high, ``scan_clk`` runs and the
groups shift. ``scan_en`` is then lowered. Once the sampled enable has
fallen, the tester gives the capture pulses on ``clk`` while ``scan_clk`` is
stopped low, stops ``clk`` low again, raises ``scan_en`` and restarts
``scan_clk``. Chain *k* of group *g* runs from ``scan_in[8g+k']`` to
``scan_out[8g+k']`` with k' = k. Scan flip-flops invert along the chain
where the kit's scan cell has only an inverted output, and the chain
definitions give the inversion of each stage.

Memory macro behaviour
----------------------

Every macro is the kit's ``fakeram_256x64``, except that the counter banks
use ``fakeram_256x128`` at 8 banks. The project's model of each, which every
simulation and sign-off configuration uses, behaves as follows. At a rising
edge with ``ce_in`` high and ``we_in`` high, the word at ``addr_in`` is
replaced by ``wd_in`` and ``rd_out`` shows the word's old contents. With
``ce_in`` high and ``we_in`` low, ``rd_out`` shows the word. With ``ce_in``
low, the memory and ``rd_out`` keep their values. An unknown ``ce_in``,
``we_in`` or address with ``ce_in`` high makes the whole memory unknown.
The block reads ``rd_out`` only in the cycle after a read.
