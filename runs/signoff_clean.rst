Clean sign-off runs
===================

``make signoff`` builds both levels from an empty ``build/`` and runs every
sign-off run and project check of the design (README, Building and testing).
It was run twice on fresh clones of the repository, each with its own empty
build folder. Before them, ``--only lock,placement,goals`` (with the bench at
the top) on route-6 passed at both levels with the locked die-area goals
(run lock-goals-1: 30,053.3 um2 against 30,054, 155,127.3 um2 against
155,130).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Result
   * - signoff-clean-1
     - ac63faa
     - ``make signoff``
     - 2 h 2 min
     - both levels SIGNOFF PASS; 19 steps passed, 4 failed, 1 open
   * - signoff-clean-2
     - c54b0c1
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``
     - 2 h 52 min, the release runs included
     - both levels SIGNOFF PASS; 24 steps passed, 0 failed, 1 open
   * - signoff-clean-3
     - de97b4a
     - ``make signoff SIGNOFF_RELEASE=1``
     - stopped after 20 min
     - the partition's whole run failed when a compile of its gate-level
       bench ran out of memory
   * - signoff-clean-4
     - ba64964
     - ``make signoff SIGNOFF_RELEASE=1``
     - stopped after 1 h 29 min, in the top's release run
     - partition SIGNOFF PASS (30 checks), top SIGNOFF FAIL on ``rebuilt``
       and ``record``; every other step passed
   * - signoff-clean-5
     - 44ff9f3
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``
     - 1 h 44 min, the release runs included
     - both levels SIGNOFF PASS, whole and under the release bars;
       27 steps passed, 0 failed, 0 open

signoff-clean-1 rebuilt both GDS files byte for byte as route-6 had them
(partition ``4b15dbbb``, top ``f4db7bde``). Its four failures were steps of
the new target, each fixed before signoff-clean-2: the chain view and the
pictures had no make rule yet (``views-top``, ``pictures``, ``views``), and
the slot bound looked for the bench's slot among the frame run's figures,
which a run of the power and drop checks alone does not record; it now reads
the bench's own lines in that run's log.

signoff-clean-2 is the run of release 1.0. It records its figures in
``runs/signoff.csv`` (``--record``), since the new bench run and the top's
partition load of 132.13 mW move them, and adds the release runs of both
levels.

Summary of signoff-clean-2
--------------------------

From ``build/signoff_clean/summary.txt``::

    PASS flow-part                    313 s
    PASS views-part                   3 s
    PASS flow-top                     642 s
    PASS views-top                    10 s
    PASS signoff-part                 2779 s
    PASS part-shift                   1758 s
    OPEN shift_slot_pfr_part          1000 s; pending: tool: sign-off's power check takes no window shorter than o
    PASS shift_slot_pfr_part_bound    0 s
    PASS flow-results                 0 s
    PASS xprop-netlist                7 s
    PASS shift-sim                    28 s
    PASS flat-timing                  940 s
    PASS shift-hold                   928 s
    PASS targets                      1 s
    PASS floorplan-check              6 s
    PASS bump-sources                 4 s
    PASS equivalence                  30 s
    PASS signoff-top                  3116 s
    PASS top-shift-g0                 724 s
    PASS top-shift-g1                 718 s
    PASS top-shift-g2                 631 s
    PASS top-shift-g3                 739 s
    PASS top-shift-g4                 743 s
    PASS pictures                     43 s
    PASS views                        6 s
    signoff: 24 passed, 0 failed, 1 open in signoff/pending

Verdict lines of the whole runs::

    SIGNOFF PASS pfr_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pfr_top: 30 passed; not applicable: frozen, antenna, faults, record

Release runs::

    INFO release-part  PASS 4224 s
    SIGNOFF PASS pfr_part: 30 passed; not applicable: frozen, antenna, levels, faults
    INFO release-top   PASS 2732 s
    SIGNOFF PASS pfr_top: 31 passed; not applicable: frozen, antenna, faults

