#!/usr/bin/env python3
"""Judges the flat timing reports: a session without its summary line fails unless
signoff/pending lists flat_timing_MODE_CORNER_run, and a negative slack unless it lists
flat_timing_MODE_CORNER_setup, _hold or, in shift mode, _select_hold (group 4's clock select
against its own pulse fall)."""
import sys


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.add(fields[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    pending = pending_keys(sys.argv[1])
    failed = 0
    for report in sys.argv[2:]:
        with open(report) as handle:
            first = handle.readline().split()
        if len(first) != 11 or first[0] != "flat":
            session = report.rsplit("/", 1)[-1].removesuffix(".rpt")
            name = f"flat_timing_{session}_run"
            if name in pending:
                print(f"OPEN {name}: the session gave no summary line")
            else:
                print(f"FAIL {name}: the session gave no summary line")
                failed += 1
            continue
        mode, corner = first[1], first[2]
        values = dict(zip(first[3::2], (float(value) for value in first[4::2])))
        if mode == "shift":
            with open(report) as handle:
                select = [line.split() for line in handle if line.startswith("group 4 select hold_ps ")]
            if len(select) != 1 or len(select[0]) != 5:
                name = f"flat_timing_{mode}_{corner}_select_run"
                verdict = "OPEN" if name in pending else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict} {name}: the report has no line for group 4's select")
            else:
                values["select_hold_ps"] = float(select[0][4])
        for check, key in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps"), ("select_hold", "select_hold_ps")):
            if key not in values:
                continue
            slack = values[key]
            name = f"flat_timing_{mode}_{corner}_{check}"
            if slack >= 0:
                verdict = "PASS"
            elif name in pending:
                verdict = "OPEN"
            else:
                verdict = "FAIL"
                failed += 1
            print(f"{verdict} {name} {slack:.1f} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
