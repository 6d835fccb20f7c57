#!/usr/bin/env python3
"""The partition's load over its 2 ns shift slot: the slot run's figures against the bound from
the frame run, and against the load that the top's slot variants count for each partition.

usage: shift_slot_load.py FRAME_RUN SLOT_RUN TOP_SLOT_TOML [TOP_SLOT_TOML ...]

The bound assumes that all of the frame's dynamic energy falls in the slot: the frame's dynamic
power times the ratio of frame to slot, plus leakage, and the frame's drop times that ratio. It is
printed beside the slot run as a cross-check. The step fails where a run's power or drop check did
not pass, or where a top slot file counts a partition load more than 2% from the slot run's.
"""
import json
import sys
import tomllib

TOLERANCE = 0.02


def fail(message):
    print(f"FAIL shift_slot_load: {message}")
    sys.exit(1)


def read_run(folder):
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"no readable report in {folder}: {error}")
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        status = checks.get(check, {}).get("status")
        if status != "pass":
            fail(f"the {check} check of {folder} is {status}")
    figures = report.get("figures", {})
    values = {}
    for name in ("power_mw", "leakage_power_mw", "ir_drop_pct", "workload_ns"):
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            fail(f"{folder} has no figure {name}")
        values[name] = float(value)
    return values


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    frame = read_run(sys.argv[1])
    slot = read_run(sys.argv[2])

    ratio = frame["workload_ns"] / slot["workload_ns"]
    if ratio < 1:
        fail(f"a slot of {slot['workload_ns']} ns in a frame of {frame['workload_ns']} ns")
    bound_power = ratio * (frame["power_mw"] - frame["leakage_power_mw"]) + frame["leakage_power_mw"]
    bound_drop = ratio * frame["ir_drop_pct"]
    print(f"frame run: {frame['power_mw']:.2f} mW ({frame['leakage_power_mw']:.2f} mW leakage), "
          f"drop {frame['ir_drop_pct']:.3f}% over {frame['workload_ns']:g} ns")
    print(f"slot run: {slot['power_mw']:.2f} mW, drop {slot['ir_drop_pct']:.3f}% over {slot['workload_ns']:g} ns")
    print(f"bound from the frame: {bound_power:.2f} mW, {bound_drop:.3f}%; the slot run is "
          f"{100 * (slot['power_mw'] / bound_power - 1):+.1f}% and {100 * (slot['ir_drop_pct'] / bound_drop - 1):+.1f}% from it")

    failed = False
    for path in sys.argv[3:]:
        with open(path, "rb") as handle:
            counted = tomllib.load(handle).get("power", {}).get("macro_mw", {}).get("pfr_part")
        if not isinstance(counted, (int, float)):
            fail(f"{path} counts no load for pfr_part")
        off = counted / slot["power_mw"] - 1
        verdict = "PASS" if abs(off) <= TOLERANCE else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path} counts {counted:.2f} mW a partition ({100 * off:+.1f}% from the slot run)")
    print(f"{'FAIL' if failed else 'PASS'} shift_slot_load")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
