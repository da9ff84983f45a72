import gzip
import json
import math
import os
import random
import re
import subprocess
import sys

fix_dir = os.environ["FIX_DIR"]
new_netlist = os.environ["FIX_NETLIST"]
released_netlist = os.environ["RELEASED_NETLIST"]
released_def = os.environ["RELEASED_DEF"]
lib_dir = os.environ["LIB_DIR"]
report = open(os.path.join(fix_dir, "reports", "fix_map.rpt"), "w")


def note(text):
    print(text)
    print(text, file=report)
    report.flush()


# LIBERTY FUNCTIONS
# Only the logic of each cell is needed, and it is the same in every
# threshold flavor, so one flavor's files give it for all.
def read_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+?)_ASAP7_75t_\w\"?\s*\)", text):
            base = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                sequential.add(base)
                continue
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                pin_body = pin.group(2)
                if re.search(r"direction\s*:\s*\"?output", pin_body):
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        outputs[pin.group(1)] = function.group(1)
            functions[base] = outputs
    return functions, sequential


def python_expression(function):
    if function.strip() in ("0", "1"):
        return "0" if function.strip() == "0" else "mask"
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


lib_files = [os.path.join(lib_dir, name) for name in sorted(os.listdir(lib_dir))
             if "_RVT_TT_nldm" in name and re.search(r"_(AO|INVBUF|OA|SIMPLE|SEQ)_", name)]
functions, sequential = read_functions(lib_files)
compiled = {base: {pin: compile(python_expression(function), base, "eval") for pin, function in outputs.items()}
            for base, outputs in functions.items()}
note(f"cell functions: {len(functions)} combinational and {len(sequential)} sequential cells "
     f"from {len(lib_files)} Liberty files")


def cell_base(master):
    match = re.match(r"(\w+?)_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


# NETLIST READER
# Both netlists are flat structural Verilog, from Yosys and from OpenROAD.
token_pattern = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token.strip() for token in token_pattern.findall(text)]


