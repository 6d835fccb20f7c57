#!/usr/bin/env python3
"""Partition's shift power and drop over its 2 ns slot, bounded from the run over the whole frame.

usage: shift_slot_pfr_part.py FRAME_RUN_FOLDER LIMITS.toml

The partition's registers take their group clock's one pulse inside the slot, so all of the frame's
dynamic energy falls in the slot. The slot's power is at most the frame's dynamic power times the
ratio of the frame to the slot, plus leakage, and the drop, which follows the load current, is at
most the frame's drop times that ratio.
"""
import json
import sys
import tomllib


def figure(figures, name):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        sys.exit(f"FAIL shift_slot_pfr_part: the frame run has no figure {name}")
    return float(value)


def bench_figures(path):
    """The FIGURE lines that the bench printed in the power check's own run."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["FIGURE"]:
                if len(fields) != 3:
                    sys.exit(f"FAIL shift_slot_pfr_part: unreadable line in {path}: {line.strip()}")
                figures[f"bench_{fields[1]}"] = float(fields[2])
    return figures


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    run = sys.argv[1]
    with open(f"{run}/report.json") as handle:
        report = json.load(handle)
    with open(sys.argv[2], "rb") as handle:
        limit = tomllib.load(handle)["limits"]["ir_drop_pct"]

    checks = report.get("checks", {})
    for check in ("power", "ir"):
        status = checks.get(check, {}).get("status")
        if status != "pass":
            sys.exit(f"FAIL shift_slot_pfr_part: the frame run's {check} check is {status}")

    figures = dict(report["figures"])
    figures.update(bench_figures(f"{run}/activity/run.log"))
    frame_ns = figure(figures, "workload_ns")
    slot_ns = figure(figures, "bench_shift_to_ns_g0") - figure(figures, "bench_shift_from_ns_g0")
    if slot_ns <= 0 or frame_ns < slot_ns:
        sys.exit(f"FAIL shift_slot_pfr_part: slot of {slot_ns} ns in a frame of {frame_ns} ns")
    ratio = frame_ns / slot_ns

    power = figure(figures, "power_mw")
    leakage = figure(figures, "leakage_power_mw")
    drop = figure(figures, "ir_drop_pct")
    slot_power = ratio * (power - leakage) + leakage
    slot_drop = ratio * drop

    verdict = "PASS" if slot_drop <= limit else "FAIL"
    print(f"frame {frame_ns:g} ns: {power:.2f} mW ({leakage:.2f} mW leakage), drop {drop:.3f}%")
    print(f"slot {slot_ns:g} ns, ratio {ratio:g}: at most {slot_power:.1f} mW and {slot_drop:.3f}% (limit {limit}%)")
    print(f"{verdict} shift_slot_pfr_part")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
