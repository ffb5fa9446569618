"""Count a layout's instances by kind, from its DEF or a Verilog netlist, to account for what each stage adds."""
import collections
import re
import sys

KINDS = (
    ("macro", r"^RM_IHPSG13"),
    ("filler", r"^sg13g2_(fill|decap)"),
    ("tap", r"^sg13g2_tap|TAP"),
    ("antenna diode", r"^sg13g2_antenna"),
    ("tie", r"^sg13g2_tie"),
    ("scan flop", r"^sg13g2_sdf"),
    ("delay cell", r"^sg13g2_dlygate"),
    ("other flop or latch", r"^sg13g2_(df|dlh|dll|sdl)"),
    ("clock gate", r"^sg13g2_(s?lgcp)"),
    ("buffer", r"^sg13g2_buf"),
    ("inverter", r"^sg13g2_inv"),
)

# buffers and delay cells by the stage that names them
ORIGINS = (
    ("port buffer", r"^(input|output)\d+$"),
    ("scan_en tree", r"^scan_en_"),
    ("clock trunk, tap and trim", r"^clk_(core|ctrl)_(trunk|h)"),
    ("clock tree", r"^clkbuf|^clkload|_split\d*$"),
    ("hold repair", r"^hold\d+"),
    ("setup repair", r"^rebuffer\d+|^split\d+|^gate_clone"),
    ("design repair", r"^(wire|max_length|load_slew|fanout)\d+"),
)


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
            kind = next((label for label, pattern in KINDS if re.search(pattern, master)), "logic")
            kinds[kind] += 1
            if kind in ("buffer", "delay cell", "inverter"):
                origin = next((label for label, pattern in ORIGINS if re.search(pattern, name)), "synthesis or unnamed")
                origins[origin] += 1
        if total == 0:
            sys.exit(f"{path}: no instance")
        print(f"{path}: {total} instances")
        for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
            print(f"  {kind:28s} {count:8d}")
        for origin, count in sorted(origins.items(), key=lambda item: -item[1]):
            print(f"  buffers: {origin:19s} {count:8d}")


main()
