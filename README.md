# Yaupon-PFR

Yaupon-PFR is the path feedback reflector of an AI-fabric leaf switch, in
ASAP7 at 1.35 GHz. Eight record lanes bring sampled packet records. The
block counts ECN marks per source leaf and fabric path in four identical
hardened partitions (`pfr_part`, 16 counter banks each), ranks each
source's 64 paths by mark fraction into an eight-entry list, and sends the
list back as a 128-bit feedback message. It also stores the lists that
remote leaves send and answers steering lookups against them. The top
level `pfr_top` holds the lanes, dispatch, feedback builder, list store,
steering, an AXI4-Lite register file and the clock and test unit with its
staggered shift clocks. The design has 208,662 cells over both levels and
68 macros.

![Top level: four partitions, the east macro band, the keep-out and the M8 and M9 mesh (run signoff-clean-6)](runs/pictures/pfr_top_small.png)

## State

Release 1.1 makes both bases ready for a metal-only ECO: each level carries
spare cells (650 in the partition, 221 at the top), and a scripted stage
changes connections on the routed database onto them
(`doc/release_1.1.rst`). Both levels are signed off by one clean run of
`make signoff` from an empty build (run signoff-clean-6, commit 644a762):
SIGNOFF PASS for the partition (30 checks passed) and for the top (31
checks passed), with the record check comparing their figures against
`runs/signoff.csv` as an earlier run of the same layouts wrote it, and SIGNOFF
PASS under the release bars at both levels (`--release`). Every project
check of that run passes, the metal-only rehearsals and the spare checks
among them, and every power variant passes its drop limit. `signoff/pending`
is empty, so nothing is open at the release commit. The run is recorded in
`runs/signoff_clean.rst`, the spares' cost in `runs/spares.rst` and the
rehearsals in `runs/eco_rehearsal.rst`.

Mutant survivors remain (four in the partition's control logic, three at the
top), with their study and the proofs of `make formal` in
`runs/mutant_survivors.rst`. The RTL is frozen at commit d107ac9, and a
later RTL change needs a reason from a report, a review or a failing test.

## Targets

Figures are from run signoff-clean-6 (commit 644a762) unless a row names
another run. Slack is at SS with 5% OCV and the specification's uncertainty.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, partition | 741 ps, setup and hold clean at SS and FF | setup +15.6 ps func (bank 11's read data into its port register), +74.1 ps shift; hold +9.5 ps at FF | signoff-clean-6 |
| Core clock, top | 741 ps | setup +45.2 ps func (`rec_data[0]` into lane 0), +65.3 ps shift; hold +11.7 ps func and +7.3 ps shift (`scan_in[23]` into `u_part2`) at FF | signoff-clean-6 |
| Flat timing across the hierarchy | clean | func setup +13.5 ps, hold +9.2 ps at FF (`rec_data[137]` into lane 2); shift setup +62.9 ps, hold +9.4 ps at FF; group 4's clock select against its own pulse fall +506.8 ps at FF, +932.7 ps at SS | signoff-clean-6 |
| Throughput | 8 records a cycle | 8.000 | signoff-clean-6 (bench) |
| List interval | 16 cycles at 16 banks | 16.000 | signoff-clean-6 (bench) |
| Cells, partition | 98,200 (the specification's limit), 49,100 planned (`doc/plan.rst`) | 49,096 synthesized, 59,613 placed with 650 spares | signoff-clean-6 |
| Cells, top's own | 25,000 (the specification's limit), 12,500 planned | 12,453 synthesized, 20,245 placed with 221 spares | signoff-clean-6 |
| Die area | 30,054 um2 partition, 155,130 um2 top (goals) | 30,053.3 and 155,127.3 um2 | signoff-clean-6 |
| SLVT share | at most 32% of cells | 10.0% partition, 10.0% top | signoff-clean-6 (targets) |
| Hold buffers | under 7% of cell area | 3.2% partition, 5.7% top | signoff-clean-6 (targets) |
| Core clock skew across the hierarchy | 120 ps | 73.6 ps over every register of both levels, flat at SS | signoff-clean-6 (targets) |
| Skew within a shift group | 60 ps | 41.6 ps partition, 41.5 ps top group 4, common-path pessimism removed (50.1 and 68.3 ps without) | signoff-clean-6 (targets) |
| Static IR drop, partition | 0.6% | 0.306% functional; 0.149% over the 2 ns shift slot (67.96 mW, `runs/shift_slot.rst`); 0.031% over a 10 ns frame | signoff-clean-6 |
| Static IR drop, top | 1.8% | 1.679% VDD, 1.234% VSS functional; 0.687% VDD, 0.617% VSS in shift slots 0 to 3 and 0.570% in slot 4 | signoff-clean-6 |
| Clock pin slew at TT | 60 ps | 31.0 ps partition, 34.0 ps top | signoff-clean-6 |
| Shift through every chain | passes on the final netlists | 66,124 scan outputs over 3,881 shifts a group, no mismatch | signoff-clean-6 |
| Shift-mode hold at FF, flat | clean | +9.4 ps within a group, +23.6 ps on the test wiring, +169.5 ps at the partition edges (`runs/shift_hold.rst`) | signoff-clean-6 |
| Equivalence with the RTL | proved | 1,779 points partition, 1,166 top | signoff-clean-6 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% at both levels; mutants 30 of 30 and 16 of 20 partition, 28 of 30 and 19 of 20 top | signoff-clean-6 |
| Spare cells | about 1% of the placed cell area, every kind within reach | 83.83 um2 (0.94%) partition, 28.50 um2 (1.04%) top; farthest row site from a spare of each kind 28.6 um and 57.1 um | signoff-clean-6 (spare-reach) |
| Metal-only rehearsals | no cell added, removed, moved or resized | 0, 0, 0, 0 at both levels; 5 and 9 nets rerouted; directed tests fail on the bases and pass on the variants (`runs/eco_rehearsal.rst`) | eco-top-1, eco-part-2 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, whole with the record compared and under the release bars; nothing pending | signoff-clean-6 |