The release bars read no row of the project's own key in ``signoff/pending``,
so both release runs pass, the partition's too, although its slot drop is not
signed off by the command. The project keeps the release open on the row
``shift_slot_pfr_part``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Functional setup at SS
     - +16.5 ps, bank 11's read data into ``port_wdata[46]``
     - +25.9 ps, ``scan_in[23]`` into ``u_part2/scan_in[7]``
   * - Worst functional setup from a functional port, at SS
     - see above
     - +33.8 ps, ``rec_data[138]`` into lane 2's input register
   * - Worst functional setup from a register or macro, at SS
     - see above
     - +68.5 ps, the even list macro into ``u_list_store.s2_snap_q[31]``
   * - Shift setup at SS
     - +79.9 ps, ``scan_en`` into a bank queue's clock gate
     - +73.1 ps, the sampled scan enable into ``u_part0/scan_en``
   * - Functional setup at FF
     - +198.2 ps
     - +186.3 ps
   * - Hold at FF, both modes
     - +9.4 ps
     - +8.5 ps, within group 4 in shift
   * - Hold at SS
     - +14.9 ps
     - +34.8 ps
   * - Power under the workload at TT
     - 132.13 mW
     - 570.15 mW, the partitions included
   * - Static drop under the workload
     - 0.385% VDD, 0.419% VSS (0.6%)
     - 1.677% VDD, 1.238% VSS (1.8%)
   * - Clock pin slew at TT
     - 35.6 ps
     - 31.0 ps
   * - Cells
     - 49,096 synthesized, 58,747 placed
     - 12,453 synthesized, 19,370 placed, 208,662 over both levels
   * - Die area
     - 30,053.3 um2 (goal 30,054)
     - 155,127.3 um2 (goal 155,130)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 30 of 30, 16 of 20
     - 28 of 30, 19 of 20

Shift power and drop (``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - Variant
     - Power
     - Drop (limit)
   * - ``pfr_part -D load=shift``, group 0's frame
     - 15.35 mW
     - 0.032% VDD, 0.035% VSS (0.6%)
   * - ``pfr_part -D load=shift_slot``, group 0's slot
     - refused: "the workload's window, 13245.5 to 13247.5 ns, holds no whole cycle"
     - refused
   * - slot bound from the frame (``scripts/shift_slot_pfr_part.py``)
     - at most 68.1 mW
     - at most 0.174% (0.6%)
   * - ``pfr_top -D load=shift -D group=N``, N from 0 to 3
     - 274.67 to 274.68 mW
     - 0.697% VDD, 0.626% VSS (1.8%)
   * - ``pfr_top -D load=shift -D group=4``
     - 28.18 mW
     - 0.586% VDD, 0.435% VSS (1.8%)

The top's slots 0 to 3 count each partition at 68.5 mW, five times the
dynamic power of an earlier frame run plus leakage, which lies above this
run's bound of 68.1 mW. They count all four partitions at that load at once,
although only one partition pulses in a slot, so the four slots give one
figure that bounds each of them.

The project's own checks all passed: the flow's router violations and slack
(partition +8.9 ps setup at SS and +9.4 ps hold at FF, top +35.9 and +15.1
ps), the four-state reset check on both final netlists, the staggered shift
simulation (66,124 scan outputs over 3,881 shifts a group, no mismatch),
flat timing (func +9.4 ps setup at SS and +3.5 ps hold at FF, shift +72.1
and +9.4 ps), the shift-mode hold report (``shift_hold.rst``), the targets
(SLVT 9.5% and 9.8%, hold buffers 3.4% and 4.2%, chain spread 1 flop, group
skew 48.9 and 44.5 ps, core skew across the hierarchy 101.2 ps), the
floorplan check, the bump sources and equivalence (1,779 and 1,166 points).

Weaknesses
----------

These pass their checks and stay listed. Flat hold at FF has +3.5 ps, on
``rec_data[67]`` into lane 1, against a port budget taken from the mean
arrival over every register of the hierarchy. The top's functional setup
margin lies on a scan port that the tester holds static in functional mode
(``doc/constraints.rst``). The mutant survivors are in
``mutant_survivors.rst``. The power and drop figures rest on the typical-only
macro model at 3 mW an access (``doc/integration.rst``). Sign-off extracts
one set of parasitics for its three corners, so the hand-off set holds one
SPEF a level.

Release 1.0.1
-------------

Release 1.0.1 takes the partition's shift slot by sign-off itself and times
group 4's clock select (``shift_slot.rst``, ``shift_hold.rst``). Three clean
runs were started for it, each on a fresh clone with an empty build.

signoff-clean-3 ran four steps side by side. While the partition's whole
run compiled its gate-level bench, two shift variants and four flat timing
sessions ran beside it, and a compile was killed for lack of memory (47 GB),
so that run failed. ``make signoff`` now runs three steps side by side.

signoff-clean-4 passed every step but the top's whole run, which failed two
checks. The committed chain view differed from the built one in its header
alone, which holds the checksum of the top's shift constraints, and the top's
exception counts had moved with group 4's multicycle (exceptions 16 to 18,
excepted endpoints 15 to 16, multicycles 10 to 9). The chain view was
renewed, and signoff-clean-5 records its figures (``--record``).

