import os
import subprocess
import sys
import time

import odb

edited_file = os.environ["FIX_EDITED_DB"]
net_list_file = os.environ["FIX_NET_LIST"]
routed_file = os.environ["FIX_ROUTED_DB"]
threads = os.environ["THREADS"]
openroad = os.environ.get("OPENROAD", "openroad")
work_dir = os.path.join(os.path.dirname(os.path.abspath(routed_file)), "fix_route")
os.makedirs(work_dir, exist_ok=True)
report = open(os.path.join(work_dir, "fix_route.rpt"), "w")


def note(text):
    print(text)
    print(text, file=report)
    report.flush()


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def rect_tuple(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# WIRE ELEMENTS
# The router writes every segment, via and patch of a net as a path of its
# own, so a wire is read as a list of such elements and written back from
# any subset of them. The decoder does not hand out a patch's offsets in
# Python, so they are read from the wire's raw data, where each patch is
# one RECT opcode followed by three operands.
RAW_RECT = 14


class Element:
    def __init__(self, layer, wire_type):
        self.layer = layer
        self.wire_type = wire_type
        self.rule = None
        self.points = []                                   # (x, y, extension or None)
        self.via = None
        self.rect = None                                   # patch offsets from its point

    def shapes(self, tech):
        """The element's boxes as (layer name, box)."""
        x, y = self.points[0][0], self.points[0][1]
        if self.via is not None:
            return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                    for box in tech.findVia(self.via).getBoxes()]
        if self.rect is not None:
            return [(self.layer, (x + self.rect[0], y + self.rect[1], x + self.rect[2], y + self.rect[3]))]
        layer = tech.findLayer(self.layer)
        width = self.rule.getWidth() if self.rule is not None else layer.getWidth()
        (x1, y1, ext1), (x2, y2, ext2) = self.points
        ext1 = width // 2 if ext1 is None else ext1
        ext2 = width // 2 if ext2 is None else ext2
        if (x1, y1) > (x2, y2):
            x1, y1, ext1, x2, y2, ext2 = x2, y2, ext2, x1, y1, ext1
        if y1 == y2:
            return [(self.layer, (x1 - ext1, y1 - width // 2, x2 + ext2, y1 + width // 2))]
        return [(self.layer, (x1 - width // 2, y1 - ext1, x1 + width // 2, y2 + ext2))]

    def length(self):
        if self.via is not None or self.rect is not None:
            return 0
        (x1, y1, _), (x2, y2, _) = self.points
        return abs(x2 - x1) + abs(y2 - y1)


def read_elements(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1f == RAW_RECT:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
    rects.reverse()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    elements = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return elements
        if opcode == odb.dbWireDecoder.PATH:
            elements.append(Element(decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.RULE:
            elements[-1].rule = decoder.getRule()
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            elements[-1].points.append((x, y, None))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            elements[-1].points.append((x, y, ext))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            elements[-1].via = decoder.getTechVia().getName()
        elif opcode == odb.dbWireDecoder.RECT:
            elements[-1].rect = rects.pop()
        elif opcode not in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            raise ValueError(f"opcode {opcode} is not one element a path")


def write_elements(net, elements):
    """Replace the net's wire by the elements, each as a path of its own."""
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if not elements:
        return
    block = net.getBlock()
    tech = block.getDb().getTech()
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    for element in elements:
        layer = tech.findLayer(element.layer)
        if element.rule is not None:
            rule_name = element.rule.getNonDefaultRule().getName()
            rule = block.findNonDefaultRule(rule_name) or tech.findNonDefaultRule(rule_name)
            encoder.newPath(layer, element.wire_type, rule.getLayerRule(layer))
        else:
            encoder.newPath(layer, element.wire_type)
        for x, y, ext in element.points:
            if ext is None:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, ext)
        if element.via is not None:
            encoder.addTechVia(tech.findVia(element.via))
        if element.rect is not None:
            encoder.addRect(*element.rect)
    encoder.end()


# EDITED DATABASE
start = time.time()
result_db = odb.dbDatabase.create()
odb.read_db(result_db, edited_file)
result = result_db.getChip().getBlock()
tech = result_db.getTech()
dbu = result.getDbUnitsPerMicron()
with open(net_list_file) as handle:
    changed_names = [line.strip() for line in handle if line.strip()]
missing = [name for name in changed_names if result.findNet(name) is None]
if missing:
    sys.exit(f"changed nets not in {edited_file}: {' '.join(missing)}")
changed = {name: result.findNet(name) for name in changed_names}
note(f"changed nets: {len(changed)}")


def pin_shapes(iterm):
    return [(layer.getName(), rect_tuple(rect)) for layer, rect in iterm.getGeometries() if layer is not None]


def net_pins(net):
    pins = [iterm for iterm in net.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    return pins, [bterm for bterm in net.getBTerms()]


def bterm_shapes(bterm):
    return [(box.getTechLayer().getName(), rect_tuple(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]


class InstanceIndex:
    """Cells with signal pins by 5 um tiles."""

    tile = 5000

    def __init__(self, block):
        self.tiles = {}
        for inst in block.getInsts():
            if inst.getMaster().getName().startswith(("FILLER", "TAPCELL")):
                continue
            box = rect_tuple(inst.getBBox())
            for column in range(box[0] // self.tile, box[2] // self.tile + 1):
                for row in range(box[1] // self.tile, box[3] // self.tile + 1):
                    self.tiles.setdefault((column, row), []).append((box, inst))

    def find(self, box):
        found = {}
        for column in range(box[0] // self.tile, box[2] // self.tile + 1):
            for row in range(box[1] // self.tile, box[3] // self.tile + 1):
                for inst_box, inst in self.tiles.get((column, row), ()):
                    if touches(inst_box, box):
                        found[inst.getName()] = inst
        return found.values()


instances = InstanceIndex(result)

# CUT BACK
# The released wire is a tree of nodes (a point on a layer) joined by
# segments and vias. A pin that left the net takes with it the branch that
# served it alone: from its node the walk removes one element at a time
# while the node at hand has no other element and no pin of the net. A
# segment that a branch joins in its middle is cut there. A patch stays
# while it touches a kept shape.
released = {}
kept = {}
joined = {}
for name, net in changed.items():
    elements = read_elements(net.getWire()) if net.getWire() is not None else []
    released[name] = elements
    iterms, bterms = net_pins(net)
    kept_shapes = [shape for iterm in iterms for shape in pin_shapes(iterm)]
    kept_shapes += [shape for bterm in bterms for shape in bterm_shapes(bterm)]

    element_shapes = [element.shapes(tech) for element in elements]
    departed = {}
    for shapes in element_shapes:
        for layer, box in shapes:
            for inst in instances.find(box):
                for iterm in inst.getITerms():
                    if iterm.getNet() == net or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                        continue
                    if any(pin_layer == layer and touches(pin_box, box) for pin_layer, pin_box in pin_shapes(iterm)):
                        departed[iterm.getInst().getName() + "/" + iterm.getMTerm().getName()] = pin_shapes(iterm)

    # nodes and edges
    edges = []                                             # (element index, node, node)
    for index, element in enumerate(elements):
        if element.via is not None:
            x, y, _ = element.points[0]
            top = tech.findVia(element.via).getTopLayer().getName()
            edges.append((index, (x, y, element.layer), (x, y, top)))
    node_layers = {}
    for index, first, second in edges:
        node_layers.setdefault(first[2], set()).add(first[:2])
        node_layers.setdefault(second[2], set()).add(second[:2])
    for element in elements:
        if element.via is None and element.rect is None:
            for x, y, _ in element.points:
                node_layers.setdefault(element.layer, set()).add((x, y))
    for index, element in enumerate(elements):
        if element.via is not None or element.rect is not None:
            continue
        (x1, y1, _), (x2, y2, _) = element.points
        on_segment = sorted((x, y) for x, y in node_layers[element.layer]
                            if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2))
        for first, second in zip(on_segment, on_segment[1:]):
            edges.append((index, first + (element.layer,), second + (element.layer,)))
    incident = {}
    for number, (index, first, second) in enumerate(edges):
        incident.setdefault(first, set()).add(number)
        incident.setdefault(second, set()).add(number)

    def on_pins(node, pins):
        x, y, layer = node
        return any(pin_layer == layer and touches(pin_box, (x, y, x, y)) for pin_layer, pin_box in pins)

    removed_edges = set()
    for shapes in departed.values():
        for node in [node for node in incident if on_pins(node, shapes)]:
            while not on_pins(node, kept_shapes):
                live = [number for number in incident[node] if number not in removed_edges]
                if len(live) != 1:
                    break
                removed_edges.add(live[0])
                _, first, second = edges[live[0]]
                node = second if node == first else first

    result_elements = []
    for index, element in enumerate(elements):
        if element.rect is not None:
            continue
        mine = [number for number, edge in enumerate(edges) if edge[0] == index]
        if not mine or not set(mine) & removed_edges:
            result_elements.append(element)
            continue
        if element.via is not None:
            continue

        # A segment keeps its runs of live edges, with the released ends.
        run = []
        for number in mine + [None]:
            if number is not None and number not in removed_edges:
                run.append(edges[number])
                continue
            if run:
                piece = Element(element.layer, element.wire_type)
                piece.rule = element.rule
                ends = {(x, y): ext for x, y, ext in element.points}
                low, high = run[0][1][:2], run[-1][2][:2]
                piece.points = [low + (ends.get(low),), high + (ends.get(high),)]
                result_elements.append(piece)
            run = []

    kept_boxes = [shape for element in result_elements for shape in element.shapes(tech)]
    patches = [element for element in elements if element.rect is not None
               if any(layer == element.layer and touches(box, element.shapes(tech)[0][1]) for layer, box in kept_boxes)]
    result_elements = [element for element in elements if element in result_elements or element in patches] + \
        [element for element in result_elements if element not in elements]

    # A kept shape must not touch a pin that left the net.
    touching = [pin for pin, shapes in departed.items()
                if any(layer == pin_layer and touches(box, pin_box)
                       for element in result_elements for layer, box in element.shapes(tech)
                       for pin_layer, pin_box in shapes)]
    if touching:
        note(f"{name}: the kept wire would still touch {' '.join(touching)}, the net is routed in full")
        result_elements = []
    kept[name] = result_elements

    # Pins that the kept wire does not reach join the net by routing.
    reached = set()
    for element in result_elements:
        for layer, box in element.shapes(tech):
            for iterm in iterms:
                if any(pin_layer == layer and touches(pin_box, box) for pin_layer, pin_box in pin_shapes(iterm)):
                    reached.add(iterm.getId())
    joined[name] = [iterm for iterm in iterms if iterm.getId() not in reached]
    note(f"{name}: {len(elements)} released elements, {len(result_elements)} kept, "
         f"{len(departed)} pins left, {len(joined[name])} pins to join")

# WINDOWS
# A net that has pins to join is routed inside its pins' box grown by
# 2 um, about four global routing cells, which leaves room for a detour on
# every side of a pin at the box's edge. The released cells, wires and
# grid within a further 1 um go into the net's scratch copy, which is cut
# to that size.
route_margin = 2 * dbu
keep_margin = 1 * dbu
windows = {}
for name, net in changed.items():
    if not joined[name]:
        continue
    iterms, bterms = net_pins(net)
    shapes = [shape for iterm in iterms for shape in pin_shapes(iterm)]
    shapes += [shape for bterm in bterms for shape in bterm_shapes(bterm)]
    windows[name] = grow(bounds([box for layer, box in shapes]), route_margin)

# Windows whose surroundings overlap share one scratch copy.
groups = [[name] for name in windows]
merged = True
while merged:
    merged = False
    for first in range(len(groups)):
        for second in range(first + 1, len(groups)):
            if any(overlaps(grow(windows[a], keep_margin), grow(windows[b], keep_margin))
                   for a in groups[first] for b in groups[second]):
                groups[first] += groups.pop(second)
                merged = True
                break
        if merged:
            break
for number, group in enumerate(groups):
    box = bounds([windows[name] for name in group])
    note(f"group {number}: {' '.join(group)}, {(box[2] - box[0]) / dbu:.1f} x {(box[3] - box[1]) / dbu:.1f} um")
note(f"cut back and windows: {time.time() - start:.0f} s")

# RELEASED ROUTING
# Every released wire near a window comes into the scratch copy as
# obstructions, with its patches. The changed nets count with the part of
# their wire that is kept.
all_windows = [grow(window, keep_margin + 3 * dbu) for window in windows.values()]
released_shapes = []
for net in result.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    owner = net.getName() if net.getName() in changed else None
    for element in kept[owner] if owner else read_elements(net.getWire()):
        released_shapes += [(layer, box, owner) for layer, box in element.shapes(tech)
                            if any(overlaps(box, window) for window in all_windows)]
note(f"released shapes near the windows: {len(released_shapes)}, {time.time() - start:.0f} s")

# ROUTING
# One scratch copy a group, with the die cut down to the group's
# surroundings. The router's first two iterations work through every
# region of the die's global routing grid, whatever there is to route, and
# that grid covers the die. Each try runs in an OpenROAD session of its
# own, since a session reads one database only.
# A group routes on M2 to M4. The fix's mask target is M1 to M4 with V1
# to V3, and every layer above is kept as released, so there is no try on
# more layers: a group that M2 to M4 can't route stops the stage. M4 is
# in reach anyway because the tie nets run on M2 to M4, and on M2 and M3
# alone the dense logic around a patch of some tens of um left the router
# congested.
signal_layers = ["M2", "M3", "M4"]
first_top = "M4"
mask_layers = {"M1", "V1", "M2", "V2", "M3", "V3", "M4"}
added = {}


def open_pins(net_name, elements, block):
    """The net's pins that its wire does not connect to the rest."""
    iterms, bterms = net_pins(block.findNet(net_name))
    if not iterms:
        return []
    nodes = [pin_shapes(iterm) for iterm in iterms] + [bterm_shapes(bterm) for bterm in bterms]
    nodes += [element.shapes(tech) for element in elements]
    parent = list(range(len(nodes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if any(layer_a == layer_b and touches(box_a, box_b)
                   for layer_a, box_a in nodes[first] for layer_b, box_b in nodes[second]):
                parent[root(first)] = root(second)
    main = root(0)
    return [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            for number, iterm in enumerate(iterms) if root(number) != main]


for number, group in enumerate(groups):
    group_windows = [windows[name] for name in group]
    surroundings = clip(grow(bounds(group_windows), keep_margin), rect_tuple(result.getDieArea()))
    for top in signal_layers[signal_layers.index(first_top):]:
        try_start = time.time()
        layers = signal_layers[:signal_layers.index(top) + 1]
        try_dir = os.path.join(work_dir, f"group{number}_M2-{top}")
        os.makedirs(try_dir, exist_ok=True)

        scratch_db = odb.dbDatabase.create()
        odb.read_db(scratch_db, edited_file)
        scratch = scratch_db.getChip().getBlock()
        scratch_tech = scratch_db.getTech()

        # Release 1.0's router stored access points that refer back to the
        # pins. They are cleared before any instance goes, since the router
        # rewrites them at the end.
        patterns = {}
        for inst in scratch.getInsts():
            name = inst.getMaster().getName()
            patterns[name] = max(patterns.get(name, -1), inst.getPinAccessIdx())
        for library in scratch_db.getLibs():
            for master in library.getMasters():
                for mterm in master.getMTerms():
                    for mpin in mterm.getMPins():
                        for index in range(patterns.get(master.getName(), -1) + 1):
                            mpin.clearPinAccess(index)

        # Cells that reach into the surroundings stay whole, and the die
        # grows to take them in. A macro that reaches out of the die hangs
        # the global router, so a macro without a pin on the group's nets
        # becomes an obstruction on its layers instead.
        for net in scratch.getNets():
            net.setDoNotTouch(False)
        group_macros = {iterm.getInst().getName() for name in group for iterm in changed[name].getITerms()}
        die = surroundings
        macro_blocks = []
        for inst in list(scratch.getInsts()):
            inst.setDoNotTouch(False)
            box = rect_tuple(inst.getBBox())
            master = inst.getMaster()
            if master.getName().startswith("FILLER") or not overlaps(box, surroundings):
                odb.dbInst_destroy(inst)
            elif master.isBlock() and inst.getName() not in group_macros:
                macro_layers = sorted({shape.getTechLayer().getName() for shape in master.getObstructions()})
                macro_blocks += [(layer, box) for layer in macro_layers]
                odb.dbInst_destroy(inst)
            else:
                die = bounds([die, box])
        scratch.setDieArea(odb.Rect(*die))
        for layer, box in macro_blocks:
            odb.dbObstruction_create(scratch, scratch_tech.findLayer(layer), *clip(box, die))

        for net in list(scratch.getNets()):
            if net.isSpecial():
                for special in net.getSWires():
                    for shape in list(special.getWires()):
                        if not overlaps(rect_tuple(shape), die):
                            odb.dbSBox_destroy(shape)
                continue
            for bterm in list(net.getBTerms()):
                if not any(overlaps(box, die) for layer, box in bterm_shapes(bterm)):
                    odb.dbBTerm_destroy(bterm)
            net.clearGuides()
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            if net.getName() in group:
                continue
            if not list(net.getITerms()) and not list(net.getBTerms()):
                odb.dbNet_destroy(net)
            else:
                net.setSpecial()

        # A routed net keeps only the pins it has to join. Its kept wire
        # inside the window is one block pin, which the router reaches like
        # any other pin, and whatever of it is not on a routing layer of
        # this try stays as an obstruction.
        pin_boxes = {}
        for name in group:
            net = scratch.findNet(name)
            joining = {iterm.getId() for iterm in joined[name]}
            for iterm in list(net.getITerms()):
                if iterm.getId() not in joining and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
                    iterm.disconnect()
            if kept[name]:
                bterm = odb.dbBTerm_create(net, f"{name}_kept")
                bterm.setSigType("SIGNAL")
                bterm.setIoType("INOUT")
                bpin = odb.dbBPin_create(bterm)
                for element in kept[name]:
                    for layer, box in element.shapes(tech):
                        inside = clip(box, windows[name])
                        if layer in layers and inside[0] < inside[2] and inside[1] < inside[3]:
                            odb.dbBox_create(bpin, scratch_tech.findLayer(layer), *inside)
                            pin_boxes.setdefault(name, []).append((layer, inside))
                bpin.setPlacementStatus("FIRM")

        obstructions = 0
        for layer, box, owner in released_shapes:
            if owner in group and layer in layers:
                continue
            inside = clip(box, die)
            if inside[0] < inside[2] and inside[1] < inside[3]:
                odb.dbObstruction_create(scratch, scratch_tech.findLayer(layer), *inside)
                obstructions += 1

        # Routing outside the windows is blocked on the layers of the try.
        x_edges = sorted({die[0], die[2]} | {box[0] for box in group_windows} | {box[2] for box in group_windows})
        y_edges = sorted({die[1], die[3]} | {box[1] for box in group_windows} | {box[3] for box in group_windows})
        blocked = []
        for left, right in zip(x_edges, x_edges[1:]):
            for bottom, top_edge in zip(y_edges, y_edges[1:]):
                if not any(overlaps((left, bottom, right, top_edge), window) for window in group_windows):
                    blocked.append((left, bottom, right, top_edge))
        for layer in layers:
            for box in blocked:
                odb.dbObstruction_create(scratch, scratch_tech.findLayer(layer), *box)
        scratch_file = os.path.join(try_dir, "scratch.odb")
        odb.write_db(scratch_db, scratch_file)

        # The router's seed is pinned, so a run repeats at the same thread count.
        commands = f"""read_db {scratch_file}
set_thread_count {threads}
set_routing_layers -signal M2-{top} -clock M2-{top}
global_route -guide_file {try_dir}/route.guide -verbose
detailed_route -output_drc {try_dir}/drc.rpt -or_seed 42 -verbose 1
write_db {try_dir}/routed.odb
"""
        with open(os.path.join(try_dir, "route.tcl"), "w") as handle:
            handle.write(commands)
        status = subprocess.run([openroad, "-exit", "-no_init", "-threads", threads, "-log", f"{try_dir}/route.log",
                                 f"{try_dir}/route.tcl"], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
        markers = -1
        problems = []
        if status == 0 and os.path.exists(f"{try_dir}/routed.odb"):
            markers = 0
            if os.path.exists(f"{try_dir}/drc.rpt"):
                with open(f"{try_dir}/drc.rpt") as handle:
                    markers = sum(1 for line in handle if line.startswith("violation type"))
            routed_db = odb.dbDatabase.create()
            odb.read_db(routed_db, f"{try_dir}/routed.odb")
            routed = routed_db.getChip().getBlock()
            for name in group:
                net = routed.findNet(name)
                new = read_elements(net.getWire()) if net.getWire() is not None else []
                added[name] = new
                left = open_pins(name, kept[name] + new, result)
                if left:
                    problems.append(f"{name} does not reach {' '.join(left)}")
        else:
            problems.append(f"router session ended with status {status}")
        note(f"group {number} on M2-{top}: {obstructions} obstructions, die "
             f"{(die[2] - die[0]) / dbu:.1f} x {(die[3] - die[1]) / dbu:.1f} um, {markers} router markers, "
             f"{len(problems)} opens, {time.time() - try_start:.0f} s")
        for problem in problems:
            note(f"  {problem}")
        if markers == 0 and not problems:
            break
    else:
        sys.exit(f"group {number} ({' '.join(group)}) did not route without markers and opens")

# OPENS
# Every changed net, cut back or routed, must connect all of its pins.
opens = []
for name in changed:
    opens += [f"{name} to {pin}" for pin in open_pins(name, kept[name] + added.get(name, []), result)]
if opens:
    sys.exit(f"changed nets left open: {', '.join(opens)}")
note(f"changed nets without an open: {len(changed)}")

# RESULT
# Only the changed nets get a new wire: the kept elements in their
# released order, then the router's.
new_layers = set()
removed_layers = set()
for name, net in changed.items():
    new = added.get(name, [])
    write_elements(net, kept[name] + new)
    for element in new:
        new_layers |= {layer for layer, box in element.shapes(tech)}
    for element in released[name]:
        if element not in kept[name]:
            removed_layers |= {layer for layer, box in element.shapes(tech)}
    length = sum(element.length() for element in released[name])
    kept_length = sum(element.length() for element in kept[name])
    note(f"{name}: kept {len(kept[name])} of {len(released[name])} elements, "
         f"{kept_length / dbu:.2f} of {length / dbu:.2f} um, added {len(new)} elements, "
         f"{sum(element.length() for element in new) / dbu:.2f} um")
order = [layer.getName() for layer in tech.getLayers()]
note(f"layers of the new wires: {' '.join(sorted(new_layers, key=order.index))}")
note(f"layers of the wires cut back: {' '.join(sorted(removed_layers, key=order.index))}")
outside = (new_layers | removed_layers) - mask_layers
if outside:
    sys.exit(f"the fix would change {' '.join(sorted(outside, key=order.index))}, outside its masks")
odb.write_db(result_db, routed_file)
note(f"fix routed in {time.time() - start:.0f} s")
report.close()
