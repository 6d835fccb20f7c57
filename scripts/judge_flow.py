#!/usr/bin/env python3
"""Judges the flow's last stage at each level: the router's violation report must be empty
and setup and hold slack at SS and FF not negative, unless signoff/pending lists the miss
under flow_LEVEL_drc or flow_LEVEL_CORNER_setup or _hold. A missing or unread report fails."""
import os
import re
import sys

LINE = re.compile(r"^(setup|hold): worst slack (-?[0-9.]+) ps")


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.add(fields[0])
    return keys


def verdict(name, bad, pending):
    if not bad:
        return "PASS", 0
    if name in pending:
        return "OPEN", 0
    return "FAIL", 1


def main():
    pending = pending_keys("signoff/pending")
    failed = 0
    for level in sys.argv[1:]:
        folder = os.path.join("build", level)
        drc = os.path.join(folder, "final_drc.rpt")
        if not os.path.exists(drc):
            print(f"FAIL flow_{level}_drc: no {drc}")
            failed += 1
        else:
            with open(drc) as handle:
                count = sum(1 for line in handle if line.startswith("violation type"))
            word, bad = verdict(f"flow_{level}_drc", count > 0, pending)
            failed += bad
            print(f"{word} flow_{level}_drc {count} router violations")
        for corner in ("SS", "FF"):
            report = os.path.join(folder, f"final.{corner}.rpt")
            found = {}
            if os.path.exists(report):
                with open(report) as handle:
                    for line in handle:
                        match = LINE.match(line)
                        if match:
                            found[match.group(1)] = float(match.group(2))
            for check in ("setup", "hold"):
                name = f"flow_{level}_{corner}_{check}"
                if check not in found:
                    print(f"FAIL {name}: no slack line in {report}")
                    failed += 1
                    continue
                word, bad = verdict(name, found[check] < 0, pending)
                failed += bad
                print(f"{word} {name} {found[check]:.1f} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
