#!/usr/bin/env python3
"""Summary of a `make signoff` run: one line a step, the verdict lines of the sign-off runs, and
their main figures. A failed step passes only where signoff/pending has a row of its name, and a
row of a step's name under which the step passed fails, so that the list stays true.

usage: signoff_summary.py STEP_FOLDER PENDING STEP [STEP ...] [--reported STEP ...] [--printed STEP ...]

Steps after --reported are printed with their verdicts and not judged. Steps after --printed are
judged steps whose logs are short and printed whole.
"""
import json
import os
import sys

FIGURES = [
    ("setup_slack_func_SS_ns", "func setup {:+.4f} ns at SS"),
    ("setup_slack_shift_SS_ns", "shift setup {:+.4f} ns at SS"),
    ("hold_slack_ns", "hold {:+.4f} ns"),
    ("power_mw", "{:.2f} mW"),
    ("ir_drop_pct", "drop {:.3f}%"),
    ("die_area_um2", "die {:.0f} um2"),
]


def pending_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def read_status(folder, step):
    path = os.path.join(folder, f"{step}.status")
    if not os.path.exists(path):
        return "FAIL", "did not run"
    with open(path) as handle:
        fields = handle.read().split()
    if len(fields) < 2 or fields[0] not in ("PASS", "FAIL") or fields[1] != step:
        return "FAIL", f"unreadable status {' '.join(fields)}"
    return fields[0], " ".join(fields[2:])


def signoff_lines(folder, step):
    """The verdict line of a sign-off step's log and its run's main figures."""
    lines = []
    log = os.path.join(folder, f"{step}.log")
    if os.path.exists(log):
        with open(log) as handle:
            verdicts = [line.strip() for line in handle if line.startswith("SIGNOFF ")]
        if verdicts:
            lines.append(verdicts[-1])
    report = os.path.join(folder, f"{step}.report")
    if os.path.exists(report):
        with open(report) as handle:
            path = handle.read().strip()
        try:
            with open(path) as handle:
                figures = json.load(handle).get("figures", {})
        except (OSError, ValueError):
            return lines + [f"no report at {path}"]
        shown = [text.format(figures[name]) for name, text in FIGURES if isinstance(figures.get(name), (int, float))]
        if shown:
            lines.append(", ".join(shown))
    return lines


def log_lines(folder, step):
    try:
        with open(os.path.join(folder, f"{step}.log")) as handle:
            return [line.rstrip() for line in handle if line.strip()]
    except OSError:
        return ["no log"]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    folder, pending = sys.argv[1], pending_rows(sys.argv[2])
    steps, reported, printed = sys.argv[3:], [], []
    if "--printed" in steps:
        printed = steps[steps.index("--printed") + 1:]
        steps = steps[:steps.index("--printed")]
    if "--reported" in steps:
        reported = steps[steps.index("--reported") + 1:]
        steps = steps[:steps.index("--reported")]
    counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}
    for step in reported:
        status, detail = read_status(folder, step)
        print(f"{'INFO':4} {step:28} {status} {detail}")
        for line in signoff_lines(folder, step):
            print(f"     {'':28} {line}")
    for step in steps:
        status, detail = read_status(folder, step)
        if status == "FAIL" and step in pending:
            status, detail = "OPEN", f"{detail}; pending: {pending[step][:100]}"
        elif status == "PASS" and step in pending:
            status, detail = "FAIL", f"{detail}; passed, so its pending row must go"
        counts[status] += 1
        print(f"{status:4} {step:28} {detail}")
        for line in signoff_lines(folder, step):
            print(f"     {'':28} {line}")
        if step in printed:
            for line in log_lines(folder, step):
                print(f"     {'':28} {line}")
    print(f"signoff: {counts['PASS']} passed, {counts['FAIL']} failed, {counts['OPEN']} open in signoff/pending")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