signoff-clean-5 is the run of release 1.0.1. It rebuilt both GDS files byte
for byte as release 1.0 has them (partition ``4b15dbbb``, top
``f4db7bde``). From ``build/signoff_clean/summary.txt``, without the
variants' check lists and the cross-check's lines (given in
``shift_slot.rst``)::

    PASS flow-part                    169 s
    PASS views-part                   0 s
    PASS flow-top                     339 s
    PASS views-top                    4 s
    PASS signoff-part                 1682 s
                                      SIGNOFF PASS pfr_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS part-shift                   1116 s
                                      15.35 mW, drop 0.035%
    PASS shift_slot_pfr_part          1050 s
                                      67.55 mW, drop 0.171%
    PASS shift_slot_load              0 s
    PASS flow-results                 0 s
    PASS xprop-netlist                3 s
    PASS shift-sim                    19 s
    PASS flat-timing                  487 s
    PASS shift-hold                   609 s
    PASS targets                      0 s
    PASS floorplan-check              2 s
    PASS bump-sources                 2 s
    PASS equivalence                  19 s
    PASS signoff-top                  1627 s
                                      SIGNOFF PASS pfr_top: 30 passed; not applicable: frozen, antenna, faults, record
    PASS top-shift-g0                 503 s
                                      270.87 mW, drop 0.687%
    PASS top-shift-g1                 444 s
                                      270.87 mW, drop 0.687%
    PASS top-shift-g2                 432 s
                                      270.88 mW, drop 0.687%
    PASS top-shift-g3                 434 s
                                      270.87 mW, drop 0.687%
    PASS top-shift-g4                 460 s
                                      28.18 mW, drop 0.586%
    PASS pictures                     27 s
    PASS views                        1 s
    PASS release-part                 2339 s
                                      SIGNOFF PASS pfr_part: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS release-top                  1639 s
                                      SIGNOFF PASS pfr_top: 31 passed; not applicable: frozen, antenna, faults
    signoff: 27 passed, 0 failed, 0 open in signoff/pending

The whole runs' figures are those of signoff-clean-2 above, but for the
exception counts. The shift variants gave:

.. list-table::
   :header-rows: 1

   * - Variant
     - Power
     - Drop (limit)
   * - ``pfr_part -D load=shift``, group 0's frame
     - 15.35 mW
     - 0.032% VDD, 0.035% VSS (0.6%)
   * - ``pfr_part -D load=shift_slot``, group 0's slot
     - 67.55 mW
     - 0.157% VDD, 0.171% VSS (0.6%)
   * - ``pfr_top -D load=shift -D group=N``, N from 0 to 3
     - 270.87 to 270.88 mW
     - 0.687% VDD, 0.617% VSS (1.8%)
   * - ``pfr_top -D load=shift -D group=4``
     - 28.18 mW
     - 0.586% VDD, 0.435% VSS (1.8%)

Flat timing judged group 4's select at +230.1 ps at FF and +413.8 ps at SS,
and every other project check gave the figures of signoff-clean-2. The
partition's shift drop map in ``pictures/`` is drawn from the slot run by
``make ir-maps`` at commit 2ef0d24 on the build of signoff-clean-5, after
the run, and the top's map of slot 3 from that run's pictures step.

Release 1.1
-----------