class Netlist:

    def __init__(self, path):
        with open(path) as handle:
            words = tokens_of(handle.read())
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = {}
        position = 0
        ranges = {}
        while position < len(words):
            word = words[position]
            if word in ("input", "output", "wire"):
                end = words.index(";", position)
                declared = words[position + 1:end]
                width = None
                if declared and declared[0] == "[":
                    width = (int(declared[1]), int(declared[3]))
                    declared = declared[5:]
                for name in [name for name in declared if name != ","]:
                    bits = [name] if width is None else \
                        [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    if word == "input":
                        self.inputs += bits
                    elif word == "output":
                        self.outputs += bits
                position = end + 1
            elif word == "module":
                position = words.index(";", position) + 1
            elif word == "assign":
                end = words.index(";", position)
                equals = words.index("=", position)
                self.aliases[self.bits(words[position + 1:equals])[0]] = self.bits(words[equals + 1:end])[0]
                position = end + 1
            elif word == "endmodule":
                position += 1
            else:
                master = word
                name = self.name(words[position + 1])
                position += 3
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    pin = words[position + 1]
                    position += 3
                    expression = []
                    depth = 1
                    while depth:
                        if words[position] == "(":
                            depth += 1
                        elif words[position] == ")":
                            depth -= 1
                            if not depth:
                                break
                        expression.append(words[position])
                        position += 1
                    position += 1
                    pins[pin] = self.bits(expression)
                position += 2
                self.cells[name] = (master, pins)

    @staticmethod
    def name(word):
        return word[1:] if word.startswith("\\") else word

    def bits(self, expression):
        if not expression:
            return []
        if expression[0] == "{":
            result = []
            index = 1
            while expression[index] != "}":
                if expression[index] == ",":
                    index += 1
                    continue
                if index + 1 < len(expression) and expression[index + 1] == "[":
                    result.append(f"{self.name(expression[index])}[{expression[index + 2]}]")
                    index += 4
                else:
                    result.append(self.constant(expression[index]))
                    index += 1
            return result
        if len(expression) == 4 and expression[1] == "[":
            return [f"{self.name(expression[0])}[{expression[2]}]"]
        return [self.constant(expression[0])]

    def constant(self, word):
        if re.match(r"1'[bh]0", word):
            return "<0>"
        if re.match(r"1'[bh]1", word):
            return "<1>"
        return self.name(word)


new = Netlist(new_netlist)
released = Netlist(released_netlist)
note(f"netlists: patched RTL {len(new.cells)} cells, released {len(released.cells)} cells")


# SIMULATION
# Registers, clock gates, macros and input ports are cut. Their outputs get
# the same random words in both netlists, by name, and their inputs and the
# output ports are the compare points. Scan enable is held at 0, as
# sign-off holds it for equivalence. scan_mode stays free, because the
# reset multiplexers of the test mode are part of the function.
width = 1 << 15
mask = (1 << width) - 1
held = {"scan_en": 0}
clock_pins = {"CLK", "clk", "SE", "SI"}
macro_outputs = {"rd_out"}


def source_word(name):
    """A word of random patterns for one cut point. A quarter of the bits
    leans toward 0 and a quarter toward 1, so that wide AND and OR terms,
    such as counters at their ends and compares with all ones, are reached."""
    generator = random.Random(name)
    quarter = width // 4
    uniform = generator.getrandbits(2 * quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return uniform | (low << (2 * quarter)) | (high << (3 * quarter))


class Simulation:

    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.sources = {}
        self.points = {}
        self.loads = {}
        for port in netlist.inputs:
            self.sources[port] = ("port", port)
        for name, (master, pins) in netlist.cells.items():
            base = cell_base(master)
            outputs = functions.get(base)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if outputs is not None:
                        if pin in outputs:
                            self.driver[net] = (name, pin)
                        else:
                            self.loads.setdefault(net, []).append((name, bit))
                    elif (base in sequential and pin in ("QN", "Q", "GCLK")) or pin in macro_outputs:
                        self.sources[net] = ("cell", f"{re.sub(r'_clone[0-9]+$', '', name)}/{bit}")
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
                        if pin not in clock_pins and net not in ("<0>", "<1>"):
                            self.points[f"{name}/{bit}"] = net
        for port in netlist.outputs:
            if not port.startswith("scan_out"):
                self.points[f"port/{port}"] = port
        self.values = {"<0>": 0, "<1>": mask}

    def value(self, net):
        stack = [net]
        values = self.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in self.sources:
                kind, name = self.sources[current]
                values[current] = held.get(name, None) if kind == "port" and name in held else source_word(name)
                stack.pop()
                continue
            if current not in self.driver:
                values[current] = 0
                stack.pop()
                continue
            cell, _ = self.driver[current]
            master, pins = self.netlist.cells[cell]
            base = cell_base(master)
            missing = [nets[0] for pin, nets in pins.items()
                       if pin not in functions[base] and nets[0] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: values[nets[0]] for pin, nets in pins.items() if pin not in functions[base]}
            for pin, code in compiled[base].items():
                if pin in pins:
                    values[pins[pin][0]] = eval(code, {"mask": mask}, {"v": inputs}) & mask
            stack.pop()
        return values[net]


new_simulation = Simulation(new)
released_simulation = Simulation(released)
for simulation in (new_simulation, released_simulation):
    for net in list(simulation.points.values()):
        simulation.value(net)
    for net in list(simulation.driver):
        simulation.value(net)

# COMPARE POINTS
# A point differs when its word differs. Points that only the patched
# netlist has are new registers, which need spare flops.
differing = []
only_new = []
for point, net in sorted(new_simulation.points.items()):
    if point not in released_simulation.points:
        only_new.append(point)
        continue
    if new_simulation.values[net] != released_simulation.values[released_simulation.points[point]]:
        differing.append(point)
only_released = sorted(set(released_simulation.points) - set(new_simulation.points))
note(f"compare points: {len(new_simulation.points)} in the patched netlist, {len(differing)} differ, "
     f"{len(only_new)} only in the patched netlist, {len(only_released)} only in the released one")
for point in differing:
    note(f"  differs: {point}")
for point in only_new:
    note(f"  new: {point}")
if only_new:
    sys.exit("the patched netlist has registers or pins that the released one lacks, which this stage does not map yet")
if not differing:
    sys.exit("no compare point differs, so there is nothing to fix")

# DIFFERENCES
# A differing point is patched as the released net on its pin XOR a
# difference term, which is the change alone. The term's inputs are the
# cut points on which it depends, found by flipping each cut point of both
# cones in turn. Its truth table is then taken over every combination of
# those inputs, on several random backgrounds of the other cut points,
# which must all give the same table.
def cone(simulation, root):
    order = []
    sources = {}
    done = set()
    stack = [root]
    while stack:
        net = stack[-1]
        if net in done:
            stack.pop()
            continue
        if net in simulation.sources or net not in simulation.driver:
            if net in simulation.sources:
                sources[net] = simulation.sources[net][1]
            done.add(net)
            stack.pop()
            continue
        cell = simulation.driver[net][0]
        master, pins = simulation.netlist.cells[cell]
        base = cell_base(master)
        pending = [nets[0] for pin, nets in pins.items() if pin not in functions[base] and nets[0] not in done]
        if pending:
            stack.extend(pending)
            continue
        order.append(cell)
        for pin in functions[base]:
            if pin in pins:
                done.add(pins[pin][0])
        stack.pop()
    return order, sources


def evaluate(simulation, order, sources, words, word_mask, root):
    values = {"<0>": 0, "<1>": word_mask}
    for net, key in sources.items():
        values[net] = 0 if key in held else words[key]
    for cell in order:
        master, pins = simulation.netlist.cells[cell]
        base = cell_base(master)
        inputs = {pin: values.get(nets[0], 0) for pin, nets in pins.items() if pin not in functions[base]}
        for pin, code in compiled[base].items():
            if pin in pins:
                values[pins[pin][0]] = eval(code, {"mask": word_mask}, {"v": inputs}) & word_mask
    return values.get(root, 0)


def released_products(support, row):
    """Released nets that compute a product of some of the literals of the
    term that is true in one row alone, so that the term can reuse them."""
    literal = {key: row >> index & 1 for index, key in enumerate(support)}
    starts = [net for net, key in released_simulation.sources.items() if key[1] in literal]
    found = {}
    # The walk visits nets in sorted order, so that of several equal nets
    # the same one is found first whatever Python's hash seed is.
    frontier = set(starts)
    seen = set(starts)
    for _ in range(6):
        following = set()
        for net in sorted(frontier):
            for cell, pin in released_simulation.loads.get(net, []):
                master, pins = released.cells[cell]
                base = cell_base(master)
                if base not in functions or cell.startswith("spare_"):
                    continue
                for output in functions[base]:
                    if output in pins and pins[output][0] not in seen:
                        seen.add(pins[output][0])
                        following.add(pins[output][0])
        for net in sorted(following):
            order, sources = cone(released_simulation, net)
            keys = set(sources.values())
            if len(order) > 200 or not keys <= set(literal) or len(keys) < 2:
                continue
            width_keys = sorted(keys)
            size = 1 << len(width_keys)
            table_mask = (1 << size) - 1
            words = {key: sum(1 << entry for entry in range(size) if entry >> index & 1)
                     for index, key in enumerate(width_keys)}
            product = table_mask
            for key in width_keys:
                product &= words[key] if literal[key] else ~words[key]
            value = evaluate(released_simulation, order, sources, words, table_mask, net)
            if value == product & table_mask:
                found.setdefault(frozenset(keys), (net, False))
            elif value == ~product & table_mask:
                found.setdefault(frozenset(keys), (net, True))
        frontier = following
    chosen = []
    covered = set()
    for keys, (net, inverted) in sorted(found.items(), key=lambda item: (-len(item[0]), item[1][0])):
        if not keys & covered:
            chosen.append((net, inverted, keys))
            covered |= keys
    return chosen


largest_support = 14
terms = {}
for point in differing:
    new_cone = cone(new_simulation, new_simulation.points[point])
    released_cone = cone(released_simulation, released_simulation.points[point])
    keys = sorted((set(new_cone[1].values()) | set(released_cone[1].values())) - set(held))

    def difference(words, word_mask):
        return evaluate(new_simulation, *new_cone, words, word_mask, new_simulation.points[point]) ^ \
            evaluate(released_simulation, *released_cone, words, word_mask, released_simulation.points[point])

    words = {key: source_word(key) for key in keys}
    reference = difference(words, mask)
    support = []
    for key in keys:
        flipped = dict(words)
        flipped[key] = ~words[key] & mask
        if difference(flipped, mask) != reference:
            support.append(key)
    if len(support) > largest_support:
        note(f"  {point}: the difference depends on {len(support)} cut points, too many for a table")
        continue
    size = 1 << len(support)
    table_mask = (1 << size) - 1
    enumeration = {key: sum(1 << row for row in range(size) if row >> index & 1) for index, key in enumerate(support)}
    tables = set()
    released_high = 0
    released_low = 0
    unchanged_high = 0
    unchanged_low = 0
    for background in range(16):
        generator = random.Random(f"{point}/{background}")
        table_words = {key: generator.getrandbits(size) for key in keys}
        table_words.update(enumeration)
        table = difference(table_words, table_mask)
        released_word = evaluate(released_simulation, *released_cone, table_words, table_mask,
                                 released_simulation.points[point])
        released_high |= released_word & table
        released_low |= ~released_word & table
        unchanged_high |= released_word & ~table & table_mask
        unchanged_low |= ~released_word & ~table & table_mask
        tables.add(table)
    if len(tables) != 1:
        note(f"  {point}: the difference is not a function of its {len(support)} found inputs")
        continue

    # Where the released value was always 0 (or always 1) in the rows that
    # change, the change only sets (or only clears) the bit, and an OR (or
    # an AND) takes the place of the XOR. Equivalence proves the choice.
    operator = "|" if not released_high else "& ~" if not released_low else "^"
    table = tables.pop()

    # With an OR, a row whose released value was 1 in every background may
    # take either term value, and with an AND-NOT a row whose released
    # value was 0. Inputs that only such rows need are dropped, one at a
    # time, while no row that must be 1 meets a row that must be 0.
    if operator != "^":
        needs_zero = unchanged_low if operator == "|" else unchanged_high
        rows = {row: 1 if table >> row & 1 else 0 if needs_zero >> row & 1 else None for row in range(size)}
        dropped = True
        while dropped:
            dropped = False
            for index in range(len(support)):
                merged = {}
                for row, value in rows.items():
                    short = (row & ((1 << index) - 1)) | ((row >> (index + 1)) << index)
                    other = merged.get(short)
                    if other is not None and value is not None and other != value:
                        break
                    merged[short] = value if value is not None else other
                else:
                    note(f"  {point}: the term does not need {support[index]}")
                    support = support[:index] + support[index + 1:]
                    rows = merged
                    dropped = True
                    break
        size = 1 << len(support)
        table = sum(1 << row for row, value in rows.items() if value == 1)
    reused = released_products(support, table.bit_length() - 1) if bin(table).count("1") == 1 else []
    for net, inverted, keys in reused:
        note(f"  {point}: reuses released net {net} for {len(keys)} of its inputs")
    terms[point] = (support, table, operator, reused)
    note(f"  {point}: term of {len(support)} inputs, true in {bin(table).count('1')} of {size} rows, "
         f"joined by '{operator}'")

# PATCH MODULE
# Each point's new value is its released net XOR its difference term,
# written as a sum of the term's true rows (or the complement of its false
# rows), and mapped onto the cell types that the spare clusters hold.
missing = [point for point in differing if point not in terms]
if missing:
    sys.exit(f"{len(missing)} differing points have no difference term of at most {largest_support} inputs")

inputs = []
boundary = {}


def patch_input(net):
    if net not in inputs:
        inputs.append(net)
    return f"in{inputs.index(net)}"


source_nets = {}
for net, (_, key) in sorted(released_simulation.sources.items(), key=lambda item: "_clone" in item[0]):
    source_nets.setdefault(key, net)
lines = []
for index, point in enumerate(differing):
    support, table, operator, reused = terms[point]
    size = 1 << len(support)
    if reused:
        row = table.bit_length() - 1
        covered = set().union(*(keys for _, _, keys in reused))
        factors = [f"{'~' if inverted else ''}{patch_input(net)}" for net, inverted, _ in reused]
        factors += [f"{'' if row >> bit & 1 else '~'}{patch_input(source_nets[key])}"
                    for bit, key in enumerate(support) if key not in covered]
        term = " & ".join(factors)
    else:
        names = [patch_input(source_nets[key]) for key in support]
        ones = [row for row in range(size) if table >> row & 1]
        rows, invert = (ones, False) if len(ones) * 2 <= size else ([row for row in range(size) if not table >> row & 1], True)
        products = [" & ".join(name if row >> bit & 1 else f"~{name}" for bit, name in enumerate(names)) for row in rows]
        term = " | ".join(f"({product})" for product in products) if products else "1'b0"
        if invert:
            term = f"~({term})"
    lines.append(f"  assign d{index} = {term};")
    lines.append(f"  assign out{index} = {patch_input(released_simulation.points[point])} {operator}d{index};")
ports = [f"input in{index}" for index in range(len(inputs))] + [f"output out{index}" for index in range(len(differing))]
with open(os.path.join(fix_dir, "patch.v"), "w") as handle:
    handle.write("module fix_patch (" + ", ".join(ports) + ");\n")
    handle.write("".join(f"  wire d{index};\n" for index in range(len(differing))))
    handle.write("\n".join(lines) + "\n")
    handle.write("endmodule\n")
# A patch input can be read from any released net that carries the same
# word, such as a buffered copy of a register output. An input port is read
# where it enters its port register, behind the hold buffers that the flow
# gave that register, because the port's minimum input delay is 0.
input_words = {released_simulation.value(net): net for net in inputs}
copies = {net: [] for net in inputs}
for net, (cell, _) in released_simulation.driver.items():
    word = released_simulation.values.get(net)
    if word in input_words and not cell.startswith("spare_"):
        copies[input_words[word]].append(net)
flop_inputs = {net for net, loads in released_simulation.loads.items()
               if any(pin == "D" and cell_base(released.cells[cell][0]) in sequential for cell, pin in loads)}
for net in inputs:
    if released_simulation.sources.get(net, ("cell",))[0] == "port":
        registered = [copy for copy in copies[net] if copy in flop_inputs]
        boundary[net] = ("nets", registered or [net] + copies[net], False)
    else:
        boundary[net] = ("nets", [net] + copies[net], False)
note(f"patch: {len(inputs)} inputs, {len(differing)} outputs")

spare_types = ["AO22x1", "AOI21x1", "AOI22x1", "OAI21x1", "NAND2x1", "NOR2x1", "XOR2x2", "XNOR2x2",
               "INVx1", "INVx4", "BUFx2", "BUFx4"]
mapping_libs = [os.path.join(lib_dir, name) for name in sorted(os.listdir(lib_dir))
                if "_RVT_SS_nldm" in name and re.search(r"_(AO|INVBUF|OA|SIMPLE)_", name)]
unused = sorted(f"{base}_ASAP7_75t_R" for base in functions if base not in spare_types)
script = [f"read_verilog {os.path.join(fix_dir, 'patch.v')}",
          "hierarchy -top fix_patch",
          "proc",
          "opt -full",
          "techmap",
          "opt -full",
          "abc -script +strash;dch;map,-a " + " ".join(f"-liberty {lib}" for lib in mapping_libs) + " " + " ".join(f"-dont_use {cell}" for cell in unused),
          "opt_clean -purge",
          "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L",
          "insbuf -buf BUFx2_ASAP7_75t_R A Y",
          "opt_clean -purge",
          "stat",
          f"write_verilog -noattr -noexpr {os.path.join(fix_dir, 'patch_mapped.v')}"]
with open(os.path.join(fix_dir, "patch.ys"), "w") as handle:
    handle.write("\n".join(script) + "\n")
with open(os.path.join(fix_dir, "logs", "patch_yosys.log"), "w") as log:
    subprocess.run(["yosys", "-q", "-s", os.path.join(fix_dir, "patch.ys")], stdout=log, stderr=subprocess.STDOUT, check=True)
mapped = Netlist(os.path.join(fix_dir, "patch_mapped.v"))
note(f"patch mapped onto spare types: {len(mapped.cells)} cells")

# PLACES
# Every cell's place, and the free spares, come from release 1.1's DEF.
places = {}
spares = {}
masters = {}
with open(released_def) as handle:
    for line in handle:
        match = re.match(r"\s*-\s+(\S+)\s+(\w+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if not match:
            if line.startswith("END COMPONENTS"):
                break
            continue
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)), int(match.group(4)))
        if name.startswith("spare_"):
            spares.setdefault(match.group(2), []).append(name)
            masters[name] = match.group(2)


