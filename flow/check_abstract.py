#!/usr/bin/env python3
import re
import sys

SIDES = {"fs_": "north", "vin_": "west", "vout_": "east", "csr_": "south", "scan_": "south",
         "clk_": "south", "rst_": "south"}
PIN_LAYERS = {"north": "Metal2", "south": "Metal2", "east": "Metal3", "west": "Metal3"}
SUPPLY_LAYER = "TopMetal1"
BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE = "TopMetal2"


def def_pins(path):
    units = die = None
    pins = {}
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            pin_statement(statement, units, pins)
            statement = ""
    if units is None or die is None or not pins:
        raise SystemExit(f"check_abstract: {path} has no units, die or pins")
    return die, pins


def pin_statement(statement, units, pins):
    name = re.search(r"^\s*-\s+(\S+)", statement).group(1).replace("\\", "")
    use = re.search(r"\+ USE (\w+)", statement)
    use = use.group(1) if use else "SIGNAL"
    placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    origin = (0, 0) if placed is None else (int(placed.group(1)), int(placed.group(2)))
    orientation = "N" if placed is None else placed.group(3)
    if orientation != "N":
        raise SystemExit(f"check_abstract: pin {name} has orientation {orientation}, which the check does not turn")
    shapes = []
    for layer, x1, y1, x2, y2 in re.findall(
            r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        box = ((origin[0] + int(x1)) / units, (origin[1] + int(y1)) / units,
               (origin[0] + int(x2)) / units, (origin[1] + int(y2)) / units)
        shapes.append((layer, box))
    if not shapes:
        raise SystemExit(f"check_abstract: pin {name} has no shape in the DEF")
    pins[name] = (use, shapes)


def lef_macro(path, macro):
    size = None
    pins = {}
    obstructions = {}
    layers = set()
    inside = None
    pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if inside is None:
                if words[:2] == ["MACRO", macro]:
                    inside = "macro"
                continue
            if words[:2] == ["END", macro]:
                break
            if inside == "macro":
                if words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    inside, pin, layer = "pin", words[1], None
                    pins[pin] = ["SIGNAL", []]
                elif words[0] == "OBS":
                    inside, layer = "obs", None
            elif inside == "pin":
                if words[:2] == ["END", pin]:
                    inside = "macro"
                elif words[0] == "USE":
                    pins[pin][0] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                    layers.add(layer)
                elif words[0] == "RECT":
                    pins[pin][1].append((layer, tuple(float(word) for word in words[1:5])))
                elif "LAYER" in words:
                    layers.add(words[words.index("LAYER") + 1])
            elif inside == "obs":
                if words == ["END"]:
                    inside = "macro"
                elif words[0] == "LAYER":
                    layer = words[1]
                    layers.add(layer)
                elif words[0] == "RECT":
                    obstructions.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    if size is None:
        raise SystemExit(f"check_abstract: {path} has no macro {macro} with a size")
    return size, {name: (use, shapes) for name, (use, shapes) in pins.items()}, obstructions, layers


def covers(boxes, target):
    # union of the boxes against the target, slab by slab
    xs = sorted({target[0], target[2]} | {x for box in boxes for x in (box[0], box[2]) if target[0] < x < target[2]})
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= middle <= box[2])
        reach = target[1]
        for low, high in spans:
            if low > reach + 1e-6:
                break
            reach = max(reach, high)
        if reach < target[3] - 1e-6:
            return False
    return True


def side_of(box, die, tolerance=1e-3):
    sides = []
    if abs(box[3] - die[3]) < tolerance:
        sides.append("north")
    if abs(box[1] - die[1]) < tolerance:
        sides.append("south")
    if abs(box[2] - die[2]) < tolerance:
        sides.append("east")
    if abs(box[0] - die[0]) < tolerance:
        sides.append("west")
    return sides


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_abstract.py LEF DEF MACRO")
    lef_path, def_path, macro = sys.argv[1:]
    die, routed = def_pins(def_path)
    size, abstract, obstructions, layers = lef_macro(lef_path, macro)
    faults = []

    # outline
    die_size = (die[2] - die[0], die[3] - die[1])
    if any(abs(a - b) > 1e-3 for a, b in zip(size, die_size)):
        faults.append(f"size {size[0]} by {size[1]}, die {die_size[0]} by {die_size[1]}")
    outline = (0.0, 0.0, die_size[0], die_size[1])
    shift = (die[0], die[1])

    # pins as routed
    for name in sorted(set(routed) | set(abstract)):
        if name not in abstract:
            faults.append(f"pin {name} is missing")
            continue
        if name not in routed:
            faults.append(f"pin {name} is not in the layout")
            continue
        routed_use, routed_shapes = routed[name]
        use, shapes = abstract[name]
        wanted = sorted((layer, tuple(round(v - shift[i % 2], 3) for i, v in enumerate(box)))
                        for layer, box in routed_shapes)
        found = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in shapes)
        if use != routed_use:
            faults.append(f"pin {name} is {use}, routed as {routed_use}")
        if found != wanted:
            faults.append(f"pin {name} has other shapes than routed: {found[:2]} against {wanted[:2]}")

    # signal pins on their sides, the clocks and resets west of the other south pins
    south_x = {}
    for name, (use, shapes) in abstract.items():
        if use in ("POWER", "GROUND"):
            if {layer for layer, _ in shapes} != {SUPPLY_LAYER}:
                faults.append(f"supply pin {name} lies on {sorted({layer for layer, _ in shapes})}, not {SUPPLY_LAYER} alone")
            continue
        prefix = next((prefix for prefix in SIDES if name.startswith(prefix)), None)
        if prefix is None:
            faults.append(f"pin {name} has no side in the pin plan")
            continue
        side = SIDES[prefix]
        for layer, box in shapes:
            if side not in side_of(box, outline):
                faults.append(f"pin {name} is not on the {side} edge: {box}")
            if layer != PIN_LAYERS[side]:
                faults.append(f"pin {name} lies on {layer}, not {PIN_LAYERS[side]}")
        if side == "south":
            south_x.setdefault(prefix in ("clk_", "rst_"), []).append(min(box[0] for _, box in shapes))
    supplies = [name for name, (use, _) in abstract.items() if use in ("POWER", "GROUND")]
    if sorted(abstract[name][0] for name in supplies) != ["GROUND", "POWER"]:
        faults.append(f"supply pins {supplies}, not one power and one ground pin")
    if south_x.get(True) and south_x.get(False) and max(south_x[True]) >= min(south_x[False]):
        faults.append("a clock or reset pin lies east of a control or scan pin")
    if not south_x.get(True):
        faults.append("no clock or reset pin on the south edge")

    # obstructions
    for layer in BLOCKED:
        if not covers(obstructions.get(layer, []), outline):
            faults.append(f"the obstructions on {layer} leave part of the die open")
    if FREE in layers:
        faults.append(f"the abstract names {FREE}, which the chip routes over the block")

    signal = sum(1 for use, _ in abstract.values() if use not in ("POWER", "GROUND"))
    print(f"check_abstract: {macro} {size[0]} by {size[1]} um, {signal} signal pins and {len(supplies)} supply pins, "
          f"obstructions on {', '.join(sorted(obstructions))}")
    for fault in faults:
        print(f"check_abstract: {fault}")
    print(f"check_abstract: {'PASS' if not faults else 'FAIL'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