Release 1.1 adds spare cells to both bases and a metal-only ECO stage
(``spares.rst``, ``eco_rehearsal.rst``). The whole runs record-part-1 and
record-top-1 wrote ``runs/signoff.csv`` on the new layouts with ``--record``
(both SIGNOFF PASS), and signoff-clean-6 then ran on a fresh clone of commit
644a762 with an empty build, ``make signoff SIGNOFF_RELEASE=1``, without
``--record``, so that its record checks compared (34 items in the
partition, 37 at the top, all within 2%). It took 1 h 45 min, from 06:12 to
07:57, and rebuilt both GDS files byte for byte as the working build that
the record runs and the rehearsals used (partition ``c6973f21``, top
``01e71a9f``). From ``build/signoff_clean/summary.txt``, without the
variants' check lists and the cross-check's lines::

    PASS flow-part                    169 s
    PASS views-part                   1 s
    PASS flow-top                     343 s
    PASS views-top                    4 s
    PASS signoff-part                 1635 s
                                      SIGNOFF PASS pfr_part: 30 passed; not applicable: frozen, antenna, levels, faults
                                      func setup +0.0156 ns at SS, shift setup +0.0741 ns at SS, hold +0.0095 ns, 132.70 mW, drop 0.306%, die 30053 um2
    PASS part-shift                   1095 s
                                      15.44 mW, drop 0.031%
    PASS shift_slot_pfr_part          1004 s
                                      67.96 mW, drop 0.149%
    PASS shift_slot_load              0 s
    PASS flow-results                 0 s
    PASS xprop-netlist                2 s
    PASS shift-sim                    15 s
    PASS flat-timing                  545 s
    PASS shift-hold                   609 s
    PASS targets                      1 s
    PASS floorplan-check              2 s
    PASS bump-sources                 1 s
    PASS equivalence                  20 s
    PASS spare-reach                  6 s
    PASS eco-rehearsal                143 s
    PASS signoff-top                  1539 s
                                      SIGNOFF PASS pfr_top: 31 passed; not applicable: frozen, antenna, faults
                                      func setup +0.0452 ns at SS, shift setup +0.0653 ns at SS, hold +0.0073 ns, 572.56 mW, drop 1.679%, die 155127 um2
    PASS top-shift-g0                 432 s
                                      270.88 mW, drop 0.687%
    PASS top-shift-g1                 450 s
                                      270.88 mW, drop 0.687%
    PASS top-shift-g2                 420 s
                                      270.88 mW, drop 0.687%
    PASS top-shift-g3                 426 s
                                      270.88 mW, drop 0.687%
    PASS top-shift-g4                 445 s
                                      28.29 mW, drop 0.570%
    PASS pictures                     36 s
    PASS views                        2 s
    PASS release-part                 2296 s
                                      SIGNOFF PASS pfr_part: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS release-top                  1538 s
                                      SIGNOFF PASS pfr_top: 31 passed; not applicable: frozen, antenna, faults
    signoff: 29 passed, 0 failed, 0 open in signoff/pending

The shift-slot cross-check printed "slot run: 67.96 mW, drop 0.149% over
2 ns" and accepted the top's slot files at 67.55 mW a partition ("-0.6% from
the slot run"). The spare maps in ``runs/pictures`` were drawn after the run
from its build by ``make spare-maps`` (commit eebc3a3), which the run's
commit did not yet have.


Repaired RTL
------------

The RTL repair of ``rtl_repair.rst`` laid both levels out again. Three clean
runs of ``make signoff SIGNOFF_ARGS=--record`` started on fresh clones with
empty builds. signoff-clean-7 (8c9046e) and signoff-clean-8 (82fa593) were
stopped, the first after the layouts because the committed views no longer
matched, the second when the partition's electrical check failed on three
port buffers. signoff-clean-9 ran on commit 4c6d647 from 00:26.

The partition's whole run ended in SIGNOFF FAIL, 28 passed, with gate-level
simulation failing every run of the bench from the random starts and from
all ones::

    fail synth/test=workload: fails from seed1, seed3, ones: %Error: pfr_regfile.sv:99:
      Assertion failed in pfr_tb.dut.u_regfile.handshake_hold_check: 'assert' failed.

