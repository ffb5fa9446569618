import re
from collections import Counter, defaultdict

import numpy
import pya

width = int(width)


# cell outlines
def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths.split():
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


sizes, blocks = read_sizes(lefs)


# placed cells, port pins and nets
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
port_place = re.compile(r"-\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
cells = {}
ports = {}
nets = []
dbu = 1000.0
die = (0.0, 0.0, 0.0, 0.0)
with open(source) as handle:
    section = None
    pending = ""
    net_name = None
    members = None
    for line in handle:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                die = tuple(value / dbu for value in numbers[:4])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("PINS "):
                section = "pins"
            elif stripped.startswith("NETS "):
                section = "nets"
            continue
        if section in ("components", "pins"):
            if stripped.startswith("END "):
                section = None
                continue
            if stripped.startswith("- ") and section == "pins":
                pending = ""
            pending += " " + stripped
            if section == "components" and stripped.endswith(";"):
                match = component.search(pending)
                pending = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x) / dbu, int(y) / dbu, orient)
            elif section == "pins" and stripped.endswith(";"):
                match = port_place.search(pending)
                if match:
                    ports[match.group(1)] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
            continue
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            net_name = stripped.split()[1]
            members = []
            stripped = stripped[len(net_name) + 2:]
        if members is None:
            continue
        if stripped.startswith("+") or stripped.startswith("NEW"):
            nets.append((net_name, members))
            members = None
            continue
        members.extend(connection.findall(stripped))
        if stripped.endswith(";"):
            nets.append((net_name, members))
            members = None

# units by name
channel_units = ["u_writer", "u_pair", "u_luma", "u_slip", "u_vin", "u_vote", "u_stats", "g_zone"]
shared_units = ["u_fs", "u_csr"]
named = re.compile(r"^(u_ch(\d))[./](g_zone|u_[a-z_]+)")


def unit_of_name(name):
    match = named.match(name)
    if match:
        return match.group(1) + "." + match.group(3)
    head = re.split(r"[./]", name, maxsplit=1)[0]
    if head in shared_units:
        return head
    return None


clock_names = re.compile(r"^(clk_|clkbuf_|clkload|clkinv)")
unit = {}
kind = {}
for name, (master, x, y, orient) in cells.items():
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap") or master in blocks:
        continue
    if clock_names.match(name) or master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        kind[name] = "clock"
    elif name.startswith("scan_en_") or name.startswith("scan_in_buf"):
        kind[name] = "scan"
    else:
        kind[name] = "logic"
        found = unit_of_name(name)
        if found:
            unit[name] = found

# The synthesized logic and most repair buffers carry no hierarchy in their names, so each takes the unit that
# most of its neighbours on small nets belong to. Hierarchical net names count as neighbours too.
neighbours = defaultdict(list)
hints = defaultdict(Counter)
for net_name, members in nets:
    logic = [inst for inst, pin in members if kind.get(inst) == "logic"]
    if len(logic) < 2 or len(logic) > 24:
        continue
    net_unit = unit_of_name(net_name.replace("\\", ""))
    for member in logic:
        if net_unit:
            hints[member][net_unit] += 1
        neighbours[member].extend(other for other in logic if other != member)

unplaced = [name for name in kind if kind[name] == "logic" and name not in unit]
for round_number in range(100):
    changes = {}
    for name in unplaced:
        votes = Counter(hints[name])
        votes.update(unit[other] for other in neighbours[name] if other in unit)
        if votes:
            changes[name] = votes.most_common(1)[0][0]
    if not changes:
        break
    unit.update(changes)
    unplaced = [name for name in unplaced if name not in changes]

# palette: a family of hues for each channel, a shade in it for each unit
shades = [
    [(200, 30, 40), (255, 120, 60), (130, 20, 20), (255, 175, 155), (230, 80, 0), (160, 40, 90), (255, 205, 130),
     (240, 70, 120)],
    [(30, 140, 40), (140, 210, 60), (10, 80, 30), (165, 230, 165), (60, 185, 125), (100, 130, 30), (205, 240, 130),
     (0, 110, 90)],
    [(30, 80, 200), (100, 160, 255), (15, 30, 120), (175, 200, 255), (0, 115, 170), (70, 70, 165), (125, 140, 230),
     (70, 110, 140)],
    [(130, 40, 170), (205, 115, 230), (70, 10, 90), (225, 185, 240), (200, 0, 160), (150, 80, 120), (240, 150, 210),
     (100, 60, 210)],
]
palette = {}
for channel, family in enumerate(shades):
    for unit_name, shade in zip(channel_units, family):
        palette[f"u_ch{channel}.{unit_name}"] = shade
palette["u_fs"] = (240, 200, 0)
palette["u_csr"] = (0, 200, 200)
palette["other"] = (150, 150, 150)
background = pya.QColor(255, 255, 255)


