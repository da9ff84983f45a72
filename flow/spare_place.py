import bisect
import os
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
spare_dir = os.path.join(build_dir, "spare")
os.makedirs(os.path.join(spare_dir, "reports"), exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(build_dir, "6_final.odb"))
block = design.getBlock()
db = block.getDb()
tcl = design.evalTclString
dbu = block.getDbUnitsPerMicron()

# SPARE MIX
# One cluster, in the order of placement: the tie first, so that it sits
# in the middle, then the widest cells. The logic takes the regular
# threshold of most of the design, the flops and ties the low one. The kit
# has no MUX2, and the flop has only a QN output, so a register with an
# enable takes an AO22 and two inverters.
mix = [
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
    ("sdff", "SDFHx1_ASAP7_75t_L", 2),
    ("xor2", "XOR2x2_ASAP7_75t_R", 1),
    ("xnor2", "XNOR2x2_ASAP7_75t_R", 1),
    ("ao22", "AO22x1_ASAP7_75t_R", 2),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 1),
    ("oai21", "OAI21x1_ASAP7_75t_R", 1),
    ("bufx4", "BUFx4_ASAP7_75t_R", 1),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("invx4", "INVx4_ASAP7_75t_R", 1),
    ("bufx2", "BUFx2_ASAP7_75t_R", 3),
    ("invx1", "INVx1_ASAP7_75t_R", 4),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
]

# CLUSTER CENTRES
# A grid of 8 by 5 over the core. A point that falls on a macro moves to
# the macro's nearest edge, 2.5 um out, which for the sample buffers is
# their pin edge. The FFT banks' own channel, which their pins face, gets
# two clusters of its own.
core = block.getCoreArea()
columns, rows = 8, 5
step_x = core.dx() / columns
step_y = core.dy() / rows
offset = round(2.5 * dbu)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
centres = []
for row in range(rows):
    for column in range(columns):
        x = round(core.xMin() + (column + 0.5) * step_x)
        y = round(core.yMin() + (row + 0.5) * step_y)
        for macro in macros:
            box = macro.getBBox()
            if not (box.xMin() - offset <= x <= box.xMax() + offset and box.yMin() - offset <= y <= box.yMax() + offset):
                continue
            moves = [(x - box.xMin() + offset, box.xMin() - offset, y), (box.xMax() + offset - x, box.xMax() + offset, y),
                     (y - box.yMin() + offset, x, box.yMin() - offset), (box.yMax() + offset - y, x, box.yMax() + offset)]
            moves = [move for move in moves if core.xMin() <= move[1] <= core.xMax() and core.yMin() <= move[2] <= core.yMax()]
            distance, x, y = min(moves)
        centres.append((x, y))
banks = [macro.getBBox() for macro in macros if macro.getMaster().getName().startswith("fakeregfile")]
channel_x = round((min(box.xMax() for box in banks) + max(box.xMin() for box in banks)) / 2)
channel_bottom = min(box.yMin() for box in banks)
channel_top = max(box.yMax() for box in banks)
for share in (0.25, 0.75):
    centres.append((channel_x, round(channel_bottom + share * (channel_top - channel_bottom))))

# RELEASED ROUTING
# A spare must not sit under released routing on M1, V1 or M2, where its
# pins and its own wiring lie, because every released wire stays. The
# shapes come from the start's GDS. The grid's rails, centred on the row
# edges, are left out.
row_list = list(block.getRows())
site = row_list[0].getSite()
site_width, row_height = site.getWidth(), site.getHeight()
origin_x = core.xMin()
sites_across = (block.getDieArea().xMax() - origin_x) // site_width + 1
row_ys = sorted({row.getOrigin()[1] for row in row_list})
row_orient = {row.getOrigin()[1]: row.getOrient() for row in row_list}


