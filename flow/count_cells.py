"""Count a layout's instances by kind, from its DEF or a Verilog netlist, to account for what each stage adds."""
import collections
import re
import sys

from cell_kinds import kind as kind_of, origin as origin_of


def instances(path):
    if path.endswith(".def"):
        inside = False
        with open(path) as lines:
            for line in lines:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return
                elif inside:
                    fields = line.split()
                    if len(fields) >= 3 and fields[0] == "-":
                        yield fields[1].replace("\\", ""), fields[2]
        sys.exit(f"{path}: no END COMPONENTS")
    cell = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\S+)\s*\(")
    with open(path) as lines:
        for line in lines:
            match = cell.match(line)
            if match:
                yield match.group(2).replace("\\", ""), match.group(1)


def main():
    for path in sys.argv[1:]:
        kinds = collections.Counter()
        origins = collections.Counter()
        total = 0
        for name, master in instances(path):
            total += 1
            kind = kind_of(master)
            kinds[kind] += 1
            if kind in ("buffer", "delay cell", "inverter"):
                origin = origin_of(name)
                origins[origin] += 1
        if total == 0:
            sys.exit(f"{path}: no instance")
        print(f"{path}: {total} instances")
        for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
            print(f"  {kind:28s} {count:8d}")
        for origin, count in sorted(origins.items(), key=lambda item: -item[1]):
            print(f"  buffers: {origin:19s} {count:8d}")


main()
