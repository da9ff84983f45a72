import os
import re
import sys
import time

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
spare_dir = os.path.join(build_dir, "spare")
placed_file = os.path.join(spare_dir, "7_1_place.odb")
report = open(os.path.join(spare_dir, "reports", "spare_route.rpt"), "w")


def note(text):
    print(text)
    print(text, file=report)
    report.flush()


def overlaps(box, boxes):
    x_min, y_min, x_max, y_max = box
    return any(x_min < right and left < x_max and y_min < top and bottom < y_max
               for left, bottom, right, top in boxes)


class BoxIndex:
    """The boxes of a list by 10 um tiles, for quick overlap tests."""

    tile = 10000

    def __init__(self, boxes):
        self.tiles = {}
        for box in boxes:
            for column in range(box[0] // self.tile, box[2] // self.tile + 1):
                for row in range(box[1] // self.tile, box[3] // self.tile + 1):
                    self.tiles.setdefault((column, row), []).append(box)

    def overlaps(self, box):
        for column in range(box[0] // self.tile, box[2] // self.tile + 1):
            for row in range(box[1] // self.tile, box[3] // self.tile + 1):
                if overlaps(box, self.tiles.get((column, row), ())):
                    return True
        return False


def copy_wire(source, target):
    """Append the source net's wire to the target net of the other copy.

    Both copies were read from the same file, so layers, tech vias, instances
    and their pins have the same ids in each, and the wire's data carries
    over as it is. A via that the router made in the scratch copy would not,
    so such a wire is refused."""
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.RULE):
            raise RuntimeError(f"net {source.getName()} has a block via or a wire rule, which are not copied")
    odb.dbWire_create(target).append(source.getWire())


# SCRATCH AND RESULT
# The router visits every region of the die and every instance group,
# whatever it has to route. It therefore routes the tie nets in a scratch
# copy of the placed database that holds only the clusters' surroundings,
# and the result is the placed database with the tie nets' wires copied
# in. No released wire is read back from the scratch copy.
start = time.time()
tech = Tech()
design = Design(tech)
design.readDb(placed_file)
scratch = design.getBlock()


def tcl(command):
    """Run a Tcl command, and stop on its error, which evalTclString lets pass."""
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        sys.exit(f"{command.split()[0]} failed: {design.evalTclString('set message')}")

# A Python session ignores -threads on the command line.
tcl(f"set_thread_count {os.environ['THREADS']}")

result_db = odb.dbDatabase.create()
odb.read_db(result_db, placed_file)
result = result_db.getChip().getBlock()

# WINDOWS
# Tie nets route inside their cluster's box grown by 2 um. The released
# cells, wires and grid within a further 1 um stay in the scratch copy.
dbu = scratch.getDbUnitsPerMicron()
route_margin = 2 * dbu
keep_margin = 3 * dbu
clusters = {}
for inst in scratch.getInsts():
    match = re.match(r"spare_c(\d+)_", inst.getName())
    if match:
        box = inst.getBBox()
        old = clusters.get(match.group(1), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        clusters[match.group(1)] = (min(old[0], box.xMin()), min(old[1], box.yMin()),
                                    max(old[2], box.xMax()), max(old[3], box.yMax()))
route_boxes = [(left - route_margin, bottom - route_margin, right + route_margin, top + route_margin)
               for left, bottom, right, top in clusters.values()]
keep_boxes = [(left - keep_margin, bottom - keep_margin, right + keep_margin, top + keep_margin)
              for left, bottom, right, top in clusters.values()]
keep = BoxIndex(keep_boxes)
tie_nets = [net for net in scratch.getNets() if net.getName().startswith("spare_")]
note(f"clusters: {len(clusters)}, tie nets: {len(tie_nets)}")

# SCRATCH CONTENT
# Instances outside the windows go. Every released net becomes special and
# loses its wire and its guides, so that the router leaves it alone, and
# the released routing near the clusters, read from the start's GDS with
# the router's patches, comes back as obstructions on its own layers.
# Release 1.0's router also stored access points that refer back to the
# instances' pins. They are cleared before any instance goes, since the
# router rewrites them at the end.
patterns = {}
for inst in scratch.getInsts():
    name = inst.getMaster().getName()
    patterns[name] = max(patterns.get(name, -1), inst.getPinAccessIdx())
for library in scratch.getDb().getLibs():
    for master in library.getMasters():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for index in range(patterns.get(master.getName(), -1) + 1):
                    mpin.clearPinAccess(index)

removed = 0
for inst in list(scratch.getInsts()):
    if inst.getName().startswith("spare_"):
        continue
    box = inst.getBBox()
    if not keep.overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
        odb.dbInst_destroy(inst)
        removed += 1
for net in scratch.getNets():
    if net.getName().startswith("spare_"):
        continue
    if net.isSpecial():
        for special in net.getSWires():
            for shape in list(special.getWires()):
                if not keep.overlaps((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())):
                    odb.dbSBox_destroy(shape)
        continue
    net.clearGuides()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.setSpecial()

row_ys = sorted({row.getOrigin()[1] for row in scratch.getRows()})
row_height = next(iter(scratch.getRows())).getSite().getHeight()
scratch_tech = scratch.getDb().getTech()
obstructions = 0
with open(os.path.join(spare_dir, "released_routing.txt")) as handle:
    for line in handle:
        layer, x_min, y_min, x_max, y_max = line.split()
        box = (int(x_min), int(y_min), int(x_max), int(y_max))
        if not keep.overlaps(box):
            continue

        # The grid's rails on M1 and M2 are in the scratch copy already.
        offset = ((box[1] + box[3]) // 2 - row_ys[0]) % row_height
        if layer in ("M1", "M2") and min(offset, row_height - offset) <= 3:
            continue
        odb.dbObstruction_create(scratch, scratch_tech.findLayer(layer), *box)
        obstructions += 1
note(f"scratch copy: {removed} instances left out, {obstructions} released shapes as obstructions, "
     f"{time.time() - start:.0f} s")

# Routing outside the windows is blocked on every signal layer.
x_edges = sorted({0, scratch.getDieArea().xMax()} | {box[0] for box in route_boxes} | {box[2] for box in route_boxes})
y_edges = sorted({0, scratch.getDieArea().yMax()} | {box[1] for box in route_boxes} | {box[3] for box in route_boxes})
blocked = []
for left, right in zip(x_edges, x_edges[1:]):
    run = None
    for bottom, top in zip(y_edges, y_edges[1:]):
        inside = overlaps((left, bottom, right, top), route_boxes)
        if not inside and run is None:
            run = bottom
        elif inside and run is not None:
            blocked.append((left, run, right, bottom))
            run = None
    if run is not None:
        blocked.append((left, run, right, y_edges[-1]))
scratch_tech = scratch.getDb().getTech()
for name in ["M2", "M3", "M4"]:
    layer = scratch_tech.findLayer(name)
    for box in blocked:
        odb.dbObstruction_create(scratch, layer, *box)
note(f"routing blocked outside the windows by {len(blocked)} boxes a layer")

# ROUTING
start = time.time()
# Tie nets are short and stay on M2 to M4, and the router's regions cost
# less with three layers than with six.
tcl("set_routing_layers -signal M2-M4")
tcl(f"global_route -guide_file {spare_dir}/spare_route.guide -verbose")
tcl(f"detailed_route -output_drc {spare_dir}/reports/spare_route_drc.rpt -or_seed 42 -verbose 1")
note(f"global and detailed routing of the tie nets: {time.time() - start:.0f} s")
with open(os.path.join(spare_dir, "reports", "spare_route_drc.rpt")) as handle:
    markers = sum(1 for line in handle if line.startswith("violation type"))
unrouted = [net.getName() for net in tie_nets if net.getWire() is None]
note(f"router markers: {markers}, tie nets without wire: {len(unrouted)}")
if markers or unrouted:
    sys.exit(f"spare routing failed: {markers} router markers, {len(unrouted)} tie nets unrouted")

# RESULT
for net in tie_nets:
    copy_wire(net, result.findNet(net.getName()))
note(f"tie net wires copied: {len(tie_nets)}")
odb.write_db(result_db, os.path.join(spare_dir, "7_2_route.odb"))
report.close()
