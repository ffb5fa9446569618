#!/usr/bin/env python3
"""Tables of the setup paths that flow/speed_paths.tcl reports: usage speed_table.py DIR PERIOD."""
import collections
import re
import sys

DERATE_LATE = 1.05
DERATE_EARLY = 0.95

# outside delay and the block's share at a period: period less outside delay less 3%
# (the AXI4-Lite ports are on clk_ctrl, at twice the core period)
PORTS = [("video_in", "video in", 3.2, 1), ("video_out", "video out", 3.2, 1), ("fs_in", "frame store in", 4.4, 1),
         ("fs_out", "frame store out", 4.4, 1), ("csr_in", "AXI4-Lite in", 7.9, 2), ("csr_out", "AXI4-Lite out", 7.9, 2)]

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(.*)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack.*)$")


class ParseError(Exception):
    pass


def instance_of(description):
    pin = description.split(" (")[0]
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_paths(path):
    """Each path of a report_checks -format full_clock_expanded -fields input_pins report."""
    text = open(path).read()
    blocks = re.split(r"(?m)^Startpoint: ", text)[1:]
    if not blocks:
        raise ParseError(f"{path}: no path")
    paths = []
    for number, block in enumerate(blocks, 1):
        lines = block.splitlines()
        start = lines[0].split(" (")[0].strip()
        end = next((l.split(":", 1)[1].strip() for l in lines if l.startswith("Endpoint:")), None)
        if end is None:
            raise ParseError(f"{path}: path {number} has no endpoint")
        rows = []
        for line in lines:
            match = LINE.match(line)
            total = TOTAL.match(line)
            if match:
                rows.append((float(match.group(1)), float(match.group(2)), match.group(4).strip()))
            elif total:
                rows.append((float(total.group(1)), float(total.group(1)), total.group(2).strip()))
        edges = [i for i, row in enumerate(rows) if re.match(r"clock \S+ \((rise|fall) edge\)", row[2])]
        arrival = [i for i, row in enumerate(rows) if row[2] == "data arrival time"]
        slack = [row for row in rows if row[2].startswith("slack")]
        if len(edges) < 2 and any(row[2] == "max_delay" for row in rows):
            # a set_max_delay path (the reset wires) has no capture clock
            continue
        if len(edges) < 2 or not arrival or not slack:
            raise ParseError(f"{path}: path {number} lacks a clock edge, its arrival or its slack")
        launch_rows = rows[edges[0]:arrival[0]]
        capture_rows = rows[edges[1]:]
        # launch clock up to the startpoint's clock pin, then data
        clock_pin = next((i for i, row in enumerate(launch_rows) if row[2].startswith(start + "/")), None)
        external = next((row for row in launch_rows if row[2].startswith("input external delay")), None)
        if clock_pin is None and external is None:
            raise ParseError(f"{path}: path {number} has neither the startpoint's clock pin nor an input delay")
        if clock_pin is not None:
            launch_latency = launch_rows[clock_pin][1] - launch_rows[0][1]
            data_rows = launch_rows[clock_pin + 1:]
            previous = instance_of(launch_rows[clock_pin][2])
        else:
            index = launch_rows.index(external)
            launch_latency = launch_rows[index - 1][1] - launch_rows[0][1]
            data_rows = launch_rows[index + 1:]
            previous = None
        cell = wire = 0.0
        levels = 0
        for delay, _, description in data_rows:
            inst = instance_of(description)
            if previous is not None and inst == previous and "/" in description.split(" (")[0]:
                cell += delay
                levels += 1
            else:
                wire += delay
            previous = inst
        # capture clock up to the endpoint's clock pin
        end_name = end.split(" ")[0]
        capture_pin = next((i for i, row in enumerate(capture_rows) if row[2].startswith(end_name + "/")), None)
        output_external = next((row for row in capture_rows if row[2].startswith("output external delay")), None)
        if capture_pin is not None:
            capture_latency = capture_rows[capture_pin][1] - capture_rows[0][1]
        elif output_external is not None:
            capture_latency = 0.0
        else:
            raise ParseError(f"{path}: path {number} has neither the endpoint's clock pin nor an output delay")
        figures = {"uncertainty": 0.0, "pessimism": 0.0, "setup": 0.0, "external": 0.0}
        for delay, _, description in capture_rows:
            if description == "clock uncertainty":
                figures["uncertainty"] = -delay
            elif description == "clock reconvergence pessimism":
                figures["pessimism"] = delay
            elif description.startswith("library setup time"):
                figures["setup"] = -delay
            elif description.startswith("output external delay"):
                figures["external"] = -delay
        if external is not None:
            figures["external"] = external[0]
        ocv = launch_latency * (1 - 1 / DERATE_LATE) + capture_latency * (1 / DERATE_EARLY - 1) - figures["pessimism"]
        paths.append({"start": start, "end": end_name, "slack": slack[0][0], "levels": max(levels - 1, 0),
                      "cell": cell, "wire": wire, "launch": launch_latency, "capture": capture_latency,
                      "skew": launch_latency / DERATE_LATE - capture_latency / DERATE_EARLY, "ocv": ocv, **figures})
    return paths


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def short(name):
    return "``" + re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name) + "``"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: speed_table.py DIR PERIOD")
    folder, period = sys.argv[1], float(sys.argv[2])
    groups = collections.OrderedDict()
    with open(f"{folder}/endpoints.tsv") as endpoints:
        header = endpoints.readline().rstrip("\n").split("\t")
        if header[:6] != ["slack", "endpoint", "startpoint", "unit", "launch", "capture"]:
            raise ParseError(f"{folder}/endpoints.tsv: unexpected header")
        for number, line in enumerate(endpoints, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ParseError(f"{folder}/endpoints.tsv line {number}: {len(fields)} fields, {len(header)} expected")
            slack = float(fields[0])
            key = (fields[3], fields[4], fields[5])
            group = groups.setdefault(key, {"fail": 0, "wns": None, "tns": 0.0, "near": 0, "all": 0})
            group["all"] += 1
            group["wns"] = slack if group["wns"] is None else min(group["wns"], slack)
            if slack < 0:
                group["fail"] += 1
                group["tns"] += slack
            elif slack < 0.1:
                group["near"] += 1
    rows = [(f"``{unit}``", launch, capture.replace("_", " "), g["fail"], f"{g['wns']:+.3f}", f"{g['tns']:.3f}",
             g["near"], g["all"]) for (unit, launch, capture), g in sorted(groups.items(), key=lambda i: i[1]["wns"])]
    print(table(["Unit", "Launch", "Capture", "Failing", "WNS (ns)", "TNS (ns)", "Within 0.1", "In window"], rows))
    print()

    paths = sorted(parse_paths(f"{folder}/worst_paths.rpt"), key=lambda p: p["slack"])[:20]
    rows = [(number, short(p["start"]), short(p["end"]), f"{p['slack']:+.3f}", p["levels"], f"{p['cell']:.3f}",
             f"{p['wire']:.3f}", f"{p['skew']:+.3f}", f"{p['ocv']:.3f}", f"{p['uncertainty']:.3f}", f"{p['setup']:.3f}")
            for number, p in enumerate(paths, 1)]
    print(table(["#", "Launch", "Capture", "Slack", "Levels", "Cells", "Wires", "Skew", "OCV", "Uncert.", "Setup"], rows))
    print()

    rows = []
    for name, label, outside, ratio in PORTS:
        share = ratio * period - outside - 0.03 * ratio * period
        port = parse_paths(f"{folder}/port_{name}.rpt")[0]
        inside = port["cell"] + port["wire"] + port["setup"]
        rows.append((label, f"{outside:.1f}", f"{share:.3f}", f"{inside:.3f}", f"{port['slack']:+.3f}",
                     short(port["start"] if name.endswith("_in") else port["end"])))
    print(table(["Interface", "Outside (ns)", "Share (ns)", "Worst inside (ns)", "Slack (ns)", "Port"], rows))


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError, ValueError) as error:
        sys.exit(f"speed_table: {error}")
