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
staggered shift clocks. The design has 238,164 cells over both levels and
68 macros.

![Top level: four partitions, the east macro band, the keep-out and the M8 and M9 mesh (run signoff-clean-12)](runs/pictures/pfr_top_small.png)

## State

The RTL has been repaired for three faults: the AXI handshake outputs
after a power-up or both resets, the lane credits after a one-cycle core
reset, and the sustained rate of 8 records a cycle, which an 8-update bank
queue did not keep. Each fault has a bench test that failed on the earlier
RTL (`runs/rtl_repair.rst`). The partition outline was then derived again
from that RTL at 63% starting utilization (184.41 x 179.82 um), and both
levels were laid out again (`runs/outline.rst`). The clean run
signoff-clean-12 (commit ea43991, `make signoff SIGNOFF_ARGS=--record` from
an empty build, 2 h 2 min) signed both off: SIGNOFF PASS for the partition
with 29 checks passed and for the top with 30 checks passed, the levels
check among them. The summary reads 26 passed, 0 failed and 0 open, and
`signoff/pending` is empty. The runs are recorded in
`runs/signoff_clean.rst`.

Several figures of the current layouts pass with little margin: the core
clock skew across the hierarchy (117.3 ps against 120 ps), the top's hold
buffers (6.9% against 7%), the skew within shift group 4 (56.8 ps against
60 ps), the top's functional drop (1.741% against 1.8%) and the flat
functional hold at FF (+2.7 ps). They are listed with what is known of their
causes in `runs/outline.rst`.

Spare cells stand in both levels (754 in the partition, 260 at the top) for
metal-only changes. The two metal-only rehearsals of release 1.1 name nets
of that layout and run at commit 54ce8ef.

Mutant survivors remain (three in the partition's control logic, three at
the top), with their study and the proofs of `make formal` in
`runs/mutant_survivors.rst`. The RTL was frozen at commit d107ac9 and last
changed at commits 283d9ce (the three faults above) and 7f76634 (the start
of an assertion), and a later RTL change needs a reason from a report, a
review or a failing test.

## Targets