def net_place(net):
    """Where a released net can be met: its driver, else its first load."""
    if net in released_simulation.driver:
        return places.get(released_simulation.driver[net][0])
    if net in released_simulation.sources:
        kind, name = released_simulation.sources[net]
        if kind == "cell":
            return places.get(name.split("/")[0])
    for cell, _ in released_simulation.loads.get(net, []):
        if cell in places:
            return places[cell]
    return None


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# BINDING
# The patch cells are first placed at the centre of what they connect to:
# the registers and pins of the differing points, the released nets that
# they read and each other, a few rounds over. Each then takes the free
# spare of its type nearest its place, the scarcest types first. Of several
# released nets that carry an input, the one nearest its readers is read.
anchors = [places[point.split("/")[0]] for point in differing if not point.startswith("port/")]
anchor = (sum(place[0] for place in anchors) // len(anchors), sum(place[1] for place in anchors) // len(anchors))


def nearest_copy(net, place):
    return min(boundary[net][1], key=lambda name: (distance(net_place(name) or (0, 0), place), name))


fixed = {}
for index, point in enumerate(differing):
    output = mapped.aliases.get(f"out{index}", f"out{index}")
    if not point.startswith("port/"):
        fixed.setdefault(output, []).append(places[point.split("/")[0]])
for index, net in enumerate(inputs):
    fixed.setdefault(f"in{index}", []).append(net_place(nearest_copy(net, anchor)) or anchor)

members = {}
for cell, (master, pins) in mapped.cells.items():
    for pin, nets in pins.items():
        members.setdefault(mapped.aliases.get(nets[0], nets[0]), []).append(cell)
position = {cell: anchor for cell in mapped.cells}
for _ in range(8):
    for cell, (master, pins) in sorted(mapped.cells.items()):
        points = []
        for pin, nets in pins.items():
            net = mapped.aliases.get(nets[0], nets[0])
            points += fixed.get(net, [])
            points += [position[other] for other in members.get(net, []) if other != cell]
        if points:
            position[cell] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

# An inverter or buffer may take the stronger spare of its kind, whose pins
# have the same names.
stronger = {"INVx1_ASAP7_75t_R": ["INVx4_ASAP7_75t_R"], "BUFx2_ASAP7_75t_R": ["BUFx4_ASAP7_75t_R"]}
used = {}
for cell, (master, pins) in sorted(mapped.cells.items(), key=lambda item: (len(spares.get(item[1][0], [])), item[0])):
    free = [name for kind in [master] + stronger.get(master, []) for name in spares.get(kind, [])
            if name not in used.values()]
    if not free:
        sys.exit(f"no free spare of type {master} is left for the patch")
    used[cell] = min(free, key=lambda name: (distance(places[name], position[cell]), name))

chosen_inputs = {}
for index, net in enumerate(inputs):
    readers = [places[used[cell]] for cell in members.get(f"in{index}", [])] or [anchor]
    centre = (sum(x for x, _ in readers) // len(readers), sum(y for _, y in readers) // len(readers))
    chosen_inputs[net] = nearest_copy(net, centre)

# EDITS
# Patch nets are named fix_NNN. A patch input is the released net chosen
# above, and a patch output is joined to the pin of the differing point,
# which leaves its released net.
net_names = {}
for index, net in enumerate(inputs):
    net_names[f"in{index}"] = chosen_inputs[net]


def patch_net(name):
    name = mapped.aliases.get(name, name)
    if name not in net_names:
        net_names[name] = f"fix_{len([value for value in net_names.values() if value.startswith('fix_')]):03d}"
    return net_names[name]


connections = []
for cell, (master, pins) in sorted(mapped.cells.items()):
    for pin, nets in pins.items():
        connections.append([used[cell], pin, patch_net(nets[0])])
rewired = []
for index, point in enumerate(differing):
    cell, pin = point.rsplit("/", 1)
    output = mapped.aliases.get(f"out{index}", f"out{index}")
    clones = [name for name in released_simulation.points if re.fullmatch(re.escape(cell) + r"_clone[0-9]+/" + pin, name)]
    for name in [point] + clones:
        rewired.append([name.rsplit("/", 1)[0], pin, released_simulation.points[name], patch_net(output)])

changed = sorted({net for _, _, net in connections} | {old for _, _, old, _ in rewired}
                 | {new for _, _, _, new in rewired}
                 | {f"spare_{name.split('_')[1]}_lo" for name in used.values()})
edits = {"spares": sorted(used.values()), "connections": connections, "rewired": rewired, "changed_nets": changed}
with open(os.path.join(fix_dir, "fix_edits.json"), "w") as handle:
    json.dump(edits, handle, indent=1)
with open(os.path.join(fix_dir, "changed_nets.txt"), "w") as handle:
    handle.write("".join(f"{net}\n" for net in changed))

for cell, spare in sorted(used.items(), key=lambda item: item[1]):
    note(f"  {spare:24} {masters[spare]:20} {distance(places[spare], position[cell]) / 1000:6.2f} um from its place")
for cell, pin, old, new_net in rewired:
    note(f"  {cell}/{pin}: {old} -> {new_net}")
note(f"spares used: {len(used)}, changed nets: {len(changed)}")
report.close()
