"""Sum the power check's per-instance table by group, by kind of cell and by unit."""
import collections
import math
import os
import re
import sys

from cell_kinds import STAGES, first, kind, origin

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("clock", "sequential", "combinational", "macro")

# power kinds from the master's kind, and for buffers, inverters and delay cells from the stage that named them
BY_KIND = {
    "macro": "macros",
    "filler": "fillers, taps, diodes",
    "tap": "fillers, taps, diodes",
    "antenna diode": "fillers, taps, diodes",
    "tie": "ties",
    "scan flop": "registers",
    "other flop or latch": "registers",
    "clock gate": "clock gates",
}
BY_STAGE = {
    "clock trunk, tap and trim": "clock trunks and taps",
    "clock tree": "clock trunks and taps",
    "clock trunk and tap": "clock trunks and taps",
    "clock trim": "clock trims",
    "gated branch": "gated-branch buffers",
    "hold repair": "hold buffers",
    "setup repair": "setup and design repair",
    "design repair": "setup and design repair",
    "scan_en tree": "scan_en tree",
    "port buffer": "port buffers",
}
POWER_KINDS = ("clock trunks and taps", "clock trims", "clock gates", "gated-branch buffers", "registers",
               "hold buffers", "hold delay cells", "setup and design repair", "scan_en tree", "port buffers", "ties",
               "logic", "macros", "fillers, taps, diodes")
CLOCK_TREE = ("clock trunks and taps", "clock trims", "gated-branch buffers")


def fail(message):
    sys.exit(f"power_table: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def read_groups(path):
    members = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if fields[:1] == ["GROUP"]:
            if len(fields) != 3 or fields[1] not in members:
                fail(f"{path} line {number}: unparsed GROUP line: {line}")
            members[fields[1]].add(fields[2])
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not (fields[:1] == ["CLOCK"] or line.startswith(("[WARNING", "[INFO"))):
            fail(f"{path} line {number}: unparsed line: {line[:80]}")
    for group, names in members.items():
        if not names:
            fail(f"{path}: no GROUP {group} line")
    if not finished:
        fail(f"{path}: no SCRIPT FINISHED line, the log is cut short")
    return members


def read_power(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path} line {number}: {len(fields)} fields, {len(HEADER)} expected")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: not a number in {' '.join(fields[2:])}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path} line {number}: not a finite number in {' '.join(fields[2:])}")
        if fields[0] in rows:
            fail(f"{path} line {number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def power_kind(name, master):
    base = kind(master)
    if base not in ("buffer", "inverter", "delay cell"):
        return BY_KIND.get(base, "logic")
    stage = first(STAGES, name, None) or origin(name)
    if stage == "hold repair" and base == "delay cell":
        return "hold delay cells"
    return BY_STAGE.get(stage, "logic")


def summed_registers(registers, units):
    return sum(registers[unit][0] for unit in units), sum(registers[unit][1] for unit in units)


def main():
    if len(sys.argv) != 2:
        fail("usage: power_table.py POWER_DIR")
    folder = sys.argv[1]
    members = read_groups(os.path.join(folder, "clocks.log"))
    rows = read_power(os.path.join(folder, "instances.tsv"))
    for group, names in members.items():
        missing = sorted(names - rows.keys())
        if missing:
            fail(f"clocks.log names {len(missing)} {group} instances that instances.tsv lacks, {missing[0]} first")

    # sums: count, internal, switching, leakage, total
    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    registers = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, values) in rows.items():
        cell_kind = power_kind(name, master)
        if name in members["clock"]:
            group = "clock"
        elif cell_kind == "macros":
            group = "macro"
        elif name in members["sequential"]:
            group = "sequential"
        else:
            group = "combinational"
        if "." in name:
            unit = name.split(".")[0]
        elif group == "clock":
            unit = cell_kind
        else:
            unit = "top"
        for sums in (by_group[group], by_kind[cell_kind]):
            sums[0] += 1
            for index, value in enumerate(values, 1):
                sums[index] += value * 1e3
        by_unit[unit][group] += values[3] * 1e3
        if cell_kind == "registers":
            registers[unit][0] += 1
            registers[unit][1] += values[3] * 1e3

    out = []
    columns = f"{'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>9}"

    def sums_line(label, sums):
        count, internal, switching, leakage, total = sums
        return f"{label:26} {count:9,} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {total:9.3f}"

    def summed(table, keys):
        return [sum(table[key][index] for key in keys) for index in range(5)]

    out.append(f"power by group, mW ({len(rows):,} instances in {folder})")
    out.append(f"{'group':26} {columns}")
    for group in GROUPS:
        out.append(sums_line(group, by_group[group]))
    out.append(sums_line("total", summed(by_group, GROUPS)))

    out.append("")
    out.append("power by kind of cell, mW")
    out.append(f"{'kind':26} {columns}")
    for cell_kind in POWER_KINDS:
        out.append(sums_line(cell_kind, by_kind[cell_kind]))
    out.append(sums_line("total", summed(by_kind, POWER_KINDS)))
    logical = [cell_kind for cell_kind in POWER_KINDS if cell_kind != "fillers, taps, diodes"]
    out.append(sums_line("without fillers and diodes", summed(by_kind, logical)))

    channels = sorted((unit for unit in by_unit if re.fullmatch(r"u_ch\d+", unit)), key=lambda unit: int(unit[4:]))
    others = sorted(unit for unit in by_unit if unit.startswith("u_") and unit not in channels)
    units = channels + others + ["top"] + [unit for unit in CLOCK_TREE if unit in by_unit]

    def unit_line(label, power, count, register_power):
        cells = " ".join(f"{power[group]:13.3f}" for group in GROUPS)
        total = sum(power[group] for group in GROUPS)
        if not count:
            return f"{label:26} {cells} {total:9.3f}"
        return f"{label:26} {cells} {total:9.3f} {count:9,.0f} {register_power / count * 1e3:9.2f}"

    out.append("")
    out.append("power by unit and group, mW, with the mean power of a register in uW")
    out.append(f"{'unit':26} " + " ".join(f"{group:>13}" for group in GROUPS)
               + f" {'total':>9} {'registers':>9} {'mean':>9}")
    for unit in units:
        out.append(unit_line(unit, by_unit[unit], *registers[unit]))
    every = {group: sum(by_unit[unit][group] for unit in units) for group in GROUPS}
    out.append(unit_line("total", every, *summed_registers(registers, units)))
    if channels:
        share = len(channels)
        mean = {group: sum(by_unit[unit][group] for unit in channels) / share for group in GROUPS}
        count, power = summed_registers(registers, channels)
        out.append(unit_line("u_chN, one channel (mean)", mean, count / share, power / share))
    print("\n".join(out))


main()