Figures are from run signoff-clean-12 (commit ea43991, the layouts of the
current commit) unless a row names another run. Slack is at SS with 5% OCV
and the specification's uncertainty.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, partition | 741 ps, setup and hold clean at SS and FF | setup +25.5 ps func, +71.5 ps shift; hold +7.7 ps at FF | signoff-clean-12 |
| Core clock, top | 741 ps | setup +22.1 ps func, +54.7 ps shift; hold +16.8 ps func and +14.6 ps shift at FF | signoff-clean-12 |
| Flat timing across the hierarchy | clean | func setup +20.6 ps, hold +2.7 ps at FF; shift setup +49.1 ps, hold +7.7 ps at FF; group 4's clock select against its own pulse fall +211.3 ps at FF, +383.9 ps at SS | signoff-clean-12 |
| Throughput | 8 records a cycle | 8.000 at 16 banks (16,384 cycles, 131,072 records) and 8.000 at 8 banks (20,480 cycles, 163,840 records), no lane ever short of a credit | signoff-clean-12 (bench, 16 banks); ci-ea43991 (bench-banks8) |
| List interval | 16 cycles at 16 banks | 16.000 (32.000 at 8 banks) | signoff-clean-12 (bench); ci-ea43991 |
| Cells, partition | 98,200 (the specification's limit), 56,500 planned (`doc/plan.rst`) | 56,426 synthesized, 68,399 placed with 754 spares | signoff-clean-12 |
| Cells, top's own | 25,000 (the specification's limit), 12,700 planned | 12,667 synthesized, 20,407 placed with 260 spares | signoff-clean-12 |
| Die area | 33,200 um2 partition, 168,300 um2 top (goals) | 33,160.6 and 168,125.7 um2 | signoff-clean-12 |
| Starting utilization | 63% partition, 64% top (requirements) | 62.99% partition, 63.97% top | signoff-clean-12 (floorplan-check) |
| SLVT share | at most 32% of cells | 13.4% partition, 7.1% top | signoff-clean-12 (targets) |
| Hold buffers | under 7% of cell area | 3.6% partition, 6.9% top | signoff-clean-12 (targets) |
| Core clock skew across the hierarchy | 120 ps | 117.3 ps over every register of both levels, flat at SS | signoff-clean-12 (targets) |
| Skew within a shift group | 60 ps | 47.6 ps partition, 56.8 ps top group 4, common-path pessimism removed (55.7 and 83.1 ps without) | signoff-clean-12 (targets) |
| Static IR drop, partition | 0.6% | 0.326% functional (137.01 mW); 0.168% over the 2 ns shift slot (75.30 mW); 0.034% over a 10 ns frame | signoff-clean-12 |
| Static IR drop, top | 1.8% | 1.741% functional (590.22 mW); 0.926% in shift slots 0 to 3 and 0.605% in slot 4 | signoff-clean-12 |
| Clock pin slew at TT | 60 ps | 30.9 ps partition, 29.3 ps top | signoff-clean-12 |
| Shift through every chain | passes on the final netlists | 90,308 scan outputs over 5,177 shifts a group, no mismatch | signoff-clean-12 |
| Shift-mode hold at FF, flat | clean | +7.7 ps within groups 0 to 3, +17.6 ps within group 4 (`runs/shift_hold.rst`) | signoff-clean-12 |
| Equivalence with the RTL | proved | 2,163 points partition, 1,166 top | signoff-clean-12 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% at both levels; mutants 30 of 30 and 17 of 20 partition, 28 of 30 and 19 of 20 top | signoff-clean-12 |
| Gate-level simulation | every run, every start | 24 of 24 at both levels | signoff-clean-12 |
| Spare cells | about 1% of the placed cell area, every kind within reach | farthest row site from a spare of each kind 26.3 um partition (bound 30 um), 58.6 um top (bound 60 um) | signoff-clean-12 (spare-reach) |
| Metal-only rehearsals | no cell added, removed, moved or resized | 0, 0, 0, 0 at both levels on the layout of release 1.1; not run on the current layout (`runs/eco_rehearsal.rst`) | eco-top-1, eco-part-2 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels (partition 29 checks, top 30), every project check passed | signoff-clean-12 |

The top's shift slots 0 to 3 count all four partitions at the partition's
slot load at once, although only one partition pulses in each slot, so the
four slots give one figure, which bounds each of them from above. Slot 4
counts each partition at 2.25 mW, its leakage in the partition's shift run.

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
  the RTL, and the reach of the spare cells and the refusal of a lost or
  used spare;
- the layout pictures, the drop maps and the hand-off views.

It prints one summary (`build/signoff_clean/summary.txt`) and exits non-zero
when a step fails that `signoff/pending` does not list. It takes about two
hours, and `SIGNOFF_RELEASE=1` adds a run of each level under the release
bars, judged with the rest. `make final gds` builds both levels, `make
place` stops at placement and `make synth` only synthesizes.

The two metal-only rehearsals in `eco/` change the layout of release 1.1:
their change lists name nets and spares of that layout, so they run at
commit 54ce8ef and no longer on the current layout, and no CI or sign-off
step runs them. There `make eco-rehearsal` rebuilds them from a built base
and `make eco-signoff` judges them with their own sign-off configurations
(`doc/integration.rst`, Metal-only changes).

`make formal` runs the induction proofs of three mutant survivors with the
open formal tools (about 20 minutes on one thread), and is not part of
`make signoff`.

The project needs the machine's sign-off command `signoff`, which signs the
design off: only its SIGNOFF PASS counts. It also needs the ASAP7 platform
under `$FLOW_HOME` and the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` lists with their versions. `build/` may be a link to a
cache folder, and every result is rebuilt from the committed files.
