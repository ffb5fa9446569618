#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "assign"}
WIDTH_BINS = [(1, 8), (9, 64), (65, 256), (257, None)]


def fail(message):
    print(f"register_enables: {message}", file=sys.stderr)
    sys.exit(1)


def is_register(cell):
    return cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_dfr")


def is_repeater(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells, pins = {}, {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS:
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        connections = {}
        for pin, net in pin_pattern.findall(body):
            net = clean(net)
            if net:
                connections[pin] = net
        cells[name] = cell
        pins[name] = connections
    if not cells:
        fail(f"{path}: no instances")
    return cells, pins


# activity
def read_activity(path):
    activity = {}
    set_line = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    loader, depth = False, 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if loader:
                depth += line.count("{") - line.count("}")
                continue
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = set_line.match(line)
            if match:
                key = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[key] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed activity line: {line}")
                continue
            # the loader that applies the table closes the file
            if line.startswith("foreach ") and activity:
                loader, depth = True, line.count("{") - line.count("}")
                continue
            fail(f"{path}:{number}: unparsed activity line: {line}")
    if loader and depth != 0:
        fail(f"{path}: the closing loader block is not balanced")
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


# power
def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed power line")
            try:
                power[fields[0]] = (float(fields[2]), float(fields[5]))
            except ValueError:
                fail(f"{path}:{number}: unparsed power line")
    if not power:
        fail(f"{path}: no instances")
    return power


# clock tree
def read_clocks(path):
    tree = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] == "clock":
                tree.add(fields[2])
    if not tree:
        fail(f"{path}: no clock tree cells")
    return tree


def array_name(register):
    base = register.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def generic(name):
    return re.sub(r"^u_ch\d+\.", "u_chN.", name)


def unit_name(array):
    return array.rsplit(".", 1)[0] if "." in array else "(top)"


def first_index(register):
    match = re.match(r"\[(\d+)\]", register.split("$", 1)[0][len(array_name(register)):])
    return match.group(1) if match else ""


def label(arrays, indices):
    # one entry of several arrays written together
    index = ""
    if len(indices) == 1 and len(arrays) > 1 and next(iter(indices)):
        index = f"[{next(iter(indices))}]"
    names = [arrays[0]] + [a.rsplit(".", 1)[-1] for a in arrays[1:3]]
    more = f" +{len(arrays) - 3}" if len(arrays) > 3 else ""
    return ",".join(names) + more + index


def width_bin(count):
    for low, high in WIDTH_BINS:
        if high is None or count <= high:
            return f"{low}-{high}" if high else f"over {low - 1}"
    return "?"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("power")
    parser.add_argument("clocks")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()
    for path in (args.netlist, args.activity, args.power, args.clocks):
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    cells, pins = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    power = read_power(args.power)
    clock_tree = read_clocks(args.clocks)

    driver, loads = {}, defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def act(name, pin):
        return activity.get(f"{name}.{pin}")

    def watts(name):
        return power.get(name, (0.0, 0.0))

    def climb(net):
        # through repeaters back to the net of the first logic driver
        parity, chain = 0, []
        while net in driver:
            name, _ = driver[net]
            if not is_repeater(cells[name]) or "A" not in pins[name]:
                break
            chain.append(name)
            parity ^= is_inverter(cells[name])
            net = pins[name]["A"]
        return net, parity, chain

    registers = sorted(name for name, cell in cells.items() if is_register(cell))
    if not registers:
        fail("no registers in the netlist")
    for name in registers:
        for pin in pins[name]:
            if pins[name][pin] in ("1'b0", "1'b1"):
                continue
            if act(name, pin) is None:
                fail(f"register pin {name}.{pin} has no activity")

    # feedback of each register
    info = {}
    for name in registers:
        q = pins[name].get("Q")
        entry = {"form": "none", "select": None, "root": None, "load": None, "gates": []}
        info[name] = entry
        if q is None or "D" not in pins[name]:
            continue
        gate_net, parity_d, chain_d = climb(pins[name]["D"])
        if gate_net not in driver:
            continue
        gate, _ = driver[gate_net]
        cell = cells[gate]
        if is_register(cell):
            continue
        connections = pins[gate]

        def leg(pin):
            if pin not in connections:
                return None, 0
            root, parity, _ = climb(connections[pin])
            return root, parity

        inverting = 1 if cell.startswith(("sg13g2_a22oi", "sg13g2_a21oi")) else 0
        own = [p for p in connections if p not in OUTPUT_PINS and leg(p)[0] == q]
        holding = [p for p in own if parity_d ^ inverting ^ leg(p)[1] == 0]
        inverters = [c for c in chain_d if is_inverter(cells[c])]
        hold_select = None
        if cell.startswith("sg13g2_mux2") and holding in (["A0"], ["A1"]):
            entry["form"] = "mux2"
            entry["select"] = (gate, "S")
            duty = act(gate, "S")[1]
            entry["load"] = duty if holding == ["A0"] else 1.0 - duty
        elif cell.startswith("sg13g2_a22oi") and len(holding) == 1:
            pairs = [("A1", "A2"), ("B1", "B2")]
            own_pair = next(p for p in pairs if holding[0] in p)
            hold_select = own_pair[1] if holding[0] == own_pair[0] else own_pair[0]
            other_pair = next(p for p in pairs if p is not own_pair)
            hold_root, hold_parity = leg(hold_select)
            entry["load"] = 1.0 - act(gate, hold_select)[1]
            entry["form"] = "and-or"
            entry["select"] = (gate, hold_select)
            for pin in other_pair:
                root, parity = leg(pin)
                if root == hold_root and parity != hold_parity:
                    entry["form"] = "aoi-mux"
                    entry["select"] = (gate, pin)
                    entry["load"] = act(gate, pin)[1]
        elif cell.startswith(("sg13g2_a21oi", "sg13g2_a21o_")) and len(holding) == 1 and holding[0] in ("A1", "A2"):
            hold_select = "A2" if holding[0] == "A1" else "A1"
            entry["form"] = "and-or"
            entry["select"] = (gate, hold_select)
            entry["load"] = 1.0 - act(gate, hold_select)[1]
        elif own:
            entry["form"] = "other:" + re.sub(r"^sg13g2_|_\d+$", "", cell)
        else:
            # own output two gates back (and-or built from simple gates)
            found = False
            for pin in connections:
                if pin in OUTPUT_PINS:
                    continue
                net, _, _ = climb(connections[pin])
                if net in driver and not is_register(cells[driver[net][0]]):
                    inner, _ = driver[net]
                    if any(climb(n)[0] == q for p, n in pins[inner].items() if p not in OUTPUT_PINS):
                        found = True
            if found:
                entry["form"] = "other:2-level"
        if entry["select"]:
            entry["gates"] = [gate] + inverters
            root, _, _ = climb(pins[entry["select"][0]][entry["select"][1]])
            entry["root"] = root

    # groups by enable root
    groups = defaultdict(list)
    for name in registers:
        if info[name]["root"]:
            groups[info[name]["root"]].append(name)
    if not groups:
        fail("no register with an enable found")
    owner = {}
    for root, members in groups.items():
        for name in members:
            owner[name] = root

    # enable trees
    feedback_gates = defaultdict(set)
    for name in registers:
        for gate in info[name]["gates"]:
            if owner.get(name):
                feedback_gates[owner[name]].add(gate)

    def tree_of(root):
        found, stack = [], [root]
        while stack:
            net = stack.pop()
            for name, pin in loads.get(net, []):
                if pin == "A" and is_repeater(cells[name]) and name not in clock_tree:
                    found.append(name)
                    out = pins[name].get("Y", pins[name].get("X"))
                    if out:
                        stack.append(out)
        return found

    leaf_memo = {}

    def leaves(name):
        if name in leaf_memo:
            return leaf_memo[name]
        leaf_memo[name] = set()
        result = set()
        out = pins[name].get("Y", pins[name].get("X"))
        for load, pin in loads.get(out, []):
            if is_repeater(cells[load]) and pin == "A" and load not in clock_tree:
                result |= leaves(load)
            else:
                result.add(load)
        leaf_memo[name] = result
        return result

    # clock cells that drive one group alone
    clock_owner = {}

    def clock_group(name):
        if name in clock_owner:
            return clock_owner[name]
        clock_owner[name] = None
        outs = [n for p, n in pins.get(name, {}).items() if p in OUTPUT_PINS]
        mine = set()
        for out in outs:
            for load, _ in loads.get(out, []):
                if load in clock_tree:
                    mine.add(clock_group(load))
                else:
                    mine.add(owner.get(load))
        result = mine.pop() if len(mine) == 1 else None
        clock_owner[name] = result
        return result

    for name in clock_tree:
        if name in cells:
            clock_group(name)
    clock_cells = defaultdict(list)
    for name, root in clock_owner.items():
        if root:
            clock_cells[root].append(name)

    # per group figures
    rows = []
    for root, members in groups.items():
        arrays = sorted({generic(array_name(n)) for n in members})
        specific = sorted({array_name(n) for n in members})
        indices = {first_index(n) for n in members}
        clock_rate = [act(n, "CLK")[0] / 2.0 for n in members]
        q_toggles = sum(act(n, "Q")[0] / rate for n, rate in zip(members, clock_rate) if rate > 0) / len(members)
        load = sum(info[n]["load"] for n in members) / len(members)
        forms = defaultdict(int)
        for n in members:
            forms[info[n]["form"]] += 1
        tree = tree_of(root)
        gates = feedback_gates[root]
        exclusive = [b for b in tree if leaves(b) and leaves(b) <= gates]
        rows.append({
            "root": root,
            "count": len(members),
            "array": label(specific, indices),
            "generic": label(arrays, set()),
            "unit": generic(unit_name(array_name(members[0]))),
            "load": load,
            "q_toggles": q_toggles,
            "reg_power": sum(watts(n)[1] for n in members),
            "reg_internal": sum(watts(n)[0] for n in members),
            "mux_count": len(gates),
            "mux_power": sum(watts(g)[1] for g in gates),
            "tree_count": len(tree),
            "tree_power": sum(watts(b)[1] for b in tree),
            "own_tree_count": len(exclusive),
            "own_tree_power": sum(watts(b)[1] for b in exclusive),
            "clock_count": len(clock_cells[root]),
            "clock_power": sum(watts(c)[1] for c in clock_cells[root]),
            "forms": dict(forms),
        })
    for row in rows:
        row["cost"] = row["reg_power"] + row["mux_power"] + row["own_tree_power"] + row["clock_power"]
    rows.sort(key=lambda r: -r["cost"])

    # reference: registers behind the existing clock gates
    gated = {}
    gate_cells = sorted(n for n, c in cells.items() if c.startswith("sg13g2_slgcp"))
    drive_power = []
    for gate in gate_cells:
        stack = [pins[gate]["GCLK"]]
        while stack:
            net = stack.pop()
            for load, _ in loads.get(net, []):
                if is_register(cells[load]):
                    gated[load] = gate
                elif is_repeater(cells[load]):
                    drive_power.append(watts(load)[1])
                    stack.append(pins[load].get("Y", pins[load].get("X")))
    ungated = [n for n in registers if n not in gated and info[n]["root"]]
    uw = 1e6

    def mean(values):
        return sum(values) / len(values) if values else float("nan")

    # printout
    def table(title, header, lines):
        print(f"\n{title}")
        widths = [max(len(str(x)) for x in column) for column in zip(header, *lines)] if lines else [len(h) for h in header]
        print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
        for line in lines:
            print("  ".join(str(x).ljust(w) for x, w in zip(line, widths)))

    forms = defaultdict(int)
    for name in registers:
        forms[info[name]["form"]] += 1
    enabled = sum(len(m) for m in groups.values())
    print(f"registers {len(registers)}, with an enable {enabled} in {len(groups)} enable roots, "
          f"behind the existing clock gates {len(gated)}")
    table("feedback form", ["form", "registers"], sorted(forms.items(), key=lambda f: -f[1]))

    by_unit = defaultdict(lambda: [0, 0, 0.0])
    for name in registers:
        unit = generic(unit_name(array_name(name)))
        by_unit[unit][0] += 1
        if info[name]["root"]:
            by_unit[unit][1] += 1
            by_unit[unit][2] += watts(name)[1]
    table("by unit", ["unit", "registers", "with enable", "their power uW"],
          [(u, a, b, f"{p * uw:.1f}") for u, (a, b, p) in sorted(by_unit.items())])

    by_width = defaultdict(lambda: [0, 0, 0.0])
    for row in rows:
        key = width_bin(row["count"])
        by_width[key][0] += 1
        by_width[key][1] += row["count"]
        by_width[key][2] += row["cost"]
    table("by group width", ["width", "groups", "registers", "cost uW"],
          [(f"{low}-{high}" if high else f"over {low - 1}", *[by_width[f"{low}-{high}" if high else f"over {low - 1}"][i] for i in (0, 1)],
            f"{by_width[f'{low}-{high}' if high else f'over {low - 1}'][2] * uw:.1f}") for low, high in WIDTH_BINS])

    by_array = defaultdict(lambda: {"groups": 0, "count": 0, "load": 0.0, "cost": 0.0, "reg": 0.0})
    for row in rows:
        item = by_array[row["generic"]]
        item["groups"] += 1
        item["count"] += row["count"]
        item["load"] += row["load"] * row["count"]
        item["cost"] += row["cost"]
        item["reg"] += row["reg_power"]
    table("by RTL array", ["array", "groups", "registers", "load", "registers uW", "cost uW"],
          [(a, v["groups"], v["count"], f"{v['load'] / v['count']:.4f}", f"{v['reg'] * uw:.1f}", f"{v['cost'] * uw:.1f}")
           for a, v in sorted(by_array.items(), key=lambda x: -x[1]["cost"])])

    header = ["width", "unit", "array", "enable root", "load", "Q/clk", "regs uW", "mux", "mux uW",
              "tree", "tree uW", "own", "own uW", "clk", "clk uW", "cost uW"]
    lines = []
    for row in rows[:args.top] if args.top > 0 else rows:
        lines.append((row["count"], row["unit"], row["array"], row["root"], f"{row['load']:.4f}", f"{row['q_toggles']:.4f}",
                      f"{row['reg_power'] * uw:.1f}", row["mux_count"], f"{row['mux_power'] * uw:.1f}",
                      row["tree_count"], f"{row['tree_power'] * uw:.1f}", row["own_tree_count"],
                      f"{row['own_tree_power'] * uw:.1f}", row["clock_count"], f"{row['clock_power'] * uw:.1f}",
                      f"{row['cost'] * uw:.1f}"))
    table(f"groups by cost (first {len(lines)} of {len(rows)})", header, lines)

    # clock gating estimate
    gate_power = mean([watts(g)[1] for g in gate_cells]) if gate_cells else 0.0
    drive = mean(drive_power) if drive_power else 0.0
    ungated_power = mean([watts(n)[1] for n in ungated])
    ungated_internal = mean([watts(n)[0] for n in ungated])
    print(f"\nreference: {len(gate_cells)} clock gates {gate_power * uw:.2f} uW each, drive buffers {drive * uw:.2f} uW each, "
          f"registers with an enable {ungated_power * uw:.3f} uW each ({ungated_internal * uw:.3f} internal)")
    behind = defaultdict(list)
    for name, gate in gated.items():
        behind[generic(array_name(name))].append(name)
    lines = []
    residual, largest = 0.0, 0
    for array, members in sorted(behind.items()):
        duty = mean([act(gated[n], "GATE")[1] for n in members])
        measured = mean([watts(n)[1] for n in members])
        predicted = ungated_power - ungated_internal * (1.0 - duty)
        # the largest gated array calibrates what a gated register keeps beyond the estimate
        if len(members) > largest:
            residual, largest = measured - predicted, len(members)
        lines.append((array, len(members), len({gated[n] for n in members}), f"{duty:.4f}",
                      f"{measured * uw:.3f}", f"{predicted * uw:.3f}"))
    table("registers behind the existing clock gates", ["array", "registers", "gates", "enable duty", "measured uW", "estimate uW"], lines)
    lines = []
    estimate_by_array = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for row in rows:
        if row["count"] < 9:
            continue
        saved = row["reg_internal"] * (1.0 - row["load"]) + row["mux_power"] + row["own_tree_power"] + row["clock_power"]
        checked = saved - residual * row["count"]
        net = checked - gate_power - drive
        item = estimate_by_array[row["generic"]]
        item[0] += 1
        item[1] += row["count"]
        item[2] += checked
        item[3] += net
        lines.append((row["count"], row["array"], row["root"], f"{row['load']:.4f}", f"{saved * uw:.1f}",
                      f"{checked * uw:.1f}", f"{(gate_power + drive) * uw:.1f}", f"{net * uw:.1f}"))
    print(f"\nresidual of a gated register beyond the estimate: {residual * uw:.3f} uW")
    table("clock gating estimate (groups of 9 or more)",
          ["width", "array", "enable root", "load", "saved uW", "checked uW", "cost uW", "net uW"],
          lines[:args.top] if args.top > 0 else lines)
    table("clock gating estimate by RTL array", ["array", "groups", "registers", "checked uW", "net uW"],
          [(a, v[0], v[1], f"{v[2] * uw:.1f}", f"{v[3] * uw:.1f}") for a, v in sorted(estimate_by_array.items(), key=lambda x: -x[1][3])])
    print(f"\ntotal net saving of groups of 9 or more: "
          f"{sum(float(l[7]) for l in lines):.1f} uW over {sum(l[0] for l in lines)} registers in {len(lines)} groups")


if __name__ == "__main__":
    main()