The assertion fired at 2 ns, before the synchronizers had flushed the clock
unit's random power-up state. Commit 7f76634 starts it after four cycles of
AXI reset. Both levels synthesize to the same netlists as at 4c6d647, so the
layouts of signoff-clean-9 are those of 7f76634. Gate-level simulation alone
(``--only gatesim``) at 7f76634 on the build of signoff-clean-9:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Result
   * - ``pfr_top``
     - gatesim-top-1
     - PASS, 24 of 24 items, 553 s
   * - ``pfr_part``
     - gatesim-part-1
     - PASS, 24 of 24 items, 1206 s
   * - ``pfr_part``
     - whole-part-1, the whole run with ``--record``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels,
       faults, record

Figures of the partition's whole run in signoff-clean-9: functional setup
+33.3 ps and shift setup +91.9 ps at SS, hold +9.0 ps at FF, 136.81 mW and
0.320% drop under the workload, 56,426 cells synthesized and 67,852 placed,
clock pin slew 30.8 ps at TT, mutants 30 of 30 and 16 of 20, lines and
branches 100%. Its record wrote 32 figures to ``runs/signoff.csv``. The
variants and the project's checks of the same run:

From ``build/signoff_clean/summary.txt``, without the variants' verdict
lines and the cross-check's file lines (2 h 3 min, 00:26 to 02:29)::

    PASS flow-part                    352 s
    PASS views-part                   4 s
    PASS flow-top                     671 s
    PASS views-top                    13 s
    FAIL signoff-part                 3409 s
                                      SIGNOFF FAIL pfr_part (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, levels, faults, record
                                      func setup +0.0333 ns at SS, shift setup +0.0919 ns at SS, hold +0.0090 ns, 136.81 mW, drop 0.320%, die 30053 um2
    PASS part-shift                   1977 s
                                      16.99 mW, drop 0.031%
    PASS shift_slot_pfr_part          2210 s
                                      75.31 mW, drop 0.156%
    PASS shift_slot_load              0 s
                                      frame run: 16.99 mW (2.20 mW leakage), drop 0.031% over 10 ns
                                      PASS shift_slot_load
    PASS flow-results                 0 s
    PASS xprop-netlist                7 s
    PASS shift-sim                    32 s
    PASS flat-timing                  1444 s
    PASS shift-hold                   1500 s
    FAIL targets                      1 s
    FAIL floorplan-check              8 s
    PASS bump-sources                 6 s
    PASS equivalence                  43 s
    FAIL spare-reach                  10 s
    FAIL signoff-top                  3250 s
                                      SIGNOFF FAIL pfr_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record
                                      func setup +0.0255 ns at SS, shift setup +0.1265 ns at SS, hold +0.0077 ns, 589.63 mW, drop 1.683%, die 155127 um2
    PASS top-shift-g0                 789 s
                                      301.90 mW, drop 0.766%
    PASS top-shift-g1                 809 s
                                      301.94 mW, drop 0.766%
    PASS top-shift-g2                 844 s
                                      301.90 mW, drop 0.766%
    PASS top-shift-g3                 827 s
                                      301.92 mW, drop 0.766%
    PASS top-shift-g4                 855 s
                                      28.12 mW, drop 0.561%
    PASS pictures                     32 s
    PASS views                        5 s
    signoff: 21 passed, 5 failed, 0 open in signoff/pending

The runs rewrote ``runs/signoff.csv`` (32 figures of the partition, 35 of
the top); it is committed as the record of the current layouts, which the
assertion fix of 7f76634 leaves as they are. The targets, floorplan and
spare checks failed as ``signoff/pending`` lists. The spare step stopped at
the partition, so the top's spare reach was not measured in this run.

Layouts after the repair
~~~~~~~~~~~~~~~~~~~~~~~~

Three changes of the flow answered the project checks that signoff-clean-9
failed (``rtl_repair.rst``, flow-repair-6 and flow-repair-7). Spare cells are
fixed once placement has legalized them, since the clock stage's repairs had
carried clusters up to 15 um from their tiles. The top's shift sessions keep
the 15 ps hold margin and repair only the scan inputs into the partitions
with 15 ps more, where the 30 ps margin on every shift path had put 3,358
hold buffers in the clock stage alone. The partition's ECO stage repairs
setup on routes to the 5 ps margin, since the held spares had left the
ranker's divider paths at +3.2 ps in the flow. The views, the top's power
loads of the partition and ``signoff/pending`` were renewed from those
layouts (commit 9bf429f), and the bench's ``queue_full`` run now catches
mutant 93 (commit cde00a8).

signoff-clean-10 ran ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
of 9bf429f with an empty build, from 04:53 to 06:50 (1 h 57 min). From
``build/signoff_clean/summary.txt``, without the variants' verdict lines::

    PASS flow-part                    405 s
    PASS views-part                   3 s
    PASS flow-top                     745 s
    PASS views-top                    13 s
    PASS signoff-part                 3366 s
                                      SIGNOFF PASS pfr_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
                                      func setup +0.0173 ns at SS, shift setup +0.0582 ns at SS, hold +0.0089 ns, 136.94 mW, drop 0.307%, die 30053 um2
    PASS part-shift                   2075 s
                                      17.03 mW, drop 0.028%
    PASS shift_slot_pfr_part          1774 s
                                      75.52 mW, drop 0.133%
    PASS shift_slot_load              0 s
                                      frame run: 17.03 mW (2.20 mW leakage), drop 0.028% over 10 ns
                                      slot run: 75.52 mW, drop 0.133% over 2 ns
                                      bound from the frame: 76.36 mW, 0.138%; the slot run is -1.1% and -3.3% from it
                                      PASS shift_slot_load
    PASS flow-results                 1 s
    PASS xprop-netlist                9 s
    PASS shift-sim                    37 s
    PASS flat-timing                  1106 s
    PASS shift-hold                   1372 s
    PASS targets                      1 s
    OPEN floorplan-check              10 s; pending: pfr_part starting utilization 69.5% in signoff-clean-9 (cells 9,651 um2 with the scan flip-flops, ma
    PASS bump-sources                 4 s
    PASS equivalence                  39 s
    PASS spare-reach                  14 s
    PASS signoff-top                  3158 s
                                      SIGNOFF PASS pfr_top: 30 passed; not applicable: frozen, antenna, faults, record
                                      func setup +0.0209 ns at SS, shift setup +0.0591 ns at SS, hold +0.0135 ns, 590.10 mW, drop 1.682%, die 155127 um2
    PASS top-shift-g0                 776 s
                                      302.75 mW, drop 0.768%
    PASS top-shift-g1                 747 s
                                      302.80 mW, drop 0.768%
    PASS top-shift-g2                 805 s
                                      302.76 mW, drop 0.768%
    PASS top-shift-g3                 796 s
                                      302.78 mW, drop 0.768%
    PASS top-shift-g4                 802 s
                                      27.74 mW, drop 0.558%
    PASS pictures                     31 s
    PASS views                        5 s
    signoff: 25 passed, 0 failed, 1 open in signoff/pending

The floorplan check failed on the partition alone::

    FAIL: starting utilization 69.50% (cells 9651 um2, macros 11236 um2, placeable 30053 um2), target 63.0% within 1.0
    pass: starting utilization 63.97% (cells 2122 um2, macros 2809 um2, placeable 7708 um2), target 64.0% within 1.0

The die area goal of the locked limits (30,054 um2, the outline that 63%
gave at RTL freeze) and the requirements' 63% cannot both hold with the
repaired RTL: 63% needs a core of about 33,200 um2, or about 1,650 um2 fewer
cells for 64%. The row stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-clean-9
     - signoff-clean-10
   * - Partition functional setup at SS, hold at FF
     - +33.3 ps, +9.0 ps
     - +17.3 ps, +8.9 ps
   * - Top functional setup at SS, hold at FF
     - +25.5 ps, +7.7 ps
     - +20.9 ps, +13.5 ps
   * - Flat functional setup at SS, hold at FF
     - +28.7 ps, +9.1 ps
     - +12.8 ps, +9.0 ps
   * - Top hold buffers, share of cell area
     - 10.8%
     - 3.3%
   * - Cells placed, partition and top
     - 67,852 and 22,629
     - 68,172 and 19,719
   * - Farthest site from a spare, partition and top
     - 35.7 um, not measured
     - 28.7 um, 57.1 um
   * - Partition and top power and drop
     - 136.81 mW 0.320%, 589.63 mW 1.683%
     - 136.94 mW 0.307%, 590.10 mW 1.682%
   * - Partition mutants, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 17 of 20

Both whole runs rewrote ``runs/signoff.csv`` (32 figures of the partition,
35 of the top), which is committed as the record of the current layouts.
The top's slot 4 counts each partition at 2.19 mW of leakage against the
2.20 mW of this run's partition shift run, a difference of 0.01 mW that no
check compares.

Partition outline at 63%
~~~~~~~~~~~~~~~~~~~~~~~~

The partition outline was derived again from the current netlist at 63%
starting utilization, and both levels were laid out again (``outline.rst``,
flow-outline-1). The top's power variants count the partition's power runs
on that layout (commit 99a4445), and the floorplan-check row left
``signoff/pending``.

signoff-clean-11 ran ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
of 99a4445 with an empty build, from 09:51 to 11:54 (2 h 3 min). Every step
passed except the top's whole run, which failed gate-level simulation in one
run::

    FAIL  gatesim      23 of 24 items passed, 1053 s
            fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 478: AXI port active 10 cycles into the AXI reset: axi_awready 1 axi_wready 1 axi_arready 1 axi_bvalid 0 axi_rvalid 1, ...
    SIGNOFF FAIL pfr_top (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, faults, record

The fault was the bench's. The scan run clocks its six capture cycles by
hand (nine core edges) while the cycle engine is off, so the cycle number
that the bench took as the start of the AXI reset lagged the core edges by
nine. The check, which allows 8 cycles, then judged the first core cycle of
the reset as its tenth, before the synchronizers had passed the reset, and
the handshake outputs still showed the state that the scan had left. The
RTL and the final netlist of signoff-clean-10 passed only because that
chain order left the five outputs low. Commit ea43991 counts the AXI reset
from the next core edge, as the bench already counts the core reset. Before
the new clean run, the bench was built on signoff-clean-11's top netlist in
a scratch folder:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Bench
     - ``test=scan``, seeds 1 to 3 and ones
     - ``test=reset_axi``, seed 1
   * - final netlist of signoff-clean-11
     - before ea43991
     - fails, 10 cycles into the AXI reset
     - passes
   * - final netlist of signoff-clean-11
     - ea43991
     - passes
     - not run
   * - the same, the register file's handshake hold flip-flop tied low
     - ea43991
     - fails, 8 cycles into the AXI reset
     - fails, 8 cycles into the AXI reset

Both layouts of signoff-clean-11 are byte for byte those of flow-outline-1
(the same ``final.def`` at both levels).

signoff-clean-12 ran ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
of ea43991 with an empty build, from 12:18 to 14:20 (2 h 2 min). Both
layouts are again those of flow-outline-1. From
``build/signoff_clean/summary.txt``, without the variants' verdict lines::

    PASS signoff-part                 SIGNOFF PASS pfr_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
                                      func setup +0.0255 ns at SS, shift setup +0.0715 ns at SS, hold +0.0077 ns, 137.01 mW, drop 0.326%, die 33161 um2
    PASS part-shift                   17.03 mW, drop 0.034%
    PASS shift_slot_pfr_part          75.30 mW, drop 0.168%
    PASS shift_slot_load              bound from the frame: 76.14 mW, 0.171%; the slot run is -1.1% and -1.8% from it
    PASS floorplan-check
    PASS signoff-top                  SIGNOFF PASS pfr_top: 30 passed; not applicable: frozen, antenna, faults, record
                                      func setup +0.0221 ns at SS, shift setup +0.0547 ns at SS, hold +0.0146 ns, 590.22 mW, drop 1.741%, die 168126 um2
    PASS top-shift-g0 to g3           301.85 to 301.89 mW, drop 0.926%
    PASS top-shift-g4                 28.09 mW, drop 0.605%
    signoff: 26 passed, 0 failed, 0 open in signoff/pending

The other 17 steps passed as well. The floorplan check now reads::

    pass: starting utilization 62.99% (cells 9651 um2, macros 11236 um2, placeable 33161 um2), target 63.0% within 1.0
    pass: starting utilization 63.97% (cells 2122 um2, macros 2809 um2, placeable 7708 um2), target 64.0% within 1.0

Gate-level simulation passed 24 of 24 runs at both levels, ``test=scan``
with all four fills among them. The whole runs rewrote ``runs/signoff.csv``
(32 figures of the partition, 35 of the top), which is committed as the
record of the current layouts, and the pictures in ``runs/pictures`` are
this run's. The figures against signoff-clean-10 stand in ``outline.rst``.
