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
staggered shift clocks.

![Routed top level with its M8 and M9 mesh (run route-4)](runs/pictures/pfr_top_final.png)

Both levels are routed to GDS with no router violation, and both are
signed off: the partition's whole sign-off run passes (SIGNOFF PASS, run
signoff-part-6, layout route-5), and so does the top's (SIGNOFF PASS, run
signoff-top-9, layout route-6, with +25.9 ps of functional setup at SS).
Shift-mode power and drop were run for the partition and for each of the
top's five group slots. Every target that the project measures itself
passes. One item stays open in `signoff/pending`: the partition's
shift-slot drop is scaled from its frame, since sign-off takes no window
shorter than one group clock cycle (a tool row). `runs/` has the record of each run. The RTL is frozen at commit
d107ac9; a later RTL change needs a reason from a report, a review or a
failing test.

## Targets

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at SS, partition | 741 ps, setup and hold clean at SS and FF | setup +16.5 ps, hold +9.4 ps at FF (sign-off, both modes) | signoff-part-6, 52a3624 |
| Core clock at SS, top | 741 ps | sign-off setup +25.9 ps at SS (`scan_in[23]` into `u_part2`), hold +8.5 ps at FF; flow's final report +35.9 ps and +15.1 ps; flat timing +9.4 ps setup at SS, +3.5 ps hold at FF | signoff-top-9, bb3d336; route-6, flat-7, 91c05b0 |
| Throughput | 8 records a cycle | 8.000 | bench workload, 7728f18 |
| List interval | 16 cycles at 16 banks | 16.000 (32.000 at 8 banks) | bench workload, 7728f18 |
| Cells, partition | 70,000 planned, 140,000 ceiling | 49,096 synthesized | signoff-part-4, 00e30d2 |
| Cells, top's own | 32,000 planned, 64,000 ceiling | 12,461 synthesized | route-1, 8f7833b |
| Starting utilization | 63% partition, 64% top | 63.01%, 63.99% | place-1, 979b2ce |
| Plain channels | at most 12 um | 11.91 and 11.89 um | route-1, 8f7833b |
| SLVT share | at most 32% of cells | 9.5% partition, 9.8% top | route-5, acf2bd6; route-6, 91c05b0 |
| Hold buffers | under 7% of cell area | 3.4% partition, 4.2% top | route-5, acf2bd6; route-6, 91c05b0 |
| Core clock skew across the hierarchy | 120 ps | 101.2 ps over every register of the top and the partitions, flat timing at SS with the derates | flat-7, 91c05b0 |
| Skew within a shift group | 60 ps | 48.9 ps partition (macro clock pins included), 44.5 ps top group 4, at SS with the derates and common-path pessimism removed (57.7 and 75.2 ps without removal) | route-5, acf2bd6; route-6, 91c05b0 |
| Static IR drop, partition | 0.6% at the workload's load | 0.419% functional; 0.036% over a shift frame, at most 0.18% over the slot by scaling, since sign-off takes no window under one cycle of the 10 ns group clock (tool: row in `signoff/pending`) | signoff-part-5, 4d55335; top_grid.rst |
| Static IR drop, top | 1.8% at the workload's load | 1.68% VDD, 1.24% VSS functional; at most 0.697% in a shift slot (all five run on route-6) | signoff-top-9, bb3d336; top_grid.rst |
| Clock pin slew at TT | 60 ps (sign-off) | 35.6 ps partition, 31.0 ps top | signoff-part-5, 4d55335; signoff-top-9, bb3d336 |
| Shift through every chain | passes on the final netlists | 66,124 outputs compared over 3,881 shifts a group, no mismatch | route-6, 91c05b0 |
| Equivalence with the RTL | proved | 1,779 points partition, 1,166 top | route-6, 91c05b0 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels (29 checks at the top, 28 in the partition) | signoff-part-6, 52a3624; signoff-top-9, bb3d336 |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: `common/` (package, macro, clock gate, clock multiplexer and synchronizer wrappers), `part/`, `top/` |
| `tb/` | Reference model, top-level testbench, the overwrite model of the macro |
| `tests/` | Unit tests of the partition, the top's units and the macro model |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow's SDC |
| `flow/` | Floorplan, grid, scan, placement and clock scripts, per block |
| `scripts/` | Floorplan check, layout pictures |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Plan, interface specification, constraints, design review |
| `runs/` | Run table and records |
| `tools/` | Bindings to the synthesis, layout and simulation tools, with their versions |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, the unit tests, the bench
at 8 banks, the four-state reset check, the flow at full size through
routing and GDS at both levels with a judge of its router violations and
slack, the targets check, early sign-off on each placed level, the
floorplan check, the four-state check and the shift simulation on the
routed netlists, flat timing and the equivalence check, and closes with a
line of passed and failed steps. A miss passes only where `signoff/pending`
lists it. `make final gds` builds both levels, `make place` stops at
placement and `make synth` only synthesizes. The whole sign-off of a level
is `signoff run signoff/pfr_part.toml` (then `pfr_top.toml`).

The project needs the machine's sign-off command `signoff` (it is the
project's sign-off, and only SIGNOFF PASS counts as signed off), the ASAP7
platform under `$FLOW_HOME`, and the tools that `tools/README.rst` lists.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