def outline(master, orient):
    cell_width, cell_height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    return cell_width, cell_height


# Cells are far below a pixel, so each pixel takes the unit with the most cell area in the 3 x 3 pixels around it
# and is paled where the cells there are sparse. Clock and scan_en buffers are left out of the count.
die_width = die[2] - die[0]
die_height = die[3] - die[1]
scale = width / die_width
picture_height = int(round(die_height * scale))
categories = list(palette)
index_of = {name: index for index, name in enumerate(categories)}
area = numpy.zeros((len(categories), picture_height + 2, width + 2), dtype=numpy.float32)
counts = Counter()
for name, cell_kind in kind.items():
    if cell_kind != "logic":
        continue
    master, x, y, orient = cells[name]
    cell_width, cell_height = outline(master, orient)
    column = min(width - 1, max(0, int((x + cell_width / 2) * scale)))
    row = min(picture_height - 1, max(0, int(picture_height - (y + cell_height / 2) * scale)))
    category = unit.get(name, "other")
    area[index_of[category], row + 1, column + 1] += cell_width * cell_height
    counts[category] += 1
near = sum(area[:, 1 + dy:1 + dy + picture_height, 1 + dx:1 + dx + width] for dy in (-1, 0, 1) for dx in (-1, 0, 1))
choice = near.argmax(axis=0)
coverage = near.sum(axis=0) / (9.0 / scale / scale)
strength = numpy.clip(coverage / 0.45, 0.0, 1.0)[:, :, None]
colours = numpy.array([palette[name] for name in categories], dtype=numpy.float32)
pixels = 255.0 - strength * (255.0 - colours[choice])
pixels[coverage < 0.04] = 255.0
image = pya.QImage()
image.loadFromData(f"P6 {width} {picture_height} 255\n".encode() + pixels.round().astype(numpy.uint8).tobytes())


def box(x, y, cell_width, cell_height, scale, height):
    return pya.QRectF(x * scale, height - (y + cell_height) * scale, cell_width * scale, cell_height * scale)


# clock trunks: lines from each trunk or tap buffer to the buffers it drives, along x and then y as they were laid
# The trim buffers between two stages of a tap's trunk are passed through.
# The sub-taps and the levels below them, whose names begin with their tap's, stay off the picture.
tree_names = re.compile(r"^(clk_[a-z]+)_(trunk_|h[ewns]+_|feed)")
below_taps = re.compile(r"_(sub|reach)\d")
chained = {name: tree_names.match(name).group(1) for name in kind
           if tree_names.match(name) and not below_taps.search(name)}
tree = {name: clock for name, clock in chained.items() if "_trim" not in name}
driver_of = {}
loads_of = defaultdict(list)
for net_name, members in nets:
    drivers = [inst for inst, pin in members if pin in ("X", "Y", "GCLK") and inst != "PIN"]
    sources = [pin for inst, pin in members if inst == "PIN" and pin in ("clk_core", "clk_ctrl")]
    driver = drivers[0] if drivers else ("PIN " + sources[0] if sources else None)
    if driver is None or (driver not in chained and not driver.startswith("PIN ")):
        continue
    for inst, pin in members:
        if inst == "PIN" or inst == driver:
            continue
        if inst in chained:
            driver_of[inst] = driver
        elif driver in tree:
            loads_of[driver].append(inst)
for name in tree:
    driver = driver_of.get(name)
    while driver in chained and driver not in tree:
        driver = driver_of.get(driver)
    driver_of[name] = driver


# The two trees share the tap points, so clk_ctrl is drawn a few pixels off to stay visible.
def centre(name, scale, height, clock):
    offset = 4.0 if clock == "clk_ctrl" else 0.0
    if name.startswith("PIN "):
        x, y = ports[name[4:]]
        return x * scale + offset, height - y * scale - offset
    master, x, y, orient = cells[name]
    cell_width, cell_height = outline(master, orient)
    return (x + cell_width / 2) * scale + offset, height - (y + cell_height / 2) * scale - offset


def pen(colour, line_width):
    drawn = pya.QPen(colour)
    drawn.setWidthF(line_width)
    return drawn


centred = pya.Qt.AlignCenter.to_i()
left_aligned = pya.Qt.AlignLeft.to_i() | pya.Qt.AlignVCenter.to_i()
legend_height = 100
final = pya.QImage(width, picture_height + legend_height, pya.QImage.Format_RGB32)
final.fill(background)
painter = pya.QPainter(final)
painter.drawImage(0, 0, image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

# macros and the die
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen(pya.QColor(0, 0, 0), 1.2))
painter.setFont(pya.QFont("DejaVu Sans", 7))
for name, (master, x, y, orient) in cells.items():
    if master not in blocks:
        continue
    cell_width, cell_height = outline(master, orient)
    frame = box(x, y, cell_width, cell_height, scale, picture_height)
    painter.drawRect(frame)
    match = re.match(r"u_ch(\d)[./](?:u_pair[./])?u_(luma|sram_a|sram_b)", name)
    if match:
        painter.drawText(frame, centred, f"ch{match.group(1)} {match.group(2)}")
