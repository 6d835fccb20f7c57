Metal-only ECO rehearsals
=========================

Each level's metal-only stage (``flow/stage_metal_eco.tcl``) was qualified on
one change that is never shipped, made only with the base's spare cells and
new wires. Both changes start from the bases of release 1.1 (commit 3e07bb2
and later, the same layouts as run signoff-clean-6), and ``make
eco-rehearsal`` rebuilds them from the committed files and a built base.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - RTL patch
     - Netlist patch
     - Spares taken
   * - ``eco/pfr_top_window``: the window register's passes field resets to 4
     - ``passes_q <= 4'd4`` in the register file's reset branch
     - bit 2's next state becomes ``reset_q | D``, as NAND2 of the reset
       copy's inverted output and the inverted old next state
     - ``spare_12_inv_small``, ``spare_12_nand2``, 8 um from the register
   * - ``eco/pfr_part_rank``: the window's last read is read 14 of the 16
       group reads
     - ``cap_index == 4'(READS - 2)`` in the ranker's tag
     - tag bit 59 of the tagged divider takes
       ``cap_index[3] & cap_index[2] & cap_index[1] & ~cap_index[0]``, from
       the index registers' inverted outputs through NOR2, NAND2 and an
       AOI21 wired as NOR2; the old inverter and OR4 are left unloaded
     - ``spare_34_nor2``, ``spare_34_nand2``, ``spare_34_aoi21``, 3 um from
       the registers

The top's change is visible to the testbench, whose reference model resets
the register file too, so its ECO copy also patches the model
(``eco/pfr_top_window/model.patch``). The top's bench then passes its
workload, register, AXI reset and ranking runs on the patched RTL
(Verilator).

Stage runs
----------

The stage read the base's routed database, made the connections, destroyed
the wiring of every touched net, routed those nets incrementally and
detail-routed them with 8 threads. A comparison of the variant's DEF with
the base's finds every component and every supply wire equal, and only the
touched nets changed.

.. list-table::
   :header-rows: 1

   * - Change
     - Stage time
     - Nets rerouted
     - Router violations
     - Flow setup slack at SS, base and variant
   * - ``pfr_top_window``
     - 8 s
     - 5 (``_03562_``, ``net8872``, two new nets, ``spare_12_low``)
     - 0
     - +41.4 ps, +41.4 ps
   * - ``pfr_part_rank``
     - 7 s
     - 9 (the four index nets, ``_015610_``, three new nets,
       ``spare_34_low``)
     - 0
     - +10.7 ps, +10.7 ps

Directed tests
--------------

``tools/eco_tests.mk`` runs each change's directed test in the simulator
with the kit's cell models, the partitions stubbed at the top.

.. list-table::
   :header-rows: 1

   * - Test
     - Patched RTL
     - Variant's netlist
     - Base's netlist
   * - ``pfr_top_window``: reset, read WINDOW (4), CTRL and THRESH keep
       their defaults, every partition's ``cfg_passes`` is 4, write and read
       back, AXI reset alone restores 4
     - PASS
     - PASS
     - FAIL, 6 errors ("read of 04 gave 00000000")
   * - ``pfr_part_rank``: three records for source 4, the first eight lists
       checked by source, pass, length, paths and fractions
     - PASS
     - PASS
     - FAIL, 2 errors ("list 4 ... length 2 ... expected length 1")

Refused change lists
--------------------

``make eco-stage-test`` runs the stage on seven bad change lists, and each
stops with its message before any routing:

.. list-table::
   :header-rows: 1

   * - List
     - Message
   * - ``resize`` of a spare
     - 'resize' changes a cell, which a metal-only change cannot do
   * - ``remove``, ``move``, ``add``
     - the same, for each
   * - the same spare taken twice
     - spare spare_10_inv_small is already in use
   * - a spare connected without a ``use`` line
     - spare spare_10_inv_small is not taken by a use line
   * - a spare of the rehearsal, on the rehearsal's variant
     - spare spare_34_nor2 is already in use

The stage's own comparison of every cell's master, place and orientation
before and after the edit has not been seen to fail, since the change list
offers no way to move a cell. Sign-off's frozen check judges the same
property independently.

Sign-off of the variants
------------------------

Each variant is judged by its own configuration with ``--only
logic,timing,layout,decks`` and its own ``--out`` (``make eco-signoff``).
``files.synth`` is the patched RTL copy synthesized again, and the design
file names the patched copy, so equivalence proves the variant's netlist
against that synthesis and the RTL check against the patched RTL.

The first partition run, eco-part-1, failed three checks. The frozen check
could not read the base's routed database ("incompatible database schema
revision 0.139 > 0.129", sign-off's reader is older than the router's
writer), so both configurations now start from the base's routed DEF. Power
and drop failed because the workload run stopped on the frozen reference
model ("BENCH FAIL cycle 460: message mismatch in window 7"), which lists
read 15's paths in their own leaf's list. The partition's model patch
(``eco/pfr_part_rank/model.patch``) holds those keys for the next list, as
the patched ranker does, and keeps leaves 117 and 501 idle in the
backpressure run, whose hot-source check expects a one-entry list that the
previous leaf's carried keys would lengthen. With it, all 12 runs of the
bench pass on the patched RTL (Verilator, seeds 1 to 7, and at 8 banks),
and the frozen RTL fails the patched model (295 errors in the workload).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfr_top`` base (record-top-1)
     - ``pfr_top_window`` (eco-top-1)
   * - Verdict
     - SIGNOFF PASS, whole run
     - SIGNOFF PARTIAL, 22 passed, 0 failed (antenna not applicable)
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - n/a
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - n/a
     - 5
   * - Equivalence
     - n/a
     - 3,728 registers and 196 outputs against the new synthesis; 3,721
       registers against the patched RTL
   * - Setup func SS, shift SS
     - +45.2 ps, +65.3 ps
     - +45.2 ps, +65.3 ps
   * - Hold func SS, func FF, shift FF
     - +37.7 ps, +11.7 ps, +7.3 ps
     - +32.7 ps, +8.5 ps, +7.3 ps
   * - Power, drop
     - 572.56 mW, 1.679% VDD
     - 572.56 mW, 1.679% VDD, 1.234% VSS
   * - DRC, LVS
     - pass
     - pass (0 violations, 0 opens and shorts)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfr_part`` base (record-part-1)
     - ``pfr_part_rank`` (eco-part-2)
   * - Verdict
     - SIGNOFF PASS, whole run
     - SIGNOFF PARTIAL, 22 passed, 0 failed (antenna not applicable)
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - n/a
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - n/a
     - 9
   * - Equivalence
     - n/a
     - 10,220 registers, 114 outputs and 1,200 macro inputs, against the new
       synthesis and against the patched RTL
   * - Setup func SS, shift SS
     - +15.6 ps, +74.1 ps
     - +15.6 ps, +74.1 ps
   * - Hold func SS, func FF, shift FF
     - +25.4 ps, +9.5 ps, +9.5 ps
     - +25.4 ps, +9.5 ps, +9.5 ps
   * - Power, drop
     - 132.70 mW, 0.306% VSS
     - 132.71 mW, 0.306% VSS
   * - DRC, LVS
     - pass
     - pass (0 violations, 0 opens and shorts)

The partition's three spare gates sit 3 um from the index registers, and no
slack of the level moved. The top's variant moves the worst func hold at SS to the new path, from the
reset copy's inverted output through the spare NAND2 into ``passes_q[2]``
(+32.7 ps). At FF the func hold falls from +11.7 ps to +8.5 ps, and the
level's worst hold stays the shift figure of +7.3 ps.
