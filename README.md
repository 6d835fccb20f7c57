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

![Placed top level (run place-1)](runs/pictures/pfr_top_place.png)

The design is not signed off. It has reached placement at both levels.

## Targets

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at SS | 741 ps | placed WNS +3.8 ps (partition), +85.8 ps (top), ideal clocks | place-1, 979b2ce |
| Throughput | 8 records a cycle | 8.000 | bench workload, a74e091 |
| List interval | 16 cycles at 16 banks | 16.000 | bench workload, a74e091 |
| Cells, partition | 70,000 planned, 140,000 ceiling | 47,835 | synth-1, 979b2ce |
| Cells, top's own | 32,000 planned, 64,000 ceiling | 12,672 | synth-1, 979b2ce |
| Starting utilization | 63% partition, 64% top | 63.01%, 63.99% | place-1, 979b2ce |
| Plain channels | at most 12 um | 11.88 um | place-1, 979b2ce |
| SLVT share | at most 32% of cells | 10.7% partition, 4.3% top (placed) | place-1, 979b2ce |
| Setup and hold uncertainty | 3%, 8 ps | in the SDCs, early sign-off | not yet run in CI |
| Hold buffers | under 7% of cell area | not measured (no clock tree yet) | |
| Core clock skew across the hierarchy | 120 ps | not measured | |
| Skew within a shift group | 60 ps | not measured | |
| Static IR drop | 0.6% partition, 1.8% top at the workload | not measured | |
| Sign-off | SIGNOFF PASS at both levels | not run beyond function and early checks | |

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
at 8 banks, the flow at full size through placement at both levels, early
sign-off on each placed level and the floorplan check, and closes with a
line of passed and failed steps. `make place` builds both levels through
placement, and `make synth` only synthesizes.

The project needs the machine's sign-off command `signoff` (it is the
project's sign-off, and only SIGNOFF PASS counts as signed off), the ASAP7
platform under `$FLOW_HOME`, and the tools that `tools/README.rst` lists.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