painter.drawRect(pya.QRectF(0.5, 0.5, width - 1, picture_height - 1))

# clk_ctrl is dashed, because its trunk runs beside that of clk_core
black = pya.QColor(0, 0, 0)


def clock_pen(clock, line_width):
    drawn = pen(black, line_width)
    if clock == "clk_ctrl":
        drawn.setStyle(pya.Qt.DashLine)
    return drawn


for name, clock in sorted(tree.items()):
    driver = driver_of.get(name)
    if driver is None:
        continue
    x0, y0 = centre(driver, scale, picture_height, clock)
    x1, y1 = centre(name, scale, picture_height, clock)
    painter.setPen(clock_pen(clock, 2.0))
    painter.drawLine(pya.QPointF(x0, y0), pya.QPointF(x1, y0))
    painter.drawLine(pya.QPointF(x1, y0), pya.QPointF(x1, y1))

# A tap driver, which drives cells off the trunks, is a ring.
painter.setPen(pen(black, 1.5))
for name, clock in tree.items():
    x, y = centre(name, scale, picture_height, clock)
    if loads_of.get(name):
        painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255)))
        painter.drawEllipse(pya.QPointF(x, y), 4.0, 4.0)
    else:
        painter.setBrush(pya.QBrush(black))
        painter.drawRect(pya.QRectF(x - 2.0, y - 2.0, 4.0, 4.0))

# legend
painter.setRenderHint(pya.QPainter.Antialiasing, False)
painter.setFont(pya.QFont("DejaVu Sans", 8))
top = picture_height + 6
left = 8
column = 60
row = 17
painter.setPen(black)
for index, unit_name in enumerate(channel_units):
    painter.drawText(pya.QRectF(left + 42 + index * column, top, column, row), left_aligned, unit_name)
for channel in range(4):
    y = top + (channel + 1) * row
    painter.setPen(black)
    painter.drawText(pya.QRectF(left, y, 42, row), left_aligned, f"u_ch{channel}")
    for index, unit_name in enumerate(channel_units):
        painter.fillRect(pya.QRectF(left + 42 + index * column, y + 2, column - 8, row - 4),
                         pya.QColor(*palette[f"u_ch{channel}.{unit_name}"]))
extra_left = left + 42 + len(channel_units) * column + 14
for index, label in enumerate(["u_fs", "u_csr"]):
    y = top + (index + 1) * row
    painter.fillRect(pya.QRectF(extra_left, y + 2, 24, row - 4), pya.QColor(*palette[label]))
    painter.setPen(black)
    painter.drawText(pya.QRectF(extra_left + 30, y, 80, row), left_aligned, label)
painter.drawText(pya.QRectF(extra_left, top + 3 * row, 200, row), left_aligned, "pale where cells are sparse")
painter.drawText(pya.QRectF(extra_left, top + 4 * row, 200, row), left_aligned, "unnamed cells: unit of their nets")
painter.setRenderHint(pya.QPainter.Antialiasing, True)
clock_left = extra_left + 190
for index, clock in enumerate(["clk_core", "clk_ctrl"]):
    y = top + (index + 1) * row + row / 2
    painter.setPen(clock_pen(clock, 2.0))
    painter.drawLine(pya.QPointF(clock_left, y), pya.QPointF(clock_left + 24, y))
    painter.setPen(black)
    painter.drawText(pya.QRectF(clock_left + 30, y - row / 2, 120, row), left_aligned, f"{clock} trunk")
y = top + 3 * row + row / 2
painter.setPen(pen(black, 1.5))
painter.setBrush(pya.QBrush(black))
painter.drawRect(pya.QRectF(clock_left + 10, y - 2, 4, 4))
painter.drawText(pya.QRectF(clock_left + 30, y - row / 2, 120, row), left_aligned, "trunk buffer")
y += row
painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255)))
painter.drawEllipse(pya.QPointF(clock_left + 12, y), 4.0, 4.0)
painter.drawText(pya.QRectF(clock_left + 30, y - row / 2, 120, row), left_aligned, "tap driver")
painter.end()

picture = final.convertToFormat(pya.QImage.Format_Indexed8)
picture.setText("Comment", "make picture-units")
picture.save(target, "PNG")
print("picture_units: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
print(f"picture_units: {len(tree)} tree buffers, {sum(1 for name in tree if loads_of.get(name))} tap drivers, {target}")