def on_rail(y_min, y_max):
    offset = ((y_min + y_max) // 2 - row_ys[0]) % row_height
    return min(offset, row_height - offset) <= 3


covered = {y: [0] * (sites_across + 1) for y in row_ys}
with open(os.path.join(spare_dir, "released_routing.txt")) as handle:
    for line in handle:
        layer, x_min, y_min, x_max, y_max = line.split()
        if layer not in ("M1", "V1", "M2"):
            continue
        x_min, y_min, x_max, y_max = int(x_min), int(y_min), int(x_max), int(y_max)
        if on_rail(y_min, y_max):
            continue
        first = bisect.bisect_right(row_ys, y_min - row_height)
        for y in row_ys[first:]:
            if y >= y_max:
                break
            if y + row_height <= y_min:
                continue
            counts = covered[y]
            for column in range(max(0, (x_min - origin_x) // site_width),
                                min(sites_across, (x_max - origin_x) // site_width + 1)):
                counts[column] += 1
prefix = {}
for y, counts in covered.items():
    total = [0]
    for count in counts:
        total.append(total[-1] + count)
    prefix[y] = total

# FREE CLOCK LEAVES
# A spare flop is drawn towards the leaf buffers of the free tree of clk,
# which clocks most registers outside the gated units, so that a fix can
# hook it on with a short wire. The register clock's tree and the gated
# branches do not count.
def on_free_tree(inst):
    for step in range(64):
        pin = inst.findITerm("A")
        net = pin.getNet() if pin is not None else None
        if net is None:
            return False
        driver = net.getFirstOutput()
        if driver is None:
            return any(bterm.getName() == "clk" for bterm in net.getBTerms())
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return False
    return False


free_leaves = []
for inst in block.getInsts():
    if not inst.getName().startswith(("clkbuf_", "clkload")):
        continue
    output = inst.findITerm("Y")
    net = output.getNet() if output is not None else None
    if net is None or not any(iterm.getMTerm().getName() == "CLK" and iterm.getInst().getMaster().getName().startswith("SDF")
                              for iterm in net.getITerms()):
        continue
    if on_free_tree(inst):
        box = inst.getBBox()
        free_leaves.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))


def leaf_distance(x, y, leaves):
    return min(abs(x - leaf_x) + abs(y - leaf_y) for leaf_x, leaf_y in leaves)


# FREE SITES
# Only sites under fill are taken, so every spare stands where the release
# left room and no released cell moves. A spare keeps one site clear of
# any released cell on each side.
fill_by_row = {y: [] for y in row_ys}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("FILLER"):
        box = inst.getBBox()
        fill_by_row[box.yMin()].append([box.xMin(), box.xMax(), inst])


def free_runs(y):
    runs = []
    for start, end, inst in sorted(fill_by_row[y], key=lambda entry: entry[0]):
        if runs and runs[-1][1] == start:
            runs[-1][1] = end
        else:
            runs.append([start, end])
    return runs


def take_span(y, start, end):
    kept = []
    for fill_start, fill_end, inst in fill_by_row[y]:
        if fill_end <= start or fill_start >= end:
            kept.append([fill_start, fill_end, inst])
            continue
        if inst is not None:
            odb.dbInst_destroy(inst)
        if fill_start < start:
            kept.append([fill_start, start, None])
        if fill_end > end:
            kept.append([end, fill_end, None])
    fill_by_row[y] = kept


# PLACEMENT
# Each cell takes the free span nearest its cluster's centre that has no
# released routing over the cell and its clearance. A flop's distance to
# the nearest free leaf counts too.
searches = (6 * dbu, 12 * dbu, 20 * dbu)
placed = []
tie_nets = []
report = open(os.path.join(spare_dir, "reports", "spare_place.rpt"), "w")
for cluster, (centre_x, centre_y) in enumerate(centres):
    prefix_name = f"spare_c{cluster:02d}"
    low_net = odb.dbNet_create(block, f"{prefix_name}_lo")
    low_net.setSigType("SIGNAL")
    tie_nets.append(low_net)
    near_leaves = [leaf for leaf in free_leaves if abs(leaf[0] - centre_x) + abs(leaf[1] - centre_y) < 60 * dbu] or free_leaves
    for kind, master_name, count in mix:
        master = db.findMaster(master_name)
        if master is None:
            sys.exit(f"no master {master_name}")
        width = master.getWidth()
        for index in range(count):
            best = None
            for search in searches:
                for y in row_ys:
                    dy = abs(y + row_height // 2 - centre_y)
                    if dy > search:
                        continue
                    for start, end in free_runs(y):
                        low = max(start + site_width, centre_x - width // 2 - search)
                        high = min(end - site_width - width, centre_x - width // 2 + search)
                        low = origin_x + -(-(low - origin_x) // site_width) * site_width
                        for x in range(low, high + 1, site_width):
                            first = (x - site_width - origin_x) // site_width
                            last = (x + width + site_width - origin_x) // site_width
                            if prefix[y][last] != prefix[y][first]:
                                continue
                            cost = abs(x + width // 2 - centre_x) + dy
                            if kind == "sdff":
                                cost += leaf_distance(x + width // 2, y + row_height // 2, near_leaves)
                            if best is None or cost < best[0]:
                                best = (cost, x, y)
                if best is not None:
                    break
            if best is None:
                sys.exit(f"cluster {cluster} has no room for {kind}")
            cost, x, y = best
            take_span(y, x - site_width, x + width + site_width)
            name = f"{prefix_name}_{kind}_{index}" if count > 1 else f"{prefix_name}_{kind}"
            inst = odb.dbInst_create(block, master, name)
            inst.setOrient(row_orient[y])
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            placed.append(inst)

            # Inputs go to the cluster's low tie, outputs stay open.
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                    continue
                if mterm.getIoType() == "INPUT" or kind == "tielo":
                    iterm.connect(low_net)
            print(f"{name:24} {master_name:22} {x / dbu:8.3f} {y / dbu:8.3f}", file=report)
report.close()

# Supplies first, since global_connect skips a dont_touch cell.
tcl("global_connect")
for inst in placed:
    inst.setDoNotTouch(True)
for net in tie_nets:
    net.setDoNotTouch(True)
print(f"spares placed: {len(placed)} in {len(centres)} clusters")

# RELEASED FILL
# The router's pin access groups abutting cells row by row, and with fill
# every row is one group. The remaining fill is written out and taken away
# until the tie nets are routed, and the final step puts every cell of it
# back under its own name.
fill_count = 0
with open(os.path.join(spare_dir, "released_fill.txt"), "w") as handle:
    for inst in list(block.getInsts()):
        if not inst.getMaster().getName().startswith("FILLER"):
            continue
        x, y = inst.getLocation()
        print(inst.getName(), inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus(), file=handle)
        odb.dbInst_destroy(inst)
        fill_count += 1
print(f"released fill kept aside: {fill_count} cells")

tcl("check_placement -verbose")
design.writeDb(os.path.join(spare_dir, "7_1_place.odb"))
