#!/usr/bin/env python3
"""Shift-mode hold at FF by the crossing each path makes, from the path table of scripts/shift_hold.tcl."""
import argparse
import csv
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
GROUPS = ("0", "1", "2", "3", "4")
PARTITION = re.compile(r"^u_part(\d)/")
SCAN_IN = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
GROUP_CLOCK = re.compile(r"^shift_g(\d)$")
PULSE_GATE = re.compile(r"g_group\[(\d)\]")
CLOCK_EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
TEST_CLOCKS = ("scan_clk", "shift_load")
WORST_SHOWN = 5

CLASSES = [
    ("within", "Within a group", "launch and capture on the same group clock, inside one level"),
    ("test", "Test wiring, all", "stagger ring, sampled scan enable, scan ports"),
    ("test_scan_enable", "Test wiring, scan enable", "from scan_en and the sampled scan enable"),
    ("test_clock_select", "Test wiring, group clock selects", "stagger ring, pulse gate enables, multiplexer selects"),
    ("test_scan_ports", "Test wiring, scan ports", "from scan_in and to scan_out"),
    ("into", "Into a partition", "through an input pin of u_partN"),
    ("out_of", "Out of a partition", "through an output pin of u_partN"),
    ("ports", "Functional ports", "held by the tester, timed against group 4"),
]
SELECT_END = re.compile(r"(u_group_mux\.u_mux/B2|u_pulse_gate\.u_icg/ENA)$")


class TableError(Exception):
    pass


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


def region(name):
    if "/" not in name:
        return "port"
    match = PARTITION.match(name)
    return f"u_part{match.group(1)}" if match else "top"


