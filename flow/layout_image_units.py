import collections
import re
import pya

colours = {
    "u_ingress": 0x1f77b4,
    "u_buffer_port": 0x17becf,
    "u_correlator": 0x2ca02c,
    "u_pilot": 0xbcbd22,
    "u_frame": 0x8c564b,
    "u_fft": 0xd62728,
    "u_interp": 0xe377c2,
    "u_egress": 0x9467bd,
    "u_scheduler": 0xff7f0e,
    "u_regfile": 0xf4d03f,
    "u_reg_port": 0x0b5345,
    "clock tree, reset sync": 0x505050,
    "flow buffers": 0xb8b8b8,
}
clock_class = "clock tree, reset sync"
buffer_class = "flow buffers"
reset_units = ("u_reset_sync", "u_reg_reset_sync")

# A derivative's instances lie under its wrapper, whose prefix is taken off.
prefix = globals().get("hierarchy_prefix", "")


def unwrapped(name):
    return name[len(prefix):] if prefix and name.startswith(prefix) else name


# LEF SIZES
sizes = {}
for path in lefs.split(","):
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# DEF COMPONENTS AND NETS
cells = {}
nets = []
section = None
header = False
with open(def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = 1.0 / float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and "(" in words:
            at = words.index("(")
            cells[unwrapped(words[1])] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
        elif section == "NETS":
            if words[0] == "-":
                members = []
                nets.append(members)
                header = True
                words = words[2:]
            if header:
                if "+" in words:
                    header = False
                    words = words[:words.index("+")]
                for position, word in enumerate(words):
                    if word == "(" and words[position + 1] != "PIN":
                        members.append(unwrapped(words[position + 1]))

# CELL CLASSES
# Only registers, clock gates and macros keep the unit's instance name after
# synthesis. Gates named _NNN_ and the flow's buffers are resolved below.
macros = set()
label = {}
unresolved = set()
for name, (master, x, y, orient) in cells.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master not in sizes:
        raise RuntimeError(f"no LEF size for {master} ({name})")
    if name.startswith("u_"):
        unit = name.split(".")[0]
        if unit not in colours and unit not in reset_units:
            raise RuntimeError(f"no colour for unit {unit}")
        label[name] = unit
        if master.startswith("fake"):
            macros.add(name)
    elif not name.startswith(("clkbuf", "delaybuf", "spare_")):
        unresolved.add(name)

# UNITS BY NETLIST NEIGHBOURS
# Each unnamed cell takes the unit most common among its already labelled
# neighbours, one ring of cells per round outward from the registers. Nets
# with more than 16 cells (clocks, resets, scan enable, broadcasts) span
# several units, so they give no vote.
neighbours = collections.defaultdict(list)
for members in nets:
    voters = [member for member in members if member in label or member in unresolved]
    if 2 <= len(voters) <= 16:
        for member in voters:
            neighbours[member].append(voters)

unit_order = list(colours) + list(reset_units)
while True:
    found = {}
    for name in unresolved:
        votes = collections.Counter()
        for voters in neighbours[name]:
            for other in voters:
                if other in label:
                    votes[label[other]] += 1
        if votes:
            best = max(votes.values())
            found[name] = min((unit for unit, count in votes.items() if count == best), key=unit_order.index)
    if not found:
        break
    label.update(found)
    unresolved.difference_update(found)

# DRAWING CLASS
# Flow buffers were labelled above only to pass votes on. They are drawn grey.
drawn = {}
for name, (master, x, y, orient) in cells.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or name in macros or name.startswith("spare_"):
        continue
    unit = label.get(name)
    if name.startswith(("clkbuf", "delaybuf")):
        drawn[name] = clock_class
    elif unit is None or not name.startswith("u_") and not re.fullmatch(r"_\d+_", name):
        drawn[name] = buffer_class
    elif unit in reset_units:
        drawn[name] = clock_class
    else:
        drawn[name] = unit

counts = collections.Counter(drawn.values())
total = len(drawn)
named = sum(1 for name in drawn if name.startswith("u_"))
for name in sorted(counts, key=list(colours).index):
    print(f"{name:34s} {counts[name]:7d} {100.0 * counts[name] / total:5.1f}%")
print(f"standard cells {total}, named by unit {named} ({100.0 * named / total:.1f}%), "
      f"grey {counts[clock_class] + counts[buffer_class]} "
      f"({100.0 * (counts[clock_class] + counts[buffer_class]) / total:.1f}%), "
      f"unresolved gates {sum(1 for name in unresolved if re.fullmatch(r'_[0-9]+_', name))}")

# PICTURE GEOMETRY
margin = 6
width = int(width)
scale = (die[2] - die[0]) * dbu / (width - 2 * margin)
die_rows = int(round((die[3] - die[1]) * dbu / scale))
legend_top = margin + die_rows + 10
text_height = 11
row_pitch = 18


def to_pixels(x, y):
    return (x * dbu - die[0] * dbu) / scale + margin, margin + die_rows - (y * dbu - die[1] * dbu) / scale


def cell_box(master, x, y, orient):
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    left, bottom = to_pixels(x, y)
    return left, bottom - size_y / scale, left + size_x / scale, bottom


# LEGEND LAYOUT
generator = pya.TextGenerator.default_generator()
text_unit = generator.dheight() / (text_height * 16)


def text_region(text, rotate):
    region = generator.text(text, text_unit)
    if rotate:
        region.transform(pya.Trans.R90)
    return region


entries = []
x = margin
y = legend_top
legend = dict(colours)
if any(name.startswith("spare_") for name in cells):
    legend["spare cluster"] = 0x000000
for name in legend:
    text_width = text_region(name.removeprefix("u_"), False).bbox().width() / 16.0
    entry_width = 12 + 5 + text_width + 16
    if x + entry_width > width - margin:
        x = margin
        y += row_pitch
    entries.append((name, x, y))
    x += entry_width
height = y + 12 + margin

# CELL AREA PER BLOCK
# Cells are summed over blocks of two by two pixels (0.6 um at 800 pixels),
# about two rows high. Single pixels show the row gaps as stripes.
block = 2
columns = (width + block - 1) // block
classes = list(colours)
area = [[0.0] * (columns * ((height + block - 1) // block)) for name in classes]
for name, unit in drawn.items():
    layer = area[classes.index(unit)]
    left, top, right, bottom = (value / block for value in cell_box(*cells[name]))
    for row in range(int(top), int(bottom) + 1):
        overlap_y = min(bottom, row + 1) - max(top, row)
        if overlap_y <= 0:
            continue
        for column in range(int(left), int(right) + 1):
            overlap_x = min(right, column + 1) - max(left, column)
            if overlap_x > 0:
                layer[row * columns + column] += overlap_x * overlap_y

# A block takes the colour of the class with the most cell area in it, and
# stays white when cells cover less than a quarter of it.
white = 0xffffff
pixels = [white] * (width * height)
blocks = collections.Counter()
for row in range((margin + die_rows) // block + 1):
    for column in range(columns):
        index = row * columns + column
        best = 0.0
        for layer, name in zip(area, classes):
            if layer[index] > best:
                best = layer[index]
                colour = colours[name]
        if best == 0.0 or sum(layer[index] for layer in area) < 0.25:
            continue
        blocks[colour] += 1
        for y in range(row * block, min(height, (row + 1) * block)):
            for x in range(column * block, min(width, (column + 1) * block)):
                pixels[y * width + x] = colour

grey_blocks = blocks[colours[clock_class]] + blocks[colours[buffer_class]]
print(f"grey blocks {100.0 * grey_blocks / sum(blocks.values()):.1f}% of {sum(blocks.values())}")


def fill_box(left, top, right, bottom, colour):
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            pixels[row * width + column] = colour


def frame_box(left, top, right, bottom, colour):
    fill_box(left, top, right, top, colour)
    fill_box(left, bottom, right, bottom, colour)
    fill_box(left, top, left, bottom, colour)
    fill_box(right, top, right, bottom, colour)


def blend(index, colour, cover):
    old = pixels[index]
    mixed = 0
    for shift in (16, 8, 0):
        channel = ((colour >> shift) & 0xff) * cover + ((old >> shift) & 0xff) * (1.0 - cover)
        mixed |= int(round(channel)) << shift
    pixels[index] = mixed


def draw_text(text, left, bottom, colour, rotate=False):
    region = text_region(text, rotate)
    box = region.bbox()
    columns = (box.width() + 15) // 16 + 1
    rows = (box.height() + 15) // 16 + 1
    cover = region.rasterize(pya.Point(box.left, box.bottom), pya.Vector(16, 16), pya.Vector(16, 16), columns, rows)
    for row in range(rows):
        for column in range(columns):
            value = min(1.0, cover[row][column] / 256.0)
            if value > 0.0:
                blend((bottom - row) * width + left + column, colour, value)


# DIE AND MACROS
die_left, die_top = to_pixels(die[0], die[3])
die_right, die_bottom = to_pixels(die[2], die[1])
frame_box(int(die_left), int(die_top), int(die_right), int(die_bottom), 0x303030)

for name in sorted(macros):
    left, top, right, bottom = (int(round(value)) for value in cell_box(*cells[name]))
    fill_box(left, top, right, bottom, white)
    frame_box(left, top, right, bottom, 0x000000)
    frame_box(left + 1, top + 1, right - 1, bottom - 1, 0x000000)
    group = re.search(r"g_([a-z]+)\\?\[(\d+)\\?\]", name)
    caption = f"{group.group(1)} {group.group(2)}" if group else name.split(".")[-1]
    caption_box = text_region(caption, True).bbox()
    text_x = (left + right) // 2 - caption_box.width() // 32
    text_y = (top + bottom) // 2 + caption_box.height() // 32
    draw_text(caption, text_x, text_y, 0x000000, True)

# SPARE CLUSTERS
# Each cluster of spare cells is marked by a black square over its cells.
spare_boxes = {}
for name, (master, x, y, orient) in cells.items():
    match = re.match(r"spare_c(\d+)_", name)
    if not match:
        continue
    left, top, right, bottom = cell_box(master, x, y, orient)
    box = spare_boxes.get(match.group(1), (left, top, right, bottom))
    spare_boxes[match.group(1)] = (min(box[0], left), min(box[1], top), max(box[2], right), max(box[3], bottom))
for left, top, right, bottom in spare_boxes.values():
    centre_x, centre_y = int((left + right) / 2), int((top + bottom) / 2)
    fill_box(centre_x - 4, centre_y - 4, centre_x + 4, centre_y + 4, white)
    fill_box(centre_x - 3, centre_y - 3, centre_x + 3, centre_y + 3, 0x000000)
if spare_boxes:
    print(f"spare clusters {len(spare_boxes)}")

# LEGEND
for name, x, y in entries:
    x = int(x)
    fill_box(x, y, x + 11, y + 11, legend[name])
    frame_box(x, y, x + 11, y + 11, 0x303030)
    draw_text(name.removeprefix("u_"), x + 17, y + 11, 0x202020)

# PNG
image = pya.PixelBuffer(width, height)
for index, colour in enumerate(pixels):
    image.set_pixel(index % width, index // width, 0xff000000 | colour)
image.write_png(out)
