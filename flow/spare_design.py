import os
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(build_dir, "3_place.odb"))
block = design.getBlock()
db = block.getDb()
tcl = design.evalTclString
dbu = block.getDbUnitsPerMicron()

# SPARE MIX
# The released cluster of 24 cells (specification, section Spare cells).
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
# The released grid of 8 by 5 over the core. A point that falls on a
# macro, its halo or its pin-edge strip moves out to the nearest place 5 um
# from the macro's edge that lies clear of every macro, and two more
# clusters sit in the FFT channel at a quarter and three quarters of its
# height.
core = block.getCoreArea()
columns, rows = 8, 5
step_x = core.dx() / columns
step_y = core.dy() / rows
offset = round(5.0 * dbu)
keep_out = round(4.32 * dbu)
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
boxes = [macro.getBBox() for macro in macros]


def on_macro(x, y, margin):
    return any(box.xMin() - margin <= x <= box.xMax() + margin and box.yMin() - margin <= y <= box.yMax() + margin
               for box in boxes)


centres = []
for row in range(rows):
    for column in range(columns):
        x = round(core.xMin() + (column + 0.5) * step_x)
        y = round(core.yMin() + (row + 0.5) * step_y)
        if on_macro(x, y, keep_out):
            moves = []
            for box in boxes:
                if not (box.xMin() - keep_out <= x <= box.xMax() + keep_out and box.yMin() - keep_out <= y <= box.yMax() + keep_out):
                    continue
                moves += [(box.xMin() - offset, y), (box.xMax() + offset, y), (x, box.yMin() - offset), (x, box.yMax() + offset)]
            moves = [move for move in moves if core.xMin() <= move[0] <= core.xMax() and core.yMin() <= move[1] <= core.yMax()
                     and not on_macro(move[0], move[1], keep_out)]
            if not moves:
                sys.exit(f"grid point {x / dbu:.3f} {y / dbu:.3f} has no place clear of the macros")
            x, y = min(moves, key=lambda move: (abs(move[0] - x) + abs(move[1] - y), move))
        centres.append((x, y))
banks = [macro.getBBox() for macro in macros if macro.getMaster().getName().startswith("fakeregfile")]
channel_x = round((min(box.xMax() for box in banks) + max(box.xMin() for box in banks)) / 2)
channel_bottom = min(box.yMin() for box in banks)
channel_top = max(box.yMax() for box in banks)
for share in (0.25, 0.75):
    centres.append((channel_x, round(channel_bottom + share * (channel_top - channel_bottom))))

# FLOPS
# A spare flop starts beside the nearest flop of the design, of any clock
# branch, so that after the tree a leaf buffer of the branch that clocks
# its neighbours lies within a short wire.
flops = []
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        box = inst.getBBox()
        flops.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))


def nearest_flop(x, y):
    return min(flops, key=lambda place: (abs(place[0] - x) + abs(place[1] - y), place))


# CELLS
# Each cluster's cells start in three rows around its centre, the flops
# beside the nearest flop within 6 um of the centre, and the detailed
# placer legalizes them with the design's cells. Inputs go to the
# cluster's low tie, outputs stay open.
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()
placed = []
tie_nets = []
for cluster, (centre_x, centre_y) in enumerate(centres):
    name_prefix = f"spare_c{cluster:02d}"
    low_net = odb.dbNet_create(block, f"{name_prefix}_lo")
    low_net.setSigType("SIGNAL")
    tie_nets.append(low_net)
    flop_x, flop_y = nearest_flop(centre_x, centre_y)
    if abs(flop_x - centre_x) + abs(flop_y - centre_y) > 6 * dbu:
        flop_x, flop_y = centre_x, centre_y
    row_widths = [0, 0, 0]
    for kind, master_name, count in mix:
        master = db.findMaster(master_name)
        if master is None:
            sys.exit(f"no master {master_name}")
        for index in range(count):
            name = f"{name_prefix}_{kind}_{index}" if count > 1 else f"{name_prefix}_{kind}"
            inst = odb.dbInst_create(block, master, name)
            if kind == "sdff":
                x, y = flop_x - master.getWidth() // 2, flop_y - row_height // 2 + (index - 0.5) * 2 * row_height
            else:
                row = row_widths.index(min(row_widths))
                x = centre_x + (row_widths[row] if row_widths[row] % 2 == 0 else -row_widths[row])
                y = centre_y + (row - 1) * row_height
                row_widths[row] += master.getWidth() + site_width
            inst.setLocation(int(x), int(y))
            inst.setPlacementStatus("PLACED")
            placed.append(inst)
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                    continue
                if mterm.getIoType() == "INPUT" or kind == "tielo":
                    iterm.connect(low_net)

# LEGALIZATION
# The design's cells are locked while the spares find legal sites, so only
# the spares move. They are then fixed, so that later legalization leaves
# them where they are.
tcl("global_connect")
spare_names = {inst.getName() for inst in placed}
design_cells = [inst for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED" and inst.getName() not in spare_names]
for inst in design_cells:
    inst.setPlacementStatus("LOCKED")
tcl("detailed_placement")
for inst in design_cells:
    inst.setPlacementStatus("PLACED")
for inst in placed:
    inst.setPlacementStatus("FIRM")
    inst.setDoNotTouch(True)
for net in tie_nets:
    net.setDoNotTouch(True)
tcl("check_placement -verbose")

report_dir = os.path.join(build_dir, "reports")
os.makedirs(report_dir, exist_ok=True)
with open(os.path.join(report_dir, "3_2_spares.rpt"), "w") as report:
    print(f"spares placed: {len(placed)} in {len(centres)} clusters", file=report)
    for cluster, (centre_x, centre_y) in enumerate(centres):
        print(f"spare_c{cluster:02d} centre {centre_x / dbu:8.3f} {centre_y / dbu:8.3f}", file=report)
    for inst in placed:
        x, y = inst.getLocation()
        print(f"{inst.getName():24} {inst.getMaster().getName():22} {x / dbu:8.3f} {y / dbu:8.3f}", file=report)
print(f"spares placed: {len(placed)} in {len(centres)} clusters")
design.writeDb(os.path.join(build_dir, "3_2_spares.odb"))