def read_table(path):
    paths = []
    buffers = {}
    clocks = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise TableError(f"{path}:{number}: line after the end mark")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "buffer" and len(fields) == 3:
                buffers[fields[1]] = fields[2]
            elif fields[0] == "clock" and len(fields) == 5:
                try:
                    clocks[fields[1]] = tuple(float(value) for value in fields[2:])
                except ValueError:
                    raise TableError(f"{path}:{number}: unreadable clock line") from None
            elif fields[0] == "path" and len(fields) == 8:
                _, tag, launch, capture, slack, start, end, holds = fields
                try:
                    value = float(slack)
                except ValueError:
                    raise TableError(f"{path}:{number}: unreadable slack {slack!r}") from None
                paths.append({"tag": tag, "launch": launch, "capture": capture, "slack": value, "start": start,
                              "end": end, "holds": [] if holds == "-" else holds.split(",")})
            else:
                raise TableError(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if not ended:
        raise TableError(f"{path}: no end mark, the timing session did not finish")
    if not clocks:
        raise TableError(f"{path}: no clock waveforms")
    return paths, buffers, clocks


def group_of(path):
    """The shift group a path is counted under: the partition's at its boundary, else
    the capture group, else the launch group."""
    match = re.match(r"(?:into|out_of)_u_part(\d)$", path["tag"])
    if match:
        return match.group(1)
    for clock in (path["capture"], path["launch"]):
        match = GROUP_CLOCK.match(clock)
        if match:
            return match.group(1)
    match = PULSE_GATE.search(path["end"])
    if match:
        return match.group(1)
    return "clock unit"


def classify(path):
    """The class a path belongs to by its ends and clocks, or None."""
    start, end = path["start"], path["end"]
    start_region, end_region = region(start), region(end)
    if (path["launch"] in TEST_CLOCKS or start == "scan_en" or SCAN_IN.match(start) or SCAN_OUT.match(end)):
        return "test"
    if start_region == "port" or end_region == "port":
        return "ports"
    if start_region != end_region:
        return "into" if end_region.startswith("u_part") else "out_of"
    if path["launch"] == path["capture"] and GROUP_CLOCK.match(path["launch"]):
        expected = "top" if path["launch"] == "shift_g4" else f"u_part{path['launch'][-1]}"
        if start_region == expected:
            return "within"
    return None


def check_tag(path):
    """Each query must return only the paths its class describes."""
    tag = path["tag"]
    start_region, end_region = region(path["start"]), region(path["end"])
    if tag.startswith("within_"):
        group = tag.split("_")[1]
        expected = "top" if group == "4" else f"u_part{group}"
        return (path["launch"] == path["capture"] == f"shift_g{group}" and start_region == end_region == expected)
    if tag.startswith("into_"):
        instance = tag[len("into_"):]
        return end_region == instance and start_region != instance
    if tag.startswith("out_of_"):
        instance = tag[len("out_of_"):]
        return start_region == instance and end_region != instance
    if tag.startswith("test_"):
        return classify(path) == "test"
    if tag.startswith("ports_"):
        return start_region == "port" or end_region == "port"
    return tag == "all"


def classes_of(path):
    """The classes a path is counted in: its query's class, and for test wiring its kind too."""
    tag = path["tag"]
    for name in ("within", "into", "out_of", "ports"):
        if tag.startswith(name + "_"):
            return [name]
    if not tag.startswith("test_"):
        return []
    if SELECT_END.search(path["end"]) or path["launch"] == "scan_clk":
        kind = "test_clock_select"
    elif path["start"] == "scan_en" or path["launch"] == "shift_load":
        kind = "test_scan_enable"
    else:
        kind = "test_scan_ports"
    return ["test", kind]


def read_edges(path):
    """Launch and capture edges of the worst path of each query, clock pair and endpoint kind."""
    pairs = []
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("== pair "):
                fields = line.split()
                if len(fields) != 6:
                    raise TableError(f"{path}: unreadable pair line: {line.rstrip()}")
                tag, launch, capture, kind = fields[2:6]
                current = {"tag": tag, "launch": launch, "capture": capture, "kind": kind, "edges": []}
                pairs.append(current)
                continue
            if current is None:
                continue
            match = CLOCK_EDGE.match(line)
            if match and len(current["edges"]) < 2:
                current["edges"].append((match.group(3), match.group(4), float(match.group(2))))
            match = SLACK.match(line)
            if match:
                current["slack"] = float(match.group(1))
    for pair in pairs:
        if len(pair["edges"]) != 2 or "slack" not in pair:
            raise TableError(f"{path}: the {pair['tag']} path from {pair['launch']} to {pair['capture']} has no edges or slack")
    return pairs


def new_entry():
    return {"slack": None, "endpoints": set(), "holds": set(), "worst": []}


def summarize(paths, buffers, areas):
    for path in paths:
        if not check_tag(path):
            raise TableError(f"{path['tag']} returned a path outside its class: {path['start']} to {path['end']}, "
                             f"{path['launch']} to {path['capture']}")

    unclassified = [path for path in paths if path["tag"] == "all" and classify(path) is None]
    if unclassified:
        example = unclassified[0]
        raise TableError(f"{len(unclassified)} endpoints in no class, such as {example['start']} to {example['end']} "
                         f"({example['launch']} to {example['capture']})")

    summary = {name: {"all": new_entry()} for name, _, _ in CLASSES}
    for path in paths:
        for name in classes_of(path):
            for key in ("all", group_of(path)):
                entry = summary[name].setdefault(key, new_entry())
                if entry["slack"] is None or path["slack"] < entry["slack"]:
                    entry["slack"] = path["slack"]
                entry["endpoints"].add(path["end"])
                entry["holds"].update(path["holds"])
            summary[name]["all"]["worst"].append(path)
    for name, _, _ in CLASSES:
        if not summary[name]["all"]["endpoints"]:
            raise TableError(f"class {name} has no paths")
        entry = summary[name]["all"]
        entry["worst"] = sorted({(p["end"], p["start"]): p for p in entry["worst"]}.values(),
                                key=lambda p: (p["slack"], p["end"], p["start"]))[:WORST_SHOWN]
        for entry in summary[name].values():
            missing = [instance for instance in entry["holds"] if instance not in buffers]
            if missing:
                raise TableError(f"hold buffer {missing[0]} on a path but not in the design's list")
            entry["area"] = sum(areas[buffers[instance]] for instance in entry["holds"])
    return summary


def edge_rows(pairs, clocks):
    """One row for each class, clock pair and endpoint kind: the edges the timer paired,
    and the latest capture edge of the same sense at or before the launch edge. Where the
    two differ, the slack at the latter is the timer's slack less their distance."""
    rows = {}
    for pair in pairs:
        if pair["tag"] == "all":
            continue
        name = next(name for name in ("within", "into", "out_of", "test", "ports") if pair["tag"].startswith(name + "_"))
        key = (name, pair["launch"], pair["capture"], pair["kind"])
        if key not in rows or pair["slack"] < rows[key]["slack"]:
            rows[key] = pair
    result = []
    for (name, launch, capture, kind), pair in sorted(rows.items()):
        (_, launch_edge, launch_time), (_, capture_edge, capture_time) = pair["edges"]
        period = clocks[capture][0]
        nearest = capture_time + period * ((launch_time - capture_time) // period)
        result.append({"class": name, "launch": launch, "launch_edge": launch_edge, "launch_ps": launch_time,
                       "capture": capture, "capture_edge": capture_edge, "capture_ps": capture_time,
                       "separation_ps": capture_time - launch_time, "kind": kind, "slack": pair["slack"],
                       "nearest_separation_ps": nearest - launch_time,
                       "nearest_slack": pair["slack"] - (nearest - capture_time)})
    return result


def total_hold_area(buffers, areas):
    return sum(areas[master] for master in buffers.values())


def write_csv(summary, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["class", "group", "worst_slack_ps", "endpoints", "hold_buffers", "hold_buffer_area_um2"])
        for name, _, _ in CLASSES:
            for key in ["all"] + [group for group in list(GROUPS) + ["clock unit"] if group in summary[name]]:
                entry = summary[name][key]
                writer.writerow([name, key, f"{entry['slack']:.1f}", len(entry["endpoints"]), len(entry["holds"]),
                                 f"{entry['area']:.3f}"])


def write_edges_csv(rows, path):
    columns = ["class", "launch", "launch_edge", "launch_ps", "capture", "capture_edge", "capture_ps", "separation_ps",
               "kind", "slack", "nearest_separation_ps", "nearest_slack"]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow([column if column.endswith("_ps") or column in ("class", "launch", "launch_edge", "capture",
                         "capture_edge", "kind") else column + "_ps" for column in columns])
        for row in rows:
            writer.writerow([f"{row[column]:.1f}" if isinstance(row[column], float) else row[column] for column in columns])


def write_report(summary, rows, buffers, clocks, areas, paths, path):
    lines = ["Shift-mode hold at FF, flat across the hierarchy", ""]
    endpoints = len({p["end"] for p in paths if p["tag"] == "all"})
    worst = min(p["slack"] for p in paths if p["tag"] == "all")
    lines.append(f"Endpoints timed: {endpoints}, each in at least one class. Worst hold slack: {worst:.1f} ps.")
    lines.append(f"Hold buffers in the flat design: {len(buffers)} ({total_hold_area(buffers, areas):.2f} um2), "
                 "found by the instance name holdN that the hold repair gives them.")
    covered = set().union(*(summary[name]["all"]["holds"] for name, _, _ in CLASSES))
    lines.append(f"Of these, {len(covered)} ({sum(areas[buffers[instance]] for instance in covered):.2f} um2) lie on the worst "
                 "path of an endpoint in some class.")
    lines.append("A path of the scan ports or the scan enable into a partition counts in both of those classes, and a")
    lines.append("hold buffer on paths of several classes counts in each.")
    lines.append("")
    lines.append(f"{'class':<34}{'worst ps':>10}{'endpoints':>11}{'hold buffers':>14}{'area um2':>11}")
    for name, title, _ in CLASSES:
        entry = summary[name]["all"]
        lines.append(f"{title:<34}{entry['slack']:>10.1f}{len(entry['endpoints']):>11}{len(entry['holds']):>14}{entry['area']:>11.2f}")
    lines.append("")
    lines.append("Worst slack by group (ps)")
    keys = list(GROUPS) + ["clock unit"]
    lines.append(f"{'class':<34}" + "".join(f"{('group ' + key) if key in GROUPS else key:>12}" for key in keys))
    for name, title, _ in CLASSES:
        cells = []
        for key in keys:
            entry = summary[name].get(key)
            cells.append(f"{entry['slack']:>12.1f}" if entry else f"{'-':>12}")
        lines.append(f"{title:<34}" + "".join(cells))
    lines.append("")
    for name, title, description in CLASSES:
        lines.append(f"{title} ({description})")
        for item in summary[name]["all"]["worst"]:
            lines.append(f"  {item['slack']:9.1f}  {item['launch']} -> {item['capture']}  {item['start']} -> {item['end']}")
        lines.append("")
    lines.append("Clock waveforms (ps)")
    lines.append(f"{'clock':<16}{'period':>10}{'rise':>10}{'fall':>10}")
    for name, (period, rise, fall) in sorted(clocks.items(), key=lambda item: (item[1][1], item[0])):
        lines.append(f"{name:<16}{period:>10.0f}{rise:>10.0f}{fall:>10.0f}")
    lines.append("")
    lines.append("Hold checks by clock pair, worst path of each class and endpoint kind (ps). Separation is the capture")
    lines.append("edge less the launch edge as the timer paired them. Nearest is the latest capture edge of the same sense")
    lines.append("at or before the launch edge, with the slack it would give; the two differ only where marked.")
    lines.append(f"{'class':<8}{'launch':<24}{'capture':<24}{'kind':<12}{'separation':>11}{'slack':>10}{'nearest':>9}{'slack':>9}")
    for row in rows:
        mark = "  *" if row["nearest_separation_ps"] != row["separation_ps"] else ""
        lines.append(f"{row['class']:<8}{row['launch'] + ' ' + row['launch_edge'] + ' ' + format(row['launch_ps'], '.0f'):<24}"
                     f"{row['capture'] + ' ' + row['capture_edge'] + ' ' + format(row['capture_ps'], '.0f'):<24}{row['kind']:<12}"
                     f"{row['separation_ps']:>11.0f}{row['slack']:>10.1f}{row['nearest_separation_ps']:>9.0f}{row['nearest_slack']:>9.1f}{mark}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--edges-report", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table-csv", required=True)
    parser.add_argument("--edges-csv", required=True)
    args = parser.parse_args()
    try:
        paths, buffers, clocks = read_table(args.table)
        pairs = read_edges(args.edges_report)
        areas = cell_areas()
        summary = summarize(paths, buffers, areas)
        rows = edge_rows(pairs, clocks)
    except (TableError, OSError, KeyError) as error:
        sys.exit(f"shift_hold: {error}")
    write_csv(summary, args.table_csv)
    write_edges_csv(rows, args.edges_csv)
    write_report(summary, rows, buffers, clocks, areas, paths, args.report)


if __name__ == "__main__":
    main()
