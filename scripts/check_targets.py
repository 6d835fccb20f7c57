#!/usr/bin/env python3
"""Holds each routed level to the targets that the sign-off command does not measure:
SLVT share of cells, hold buffer share of cell area, chain balance within each group, the
skew within a shift group, and the core clock skew across the hierarchy.

The skew within a shift group is that of the level's own register clock pins, macros'
included, in the final SS report with the 5% derates: the worst pair's late less early
arrival, less the pessimism of their common path, as the timer removes it from a path
between them. The skew without that removal stands beside it. The core clock skew across
the hierarchy is the spread of the core clock's arrivals over every register of the top and
of the four partitions in flat timing (functional mode, SS, with the derates, without
pessimism removal).
A miss passes only where signoff/pending lists it under targets_LEVEL_NAME."""
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\S+_ASAP7_75t_(?:R|L|SL))\s+(\\?\S+)\s*\(")
SKEW_LIMITS = {"pfr_part": {"core_clk": 60.0}, "pfr_top": {"shift_g4": 60.0}}
FLAT_SKEW_LIMIT = 120.0
FLAT_REPORT = os.path.join("build", "flat", "func_SS.rpt")
TREE_SKEW = re.compile(r"^clock tree skew (\S+): (\d+) register clock pins, .* skew (-?[\d.]+) ps without pessimism removal, (-?[\d.]+) ps with it$")


def cell_areas():
    areas = {}
    for name in CELL_LEFS:
        macro = None
        with open(os.path.join(KIT, name)) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    areas[macro] = float(fields[1]) * float(fields[3])
    return areas


def netlist_figures(path, areas):
    cells = slvt = 0
    area = hold_area = 0.0
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or PHYSICAL.match(match.group(1)):
                continue
            master, instance = match.groups()
            cells += 1
            slvt += master.endswith("_SL")
            area += areas[master]
            if instance.lstrip("\\").startswith("hold"):
                hold_area += areas[master]
    if cells == 0:
        raise SystemExit(f"{path}: no cells read")
    return 100.0 * slvt / cells, 100.0 * hold_area / area


def chain_spread(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["chain"]:
                groups.setdefault(fields[5], []).append(int(fields[4]))
    if not groups:
        raise SystemExit(f"{path}: no chains read")
    return max(max(lengths) - min(lengths) for lengths in groups.values())


def tree_skews(path):
    """Each clock's skew with and without pessimism removal, from a stage report."""
    skews = {}
    with open(path) as handle:
        for line in handle:
            match = TREE_SKEW.match(line.strip())
            if match:
                clock, pins, plain, removed = match.groups()
                if int(pins) == 0:
                    raise SystemExit(f"{path}: clock {clock} reaches no register")
                skews[clock] = (float(removed), float(plain))
    return skews


def flat_core_skew(path):
    """The core clock's latency spread (rise to rise) from a flat timing report."""
    clock = None
    in_latency = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["Clock"]:
                clock = fields[1]
                in_latency = False
            elif fields == ["rise", "->", "rise"]:
                in_latency = True
            elif in_latency and clock == "core_clk" and fields[-1:] == ["skew"]:
                return float(fields[0])
    return None


def main():
    pending = set()
    if os.path.exists("signoff/pending"):
        with open("signoff/pending") as handle:
            pending = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    areas = cell_areas()
    failed = 0
    for level in sys.argv[1:]:
        folder = os.path.join("build", level)
        slvt, hold = netlist_figures(os.path.join(folder, "final.v"), areas)
        spread = chain_spread(os.path.join(folder, "scan_chains.txt"))
        skews = tree_skews(os.path.join(folder, "final.SS.rpt"))
        results = [("slvt_share", slvt, 32.0, "%"), ("hold_buffer_area", hold, 7.0, "%"),
                   ("chain_spread", spread, 1, " flops")]
        notes = {}
        for clock, limit in SKEW_LIMITS[level].items():
            if clock not in skews:
                print(f"FAIL targets_{level}_skew_{clock}: no clock tree skew in the final SS report")
                failed += 1
                continue
            removed, plain = skews[clock]
            results.append((f"skew_{clock}", removed, limit, " ps"))
            notes[f"skew_{clock}"] = f", {plain:.1f} ps without pessimism removal"
        if level == "pfr_top":
            core = flat_core_skew(FLAT_REPORT) if os.path.exists(FLAT_REPORT) else None
            if core is None:
                print(f"FAIL targets_pfr_top_skew_core_clk: no core clock latency in {FLAT_REPORT}")
                failed += 1
            else:
                results.append(("skew_core_clk", core, FLAT_SKEW_LIMIT, " ps"))
                notes["skew_core_clk"] = " across the hierarchy, flat"
        for name, value, limit, unit in results:
            key = f"targets_{level}_{name}"
            if value <= limit:
                word = "PASS"
            elif key in pending:
                word = "OPEN"
            else:
                word = "FAIL"
                failed += 1
            print(f"{word} {key} {value:.1f}{unit} (at most {limit}{unit}){notes.get(name, '')}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