The top's shift slots 0 to 3 count all four partitions at the partition's
slot load at once, although only one partition pulses in each slot, so the
four slots give one figure, which bounds each of them from above.

## Hand-off set

`make views` (run by `make signoff`) writes the hand-off set into
`build/views/` from the build that the sign-off verdicts judge. The views
that chip integration keeps stable are also committed in `views/`, and the
sign-off runs fail where the built ones drift from them (`[[rebuilt]]`).
`doc/integration.rst` describes their use.

| View | File in `build/views/` | Built by | Committed |
| --- | --- | --- | --- |
| GDS of each level | `pfr_part.gds`, `pfr_top.gds` | `make gds` | no |
| Partition abstract | `pfr_part.lef` | `make views-part` | `views/pfr_part.lef` |
| Partition timing models at SS, TT and FF | `pfr_part.SS.lib`, `pfr_part.TT.lib`, `pfr_part.FF.lib` | `make views-part` | `views/` |
| Final netlists | `pfr_part.v`, `pfr_top.v` | `make final` | no |
| Parasitics (one extraction serves the three corners) | `pfr_part.spef`, `pfr_top.spef` | `make views`, from the sign-off runs | no |
| Constraints as signed off, by level, mode and corner, in ns | `sdc/LEVEL.MODE.CORNER.sdc` | `make views`, from the sign-off runs | no |
| Scan chain definitions per group | `pfr_top.chains.txt` | `make chains` | `views/pfr_top.chains.txt` |
| Spare cells of each level (name, master, place) | `pfr_part.spares.txt`, `pfr_top.spares.txt` | `make views-part`, `make views-top` | `views/` |
| Drop maps of both modes at both levels, with their figures | `ir/*.png`, `ir/ir_maps.txt` | `make ir-maps` | `runs/pictures/` |

`make update-views` renews the committed views after a reviewed layout
change.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: `common/` (package, macro, clock gate, clock multiplexer and synchronizer wrappers), `part/`, `top/` |
| `tb/` | Reference model, top-level testbench, the overwrite model of the macro |
| `tests/` | Unit tests of the partition, the top's units and the macro model, the shift and four-state benches |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow's SDC |
| `flow/` | Floorplan, grid, scan, placement, spare cells, clock, routing, ECO and metal-only ECO scripts, per level |
| `eco/` | Metal-only changes: RTL and model patches, change lists onto the spares and directed tests |
| `scripts/` | Project checks, chain definitions, shift hold report, pictures and drop maps, the sign-off summary |
| `signoff/` | Sign-off configurations, power variants, pending list and the locked limits |
| `views/` | Committed hand-off views |
| `doc/` | Plan, interface specification, constraints, integration notes, design review, release notes |
| `runs/` | Run table, run records and pictures |
| `tools/` | Bindings to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. CI runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
unit tests, the bench at 8 banks, the four-state reset check on the RTL,
synthesis, the early sign-off run (`signoff run --early`) on each level's
synthesized netlist and the partition's size check, and closes with a line of
passed and failed steps. The early runs hold both modes' constraints to their
limits with ideal clocks, and a step fails when its run ends in SIGNOFF FAIL
or ERROR. The top's early run reads the partition's committed LEF and Liberty
in `views/` (`-D part_views=views`), so that the paths through the partitions
are judged too. CI builds no layout, so no taps are judged, and it leaves the
top's size check, which reads the partition's timing views, to `make signoff`.
On an idle machine the function checks take about 10 and 13 minutes side by
side.

`make signoff` is the sign-off of the design. From an empty `build/` it
builds both levels to GDS with their ECO stages and the partition's views,
then runs, three steps side by side:

- the whole `signoff run` of `signoff/pfr_part.toml` and then of
  `signoff/pfr_top.toml`, every check, DRC and LVS included;
- every power variant with `--only power,ir`: the partition's shift frame
  and its shift slot, and the top's five shift slots;
- the partition's slot run against the bound from its frame and against the load that the top's slots
  count (`scripts/shift_slot_load.py`, printed in the summary);
- the project's own checks on the final netlists and layouts: the flow's
  router violations and slack, the four-state reset check, the staggered
  shift simulation through every chain of every group, flat timing in both
  modes at SS and FF, the shift-mode hold report by crossing, the targets
  check, the floorplan check, the bump sources check, equivalence with
  the RTL, the reach of the spare cells and the refusal of a lost or used
  spare, and the metal-only rehearsals with their directed tests
  (`make eco-rehearsal`);
- the layout pictures, the drop maps and the hand-off views.

It prints one summary (`build/signoff_clean/summary.txt`) and exits non-zero
when a step fails that `signoff/pending` does not list. It takes about two
hours, and `SIGNOFF_RELEASE=1` adds a run of each level under the release
bars, judged with the rest. `make final gds` builds both levels, `make
place` stops at placement and `make synth` only synthesizes.

`make eco-rehearsal` rebuilds the two metal-only rehearsals from a built
base, and `make eco-signoff` judges them with their own sign-off
configurations (`doc/integration.rst`, Metal-only changes).

`make formal` runs the induction proofs of three mutant survivors with the
open formal tools (about 20 minutes on one thread), and is not part of
`make signoff`.

The project needs the machine's sign-off command `signoff`, which signs the
design off: only its SIGNOFF PASS counts. It also needs the ASAP7 platform
under `$FLOW_HOME` and the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` lists with their versions. `build/` may be a link to a
cache folder, and every result is rebuilt from the committed files.
