"""Compare the flow's timing of a routed layout with another timing of it, endpoint by endpoint and sink by sink.

Both inputs are tab-separated: 'slack SIDE VALUE ENDPOINT STARTPOINT' or sign-off's
'slack SIDE TYPE LEVEL VALUE ENDPOINT STARTPOINT', and 'sink CLOCK PIN ARRIVAL'.
"""
import argparse
import re
import statistics
import sys


def read(path):
    slack = {"max": {}, "min": {}}
    sinks = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                side = fields[1]
                if len(fields) == 5:
                    value, endpoint = fields[2], fields[3]
                elif len(fields) == 7:
                    value, endpoint = fields[4], fields[5]
                else:
                    sys.exit(f"{path}: unread slack line: {line.strip()}")
                endpoint = endpoint.replace("\\", "")
                old = slack[side].get(endpoint)
                if old is None or float(value) < old:
                    slack[side][endpoint] = float(value)
            elif fields[0] == "sink":
                if len(fields) != 4:
                    sys.exit(f"{path}: unread sink line: {line.strip()}")
                sinks[fields[2].replace("\\", "")] = (fields[1], float(fields[3]))
    return slack, sinks


def quadrants(def_path):
    """Instance name to quadrant (sw, se, nw, ne) from the DEF's die and placements."""
    where = {}
    width = height = None
    component = re.compile(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                width, height = numbers[2], numbers[3]
            match = component.match(line)
            if match:
                x, y = int(match.group(2)), int(match.group(3))
                where[match.group(1).replace("\\", "")] = ("n" if y > height / 2 else "s") + ("e" if x > width / 2 else "w")
            if line.startswith("END COMPONENTS"):
                break
    if width is None or not where:
        sys.exit(f"{def_path}: no die or no placed component")
    return where


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("reference")
    parser.add_argument("--label", default="flow,sign-off")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--def", dest="def_path")
    arguments = parser.parse_args()
    flow_name, reference_name = arguments.label.split(",")
    flow_slack, flow_sinks = read(arguments.flow)
    reference_slack, reference_sinks = read(arguments.reference)
    for side, title in (("max", "setup"), ("min", "hold")):
        worst = sorted(reference_slack[side].items(), key=lambda item: item[1])[: arguments.worst]
        if not worst:
            sys.exit(f"{arguments.reference}: no {title} endpoint")
        print(f"{title}: {arguments.worst} worst endpoints of {reference_name}, slack in ns")
        print(f"  {flow_name:>9} {reference_name:>9} {'difference':>10}  endpoint")
        for endpoint, value in worst:
            mine = flow_slack[side].get(endpoint)
            shown = f"{mine:9.3f} {value:9.3f} {mine - value:10.3f}" if mine is not None else f"{'(absent)':>9} {value:9.3f} {'':>10}"
            print(f"  {shown}  {endpoint}")
    common = [pin for pin in reference_sinks if pin in flow_sinks]
    if not common:
        sys.exit("no clock sink in both timings")
    differences = [flow_sinks[pin][1] - reference_sinks[pin][1] for pin in common]
    print(f"clock sinks: {len(common)} in both; {flow_name} minus {reference_name}: "
          f"mean {statistics.mean(differences):.3f}, least {min(differences):.3f}, most {max(differences):.3f} ns")
    if arguments.def_path:
        where = quadrants(arguments.def_path)
        print(f"  quadrant  sinks  {flow_name} mean  {reference_name} mean  difference")
        for quadrant in ("sw", "se", "nw", "ne"):
            pins = [pin for pin in common if where.get(pin.rsplit("/", 1)[0]) == quadrant]
            if not pins:
                continue
            mine = statistics.mean(flow_sinks[pin][1] for pin in pins)
            theirs = statistics.mean(reference_sinks[pin][1] for pin in pins)
            print(f"  {quadrant:>8} {len(pins):6d} {mine:10.3f} {theirs:14.3f} {mine - theirs:11.3f}")


main()
