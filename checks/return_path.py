#!/usr/bin/env python3
# ============================================================================
# return_path.py  Register stages from PHY receive pins to staging
# ============================================================================

import argparse
import gzip
import re
import sys
import time
from collections import deque
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

STAGE_LIMIT        = 8
TOP_DESIGN         = "sge_top"
LANE_MODULE        = "sge_lane"
PHY_INSTANCE       = "u_phy"
SINK_MATCH         = "stag"
FLOP_DATA_PIN      = "D"

# Pins of each group, and the PHY pins that must reach that group in every lane
SINK_PINS          = {"data": ["wdata_in"], "enable": ["wen_in"]}
GROUP_SOURCES      = {"data": ["rx_data"], "enable": ["rx_valid", "rx_sof"]}
SOURCE_PINS        = ["rx_data", "rx_valid", "rx_sof"]

PLANT_NET          = "return_plant_net"
PLANT_FLOP         = "return_plant_flop"


class ReadError(Exception):
    pass


def count(value):
    return f"{value:,}"


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.order = []
        self.kind = "logic"
        self.memory = False
        self.latch_data = None
        self.related = {}
        self.launch = {}
        self.sampled = {}
        self.arcs = []

    def bits(self, pin):
        return self.pins[pin][1]


class Library:
    def __init__(self):
        self.cells = {}
        self.types = {}


GROUP_HEAD         = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE          = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def open_text(path):
    if not Path(path).is_file():
        raise ReadError(f"{path}: no such file")
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, library):
    stack = []
    cell = pin = None
    timing = {}
    kind = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            opens = line.count("{")
            closes = line.count("}")

            # Group heads
            if opens:
                head = GROUP_HEAD.match(line)
                if not head or opens != 1:
                    raise ReadError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
                group, argument = head.group(1), head.group(2).strip().strip('"')
                depth = len(stack)
                stack.append(group)
                if depth == 1 and group == "type":
                    kind = library.types[argument] = {}
                elif depth == 1 and group == "cell":
                    cell = library.cells[argument] = Cell(argument)
                elif cell and depth == 2 and group in ("pin", "bus"):
                    pin = argument
                    cell.pins[pin] = [None, None]
                    cell.order.append(pin)
                elif cell and depth == 2 and group == "ff":
                    cell.kind = "flop"
                elif cell and depth == 2 and group == "latch":
                    cell.kind = "latch"
                elif cell and depth == 2 and group == "memory":
                    cell.memory = True
                elif pin and depth == 3 and group == "timing":
                    timing = {}
                if not closes:
                    continue

            # Group ends, some of them after the last line of a table
            if closes:
                if closes > len(stack):
                    raise ReadError(f"{path}:{number}: '}}' without a group")
                for _ in range(closes):
                    group = stack.pop()
                    depth = len(stack)
                    if pin and depth == 3 and group == "timing":
                        close_timing(cell, pin, timing)
                    elif depth == 2 and group in ("pin", "bus"):
                        pin = None
                    elif depth == 1 and group == "cell":
                        cell = None
                continue

            # Attributes
            attribute = ATTRIBUTE.match(line)
            if not attribute or not stack:
                continue
            name, value = attribute.group(1), attribute.group(2).strip()
            depth = len(stack)
            group = stack[-1]
            if depth == 2 and group == "type":
                kind[name] = value
            elif cell is None:
                continue
            elif depth == 2 and name == "clock_gating_integrated_cell":
                cell.kind = "gate"
            elif depth == 3 and group == "latch" and name == "data_in":
                cell.latch_data = value
            elif pin and depth == 3 and name == "direction":
                cell.pins[pin][0] = value
            elif pin and depth == 3 and name == "bus_type":
                cell.pins[pin][1] = value
            elif pin and depth == 4 and group == "timing" and name in ("related_pin", "timing_type"):
                timing[name] = value

    if stack:
        raise ReadError(f"{path}: the file ends inside a '{stack[-1]}' group")


def close_timing(cell, pin, timing):
    related = timing.get("related_pin", "").split()
    kind = timing.get("timing_type", "combinational")
    if kind.startswith("combinational"):
        cell.related.setdefault(pin, set()).update(related)
    elif kind in ("rising_edge", "falling_edge"):
        cell.launch.setdefault(pin, set()).update(related)
    elif kind.startswith("setup"):
        cell.sampled.setdefault(pin, set()).update(related)


def bus_bits(library, cell, pin):
    bus_type = cell.pins[pin][1]
    if bus_type is None:
        return None
    fields = library.types.get(bus_type)
    if fields is None or "bit_from" not in fields or "bit_to" not in fields:
        raise ReadError(f"cell {cell.name}: bus {pin} has the unknown type {bus_type}")
    first, last = int(fields["bit_from"]), int(fields["bit_to"])
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def finish_cells(library):
    for cell in library.cells.values():
        for pin in cell.order:
            direction = cell.pins[pin][0]
            if direction not in ("input", "output", "inout", "internal"):
                raise ReadError(f"cell {cell.name}: pin {pin} has no direction")
            cell.pins[pin] = (direction, bus_bits(library, cell, pin))
        inputs = [p for p in cell.order if cell.pins[p][0] == "input"]
        outputs = [p for p in cell.order if cell.pins[p][0] in ("output", "inout")]

        # Clock gates pass a clock only, so no path goes through them
        if cell.kind == "gate":
            continue

        # Scan input and enable are never followed
        if cell.kind == "flop":
            if FLOP_DATA_PIN not in inputs:
                raise ReadError(f"flop {cell.name} has no {FLOP_DATA_PIN} pin")
            cell.arcs = [(FLOP_DATA_PIN, out, 1) for out in outputs]

        elif cell.kind == "latch":
            if cell.latch_data not in inputs:
                raise ReadError(f"latch {cell.name}: data_in '{cell.latch_data}' is not an input")
            cell.arcs = [(cell.latch_data, out, 0) for out in outputs]

        # A register file read is one stage. Its write is not followed to the
        # read data, because what was written waits there for any time.
        elif cell.memory:
            cell.kind = "memory"
            for out in outputs:
                clocks = cell.launch.get(out, set())
                cell.arcs += [(pin, out, 1) for pin in inputs if cell.sampled.get(pin, set()) & clocks]

        elif cell.launch or cell.sampled:
            cell.kind = "block"

        else:
            for out in outputs:
                related = cell.related.get(out) or set(inputs)
                unknown = related - set(inputs) - set(outputs)
                if unknown:
                    raise ReadError(f"cell {cell.name}: {out} is timed from {sorted(unknown)}")
                cell.arcs += [(pin, out, 0) for pin in inputs + outputs if pin in related and pin != out]


def read_libraries(paths):
    library = Library()
    for path in paths:
        read_liberty(path, library)
    finish_cells(library)
    return library


# ============================================================================
# Structural Verilog
# ============================================================================

TOKEN              = re.compile(r"""\s*(?:
                       (//[^\n]*|/\*.*?\*/)
                     | \\(\S+)
                     | (\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
                     | (\d+)
                     | ([A-Za-z_][A-Za-z0-9_$]*)
                     | ([()\[\]{}.,;:=\#])
                     )""", re.X | re.S)

TOKEN_KINDS        = {2: "escaped", 3: "constant", 4: "number", 5: "name", 6: "mark"}
DECLARATIONS       = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [(name, None)]
        first, last = bounds
        step = -1 if first > last else 1
        return [(name, i) for i in range(first, last + step, step)]


class Tokens:
    def __init__(self, path):
        self.path = path
        if not Path(path).is_file():
            raise ReadError(f"{path}: no such file")
        self.text = Path(path).read_text()
        self.position = 0
        self.advance()

    def advance(self):
        while True:
            match = TOKEN.match(self.text, self.position)
            if not match or match.lastindex is None:
                self.start = len(self.text) - len(self.text[self.position:].lstrip())
                if self.start < len(self.text):
                    self.fail("unreadable text")
                self.kind = self.value = None
                return
            self.position = match.end()
            if match.lastindex != 1:
                break
        self.start = match.start(match.lastindex)
        self.kind = TOKEN_KINDS[match.lastindex]
        self.value = match.group(match.lastindex)

    def fail(self, what):
        if self.kind is None and self.start >= len(self.text):
            what = "the file ends here, it is cut short"
        line = self.text.count("\n", 0, self.start) + 1
        text = self.text[self.start:self.start + 60].split("\n")[0]
        raise ReadError(f"{self.path}:{line}: cannot read '{text}': {what}")

    def keyword(self, word):
        return self.kind == "name" and self.value == word

    def name(self):
        if self.kind not in ("name", "escaped"):
            self.fail("expected a name")
        value = self.value
        self.advance()
        return value

    def number(self):
        if self.kind != "number":
            self.fail("expected a number")
        value = int(self.value)
        self.advance()
        return value

    def expect(self, mark):
        if self.kind != "mark" or self.value != mark:
            self.fail(f"expected '{mark}'")
        self.advance()

    def accept(self, mark):
        if self.kind == "mark" and self.value == mark:
            self.advance()
            return True
        return False


def read_netlist(path, modules):
    tokens = Tokens(path)
    if tokens.kind is None:
        raise ReadError(f"{path}: the file is empty")
    while tokens.kind is not None:
        if not tokens.keyword("module"):
            tokens.fail("expected module")
        tokens.advance()
        module = read_module(tokens)

        # A body replaces an empty black box of the same name
        known = modules.get(module.name)
        if known and (known.instances or known.assigns) and (module.instances or module.assigns):
            raise ReadError(f"{path}: module {module.name} is defined twice")
        if not known or not (known.instances or known.assigns):
            modules[module.name] = module


def read_module(tokens):
    module = Module(tokens.name())
    if tokens.accept("#"):
        tokens.fail("module parameters are not read")
    tokens.expect("(")
    if not tokens.accept(")"):
        module.ports.append(tokens.name())
        while tokens.accept(","):
            module.ports.append(tokens.name())
        tokens.expect(")")
    tokens.expect(";")

    while not tokens.keyword("endmodule"):
        if tokens.kind is None:
            tokens.fail(f"module {module.name} has no endmodule")
        if tokens.kind == "name" and tokens.value in DECLARATIONS:
            read_declaration(tokens, module)
        elif tokens.keyword("assign"):
            read_assign(tokens, module)
        else:
            read_instance(tokens, module)
    tokens.advance()

    for port in module.ports:
        if port not in module.direction:
            raise ReadError(f"{tokens.path}: port {port} of {module.name} has no direction")
    return module


def read_declaration(tokens, module):
    word = tokens.name()
    bounds = None
    if tokens.accept("["):
        first = tokens.number()
        tokens.expect(":")
        bounds = (first, tokens.number())
        tokens.expect("]")
    while True:
        name = tokens.name()
        if word in ("input", "output", "inout"):
            module.direction[name] = word
        if bounds is not None:
            module.ranges[name] = bounds
        if not tokens.accept(","):
            break
    tokens.expect(";")


def read_bits(tokens, module):
    """Bits of an expression, left to right. A constant bit is None."""
    if tokens.accept("{"):
        bits = read_bits(tokens, module)
        while tokens.accept(","):
            bits += read_bits(tokens, module)
        tokens.expect("}")
        return bits
    if tokens.kind == "constant":
        size = tokens.value.partition("'")[0]
        if not size:
            tokens.fail("unsized constant")
        tokens.advance()
        return [None] * int(size)
    name = tokens.name()
    if not tokens.accept("["):
        return module.bits(name)
    first = tokens.number()
    if tokens.accept(":"):
        last = tokens.number()
        tokens.expect("]")
        step = -1 if first > last else 1
        return [(name, i) for i in range(first, last + step, step)]
    tokens.expect("]")
    return [(name, first)]


def read_assign(tokens, module):
    tokens.advance()
    while True:
        target = read_bits(tokens, module)
        tokens.expect("=")
        value = read_bits(tokens, module)
        if len(target) != len(value):
            tokens.fail(f"assign of {len(value)} bits to {len(target)}")
        module.assigns.append((target, value))
        if not tokens.accept(","):
            break
    tokens.expect(";")


def read_instance(tokens, module):
    master = tokens.name()
    if tokens.accept("#"):
        tokens.fail("instance parameters are not read")
    name = tokens.name()
    if tokens.accept("["):
        tokens.fail("instance arrays are not read")
    tokens.expect("(")
    connections = []
    if not tokens.accept(")"):
        while True:
            if not tokens.accept("."):
                tokens.fail("only named port connections are read")
            pin = tokens.name()
            tokens.expect("(")
            bits = [] if tokens.kind == "mark" and tokens.value == ")" else read_bits(tokens, module)
            tokens.expect(")")
            connections.append((pin, bits))
            if not tokens.accept(","):
                break
        tokens.expect(")")
    tokens.expect(";")
    module.instances.append((master, name, connections))


# ============================================================================
# Flattened design
# ============================================================================

class Design:
    def __init__(self):
        self.successors = []
        self.stage_names = {}
        self.sources = []
        self.sinks = []
        self.lanes = []
        self.sink_names = {}
        self.kinds = {}
        self.flop_masters = set()

    def node(self):
        self.successors.append([])
        return len(self.successors) - 1

    def edge(self, source, target, weight):
        self.successors[source].append(2 * target + weight)


class Elaboration:
    def __init__(self, library, modules, options):
        self.library = library
        self.modules = modules
        self.options = options
        self.design = Design()

    def run(self):
        options = self.options
        if options.design not in self.modules:
            raise ReadError(f"no module {options.design} in the netlists")
        top = self.modules[options.design]
        design = self.design
        ports = {bit: design.node() for port in top.ports for bit in top.bits(port)}
        self.instantiate(top, "", ports, None)
        if not design.sources:
            raise ReadError(f"no PHY instance {options.phy} in {options.design}")
        if not design.lanes:
            raise ReadError(f"no instance of {options.lane_module} in {options.design}")
        for lane in design.lanes:
            if not any(sink[0] == lane for sink in design.sinks):
                raise ReadError(f"{lane}: no register file matching '{options.sink_match}'")
        return design

    def instantiate(self, module, prefix, bound, lane):
        design = self.design
        nets = dict(bound)

        def net(bit):
            if bit is None:
                return None
            number = nets.get(bit)
            if number is None:
                number = nets[bit] = design.node()
            return number

        for target, value in module.assigns:
            for a, b in zip(value, target):
                if a is not None and b is not None:
                    design.edge(net(a), net(b), 0)

        for master, name, connections in module.instances:
            path = prefix + name
            if master in self.modules:
                self.descend(master, path, connections, net, lane)
            elif master in self.library.cells:
                self.leaf(master, path, connections, net, lane)
            elif any(bits for _, bits in connections):
                raise ReadError(f"{path}: no Liberty cell or module {master}")
            else:
                design.kinds["without pins"] = design.kinds.get("without pins", 0) + 1

    def descend(self, master, path, connections, net, lane):
        child = self.modules[master]
        ports = {}
        for pin, bits in connections:
            if pin not in child.direction:
                raise ReadError(f"{path}: module {master} has no port {pin}")
            own = child.bits(pin)
            if bits and len(bits) != len(own):
                raise ReadError(f"{path}: port {pin} of {master} takes {len(own)} bits, {len(bits)} given")
            for inner, outer in zip(own, bits):
                if outer is not None:
                    ports[inner] = net(outer)
        if master == self.options.lane_module:
            if lane is not None:
                raise ReadError(f"{path}: a lane inside the lane {lane}")
            lane = path
            self.design.lanes.append(path)
        self.instantiate(child, path + "/", ports, lane)

    def leaf(self, master, path, connections, net, lane):
        design = self.design
        options = self.options
        cell = self.library.cells[master]
        design.kinds[cell.kind] = design.kinds.get(cell.kind, 0) + 1
        if cell.kind == "flop":
            design.flop_masters.add(master)

        # Bits of every pin
        pins = {}
        for pin, bits in connections:
            if pin not in cell.pins:
                raise ReadError(f"{path}: cell {master} has no pin {pin}")
            width = cell.bits(pin)
            size = 1 if width is None else len(width)
            if bits and len(bits) != size:
                raise ReadError(f"{path}: pin {pin} of {master} takes {size} bits, {len(bits)} given")
            pins[pin] = [net(bit) for bit in bits]

        # Arcs
        for source, target, weight in cell.arcs:
            for a in pins.get(source, ()):
                if a is None:
                    continue
                for b in pins.get(target, ()):
                    if b is not None:
                        design.edge(a, b, weight)
                        if weight:
                            design.stage_names[b] = path

        # PHY receive pins. An open pin stays a source without a path.
        if lane is None and path == options.phy:
            for pin in SOURCE_PINS:
                if pin not in cell.pins:
                    raise ReadError(f"{path}: {master} has no pin {pin}")
                design.sources += self.pin_bits(cell, pin, pins)

        # Staging write pins. An open or tied pin stays a sink without a path.
        if lane is not None and cell.kind == "memory" and options.sink_match in path[len(lane):]:
            for group, names in SINK_PINS.items():
                for pin in names:
                    if pin not in cell.pins:
                        raise ReadError(f"{path}: {master} has no pin {pin}")
                    for label, number in self.pin_bits(cell, pin, pins):
                        design.sinks.append((lane, group, f"{path}/{label}", number))
                        if number is not None:
                            design.sink_names[number] = f"{path}/{label}"

    @staticmethod
    def pin_bits(cell, pin, pins):
        width = cell.bits(pin)
        labels = [pin] if width is None else [f"{pin}[{i}]" for i in width]
        numbers = pins.get(pin) or [None] * len(labels)
        return list(zip(labels, numbers))


# ============================================================================
# Graph work
# ============================================================================

INFINITE           = 1 << 30


def reach(starts, neighbours, allowed=None):
    seen = set()
    queue = deque()
    for node in starts:
        if node is not None and node not in seen and (allowed is None or node in allowed):
            seen.add(node)
            queue.append(node)
    while queue:
        node = queue.popleft()
        for entry in neighbours(node):
            other = entry >> 1
            if other not in seen and (allowed is None or other in allowed):
                seen.add(other)
                queue.append(other)
    return seen


def shortest(starts, successors, nodes):
    """Fewest stages from the starts to every node: breadth first, 0-1 weights."""
    distance = {node: 0 for node in starts}
    queue = deque(distance)
    while queue:
        node = queue.popleft()
        here = distance[node]
        for entry in successors[node]:
            other, weight = entry >> 1, entry & 1
            if other in nodes and here + weight < distance.get(other, INFINITE):
                distance[other] = here + weight
                if weight:
                    queue.append(other)
                else:
                    queue.appendleft(other)
    return distance


def components(nodes, successors):
    """Strong components, each a list, in topological order."""
    index = {}
    low = {}
    stacked = set()
    stack = []
    found = []
    for root in nodes:
        if root in index:
            continue
        work = [(root, 0)]
        while work:
            node, position = work[-1]
            if position == 0:
                index[node] = low[node] = len(index)
                stack.append(node)
                stacked.add(node)
            entries = successors(node)
            descended = False
            while position < len(entries):
                other = entries[position] >> 1
                position += 1
                if other not in nodes:
                    continue
                if other not in index:
                    work[-1] = (node, position)
                    work.append((other, 0))
                    descended = True
                    break
                if other in stacked:
                    low[node] = min(low[node], index[other])
            if descended:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    stacked.discard(member)
                    component.append(member)
                    if member == node:
                        break
                found.append(component)
    found.reverse()
    return found


def feeds_itself(output, data, successors, members):
    """Whether the output net reaches the data net through logic alone."""
    seen = {output}
    stack = [output]
    while stack:
        node = stack.pop()
        for entry in successors[node]:
            if entry & 1:
                continue
            other = entry >> 1
            if other == data:
                return True
            if other in members and other not in seen:
                seen.add(other)
                stack.append(other)
    return False


def inner_stages(component, successors):
    members = set(component)
    return {entry >> 1 for node in component for entry in successors[node]
            if entry & 1 and (entry >> 1) in members}


class Analysis:
    def __init__(self, design):
        self.design = design
        successors = design.successors
        starts = [number for _, number in design.sources if number is not None]
        ends = [sink[3] for sink in design.sinks if sink[3] is not None]

        # Nets between the PHY pins and the staging pins
        ahead = reach(starts, lambda node: successors[node])
        self.predecessors = {}
        for node in ahead:
            for entry in successors[node]:
                self.predecessors.setdefault(entry >> 1, []).append(2 * node + (entry & 1))
        behind = reach(ends, lambda node: self.predecessors.get(node, ()), ahead)
        self.nodes = ahead & behind

        self.distance = shortest(starts, successors, self.nodes)
        self.find_state()
        self.longest()

    # ------------------------------------------------------------------------
    # State flops
    # ------------------------------------------------------------------------

    # A flop in a loop of several flops that also feeds its own input within
    # the cycle (a counter, a state bit, a register with an enable) holds
    # state, and a path through it has no bound. Its arc is dropped unless it
    # lies on a shortest path. Other flops in such loops pass data on and
    # are counted, as the staging write enable is, which also feeds the row
    # bookkeeping.
    def find_state(self):
        design = self.design
        successors = design.successors
        distance = self.distance

        tight = set()
        queue = deque()
        for sink in design.sinks:
            if sink[3] in self.nodes and sink[3] not in tight:
                tight.add(sink[3])
                queue.append(sink[3])
        while queue:
            node = queue.popleft()
            for entry in self.predecessors.get(node, ()):
                other = entry >> 1
                if other in self.nodes and other not in tight and distance[other] + (entry & 1) == distance[node]:
                    tight.add(other)
                    queue.append(other)

        self.dropped = set()
        self.passing = set()
        self.state_loops = 0
        for component in components(self.nodes, lambda node: successors[node]):
            if len(inner_stages(component, successors)) < 2:
                continue
            self.state_loops += 1
            members = set(component)
            for node in component:
                for entry in successors[node]:
                    other = entry >> 1
                    if not entry & 1 or other not in members:
                        continue
                    if other in tight and distance[node] + 1 == distance[other]:
                        self.passing.add(other)
                    elif feeds_itself(other, node, successors, members):
                        self.dropped.add((node, other))
                    else:
                        self.passing.add(other)
        self.passing -= {other for _, other in self.dropped}

        self.counted = [[entry for entry in successors[node]
                         if (entry >> 1) in self.nodes and not (entry & 1 and (node, entry >> 1) in self.dropped)]
                        if node in self.nodes else [] for node in range(len(successors))]

    # ------------------------------------------------------------------------
    # Most stages
    # ------------------------------------------------------------------------

    # A loop left on the counted paths is never taken: a path that enters a
    # loop at one net and leaves it at another counts the fewest stages
    # between the two. A flop with an enable is such a loop of one flop.
    def longest(self):
        design = self.design
        counted = self.counted
        starts = {number for _, number in design.sources if number is not None}
        ends = [sink[3] for sink in design.sinks if sink[3] is not None]

        ahead = reach(starts & self.nodes, lambda node: counted[node])
        before = {}
        for node in ahead:
            for entry in counted[node]:
                before.setdefault(entry >> 1, []).append(2 * node + (entry & 1))
        nodes = ahead & reach(ends, lambda node: before.get(node, ()), ahead)

        self.most = {}
        self.came = {}
        self.loops = []
        for component in components(nodes, lambda node: counted[node]):
            members = set(component)
            entries = {}
            for node in component:
                best = (0, None) if node in starts else (-1, None)
                for entry in before.get(node, ()):
                    other = entry >> 1
                    if other not in members and other in self.most:
                        value = self.most[other] + (entry & 1)
                        if value > best[0]:
                            best = (value, entry)
                if best[0] >= 0:
                    entries[node] = best

            if len(component) == 1:
                node = component[0]
                if node in entries:
                    self.most[node] = entries[node][0]
                    self.came[node] = (entries[node][1], None)
                continue

            self.loops.append(len(inner_stages(component, counted)))
            for entry_node, (value, entry) in entries.items():
                fewest, parents = self.inside(entry_node, members)
                for node, stages in fewest.items():
                    if value + stages > self.most.get(node, -1):
                        self.most[node] = value + stages
                        self.came[node] = (entry, (entry_node, parents))

    def inside(self, start, members):
        fewest = {start: 0}
        parents = {start: None}
        queue = deque([start])
        while queue:
            node = queue.popleft()
            for entry in self.counted[node]:
                other, weight = entry >> 1, entry & 1
                if other in members and fewest[node] + weight < fewest.get(other, INFINITE):
                    fewest[other] = fewest[node] + weight
                    parents[other] = 2 * node + weight
                    if weight:
                        queue.append(other)
                    else:
                        queue.appendleft(other)
        return fewest, parents

    def worst_path(self, node):
        """Stage names along the path that gave the most stages, PHY first."""
        names = []
        while node is not None:
            entry, loop = self.came.get(node, (None, None))
            if loop is not None:
                start, parents = loop
                while node != start:
                    step = parents[node]
                    if step & 1:
                        names.append(self.design.stage_names[node])
                    node = step >> 1
            if entry is None:
                break
            if entry & 1:
                names.append(self.design.stage_names[node])
            node = entry >> 1
        names.reverse()
        return names

    # ------------------------------------------------------------------------
    # Sources that reach a set of pins
    # ------------------------------------------------------------------------

    def sources_reaching(self, ends):
        seen = reach(ends, lambda node: self.predecessors.get(node, ()), self.nodes)
        return {label for label, number in self.design.sources if number in seen}


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, name, text, notes=()):
        tag = "INFO" if ok is None else "PASS" if ok else "FAIL"
        self.failed += ok is False
        print(f"{tag}  {name:<18} {text}")
        for note in notes:
            print(f"      {note}")


def register_name(path):
    """RTL register of a flop instance, without bit and cell type."""
    return re.sub(r"\[\d+\]", "", path.split("$")[0])


def local_name(design, path):
    """Instance path inside its lane, so that the lanes share one name."""
    for lane in design.lanes:
        if path.startswith(lane + "/"):
            return path[len(lane) + 1:]
    return path


def short_list(items, limit=6):
    items = sorted(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def bit_ranges(labels):
    """rx_data[0] .. rx_data[511] written as rx_data[511:0]."""
    groups = {}
    for label in labels:
        base, _, index = label.partition("[")
        groups.setdefault(base, []).append(int(index[:-1]) if index else None)
    parts = []
    for base, indices in sorted(groups.items()):
        if indices == [None]:
            parts.append(base)
            continue
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            parts.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if index is not None:
                start = previous = index
    return ", ".join(parts)


def figure(values):
    return (min(values), max(values)) if values else None


def report_lanes(report, design, analysis, limit):
    source_pins = {}
    for label, _ in design.sources:
        source_pins.setdefault(label.partition("[")[0], set()).add(label)

    worst = {}
    for lane in design.lanes:
        problems = []
        least = {}
        most = {}
        for group in SINK_PINS:
            sinks = [s for s in design.sinks if s[0] == lane and s[1] == group]
            open_pins = [s[2] for s in sinks if s[3] not in analysis.nodes]
            if open_pins:
                problems.append(f"{len(open_pins)} {group} pins without a path from the PHY: "
                                f"{short_list([p[len(lane) + 1:] for p in open_pins], 3)}")
            ends = [s[3] for s in sinks if s[3] in analysis.nodes]
            least[group] = [analysis.distance[n] for n in ends]
            most[group] = [analysis.most[n] for n in ends if n in analysis.most]

            expected = set().union(*(source_pins.get(pin, set()) for pin in GROUP_SOURCES[group]))
            missing = expected - analysis.sources_reaching(ends)
            if missing:
                problems.append(f"no path from {bit_ranges(missing)} to the {group} pins")

            for n in ends:
                if n in analysis.most and analysis.most[n] > worst.get(group, (-1,))[0]:
                    worst[group] = (analysis.most[n], lane, n)

        every_least = least["data"] + least["enable"]
        every_most = most["data"] + most["enable"]
        if not every_least:
            problems.append("no path from the PHY to the staging pins")
        if every_most and max(every_most) > limit:
            problems.append(f"a path of {max(every_most)} stages, more than {limit}")

        def pair(group):
            values = figure(least[group]), figure(most[group])
            if values[0] is None:
                return "-/-"
            return f"{values[0][0]}/{values[1][1] if values[1] else '-'}"

        low = min(every_least) if every_least else "-"
        high = max(every_most) if every_most else "-"
        report.line(not problems, lane, f"least {low:>2}  most {high:>2}  "
                    f"data {pair('data')}  enable {pair('enable')}", problems)
    return worst


# ============================================================================
# Check
# ============================================================================

def run_check(args):
    begun = time.monotonic()
    for path in [args.top_netlist, args.lane_netlist] + args.liberty:
        if not Path(path).is_file():
            raise ReadError(f"{path}: no such file")
    library = read_libraries(args.liberty)
    modules = {}
    read_netlist(args.top_netlist, modules)
    read_netlist(args.lane_netlist, modules)
    if args.lane_module not in modules:
        raise ReadError(f"{args.lane_netlist}: no module {args.lane_module}")
    design = Elaboration(library, modules, args).run()
    analysis = Analysis(design)

    families = sorted({re.sub(r"x\d+\w*?_ASAP7.*|_ASAP7.*", "", m) for m in design.flop_masters})
    kinds = design.kinds
    print("Return path stages, PHY receive pins to staging write pins")
    print(f"  top      {args.top_netlist} ({args.design})")
    print(f"  lane     {args.lane_netlist} ({args.lane_module}, {len(design.lanes)} instances)")
    print(f"  cells    {count(kinds.get('logic', 0))} logic, {count(kinds.get('flop', 0))} flops, "
          f"{count(kinds.get('gate', 0))} clock gates, {count(kinds.get('latch', 0))} latches, "
          f"{count(kinds.get('memory', 0))} register files, {count(kinds.get('block', 0))} other blocks, "
          f"{count(kinds.get('without pins', 0))} without pins")
    print(f"  flops    cells with an ff group in the Liberty, D input only: {', '.join(families)}")
    print(f"  from     {args.phy} {bit_ranges(label for label, _ in design.sources)}")
    sink_count = len({s[2].rsplit('/', 1)[0] for s in design.sinks})
    print(f"  to       {', '.join(p for names in SINK_PINS.values() for p in names)} of {sink_count} "
          f"register files matching '{args.sink_match}' ({count(len(design.sinks))} pins)")
    print(f"  stages   flops and register file reads, at most {args.limit} on any path")
    print()

    report = Report()
    state = {register_name(local_name(design, design.stage_names[n])) for _, n in analysis.dropped}
    if state:
        report.line(None, "state", f"{count(len({n for _, n in analysis.dropped}))} flops in "
                    f"{analysis.state_loops} loops of several flops feed themselves, lie on no shortest "
                    f"path and are not counted", [short_list(state)])
    passing = {register_name(local_name(design, design.stage_names[n])) for n in analysis.passing}
    if passing:
        report.line(None, "passing", f"{count(len(analysis.passing))} flops in those loops lie on a shortest "
                    f"path or do not feed themselves, and are counted", [short_list(passing)])
    if analysis.loops:
        report.line(None, "loops", f"{len(analysis.loops)} loops on the counted paths, "
                    f"{sum(1 for n in analysis.loops if n == 1)} of one flop, each crossed once")

    worst = report_lanes(report, design, analysis, args.limit)
    for group, (stages, lane, node) in worst.items():
        report.line(None, f"worst {group}", f"{lane}, {stages} stages to {design.sink_names[node]}",
                    analysis.worst_path(node))

    elapsed = time.monotonic() - begun
    print()
    print(f"{len(design.lanes)} lanes, {report.failed} failed, {elapsed:.0f} s")
    return 1 if report.failed else 0


# ============================================================================
# Planted faults
# ============================================================================

def find_statement(text, name):
    """Start and end of the one instance statement called name, or name$...."""
    pattern = re.compile(r"(?m)^[ \t]*\S+[ \t]+\\?" + re.escape(name) + r"(\$\S*)?[ \t]+\(")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise ReadError(f"{len(found)} instances called {name}, one expected")
    start = found[0].start()
    end = text.index(";", start) + 1
    return start, end


def replace_pin(statement, pin, value):
    pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
    found = list(pattern.finditer(statement))
    if len(found) != 1:
        raise ReadError(f"pin {pin} is connected {len(found)} times in '{statement[:80]}'")
    old = found[0].group(1).strip()
    return statement[:found[0].start()] + f".{pin}({value})" + statement[found[0].end():], old


def run_plant(args):
    text = Path(args.netlist).read_text() if Path(args.netlist).is_file() else None
    if text is None:
        raise ReadError(f"{args.netlist}: no such file")
    start, end = find_statement(text, args.instance)
    statement = text[start:end]

    if args.cut:
        changed, old = replace_pin(statement, args.pin, "1'b0")
        planted = changed
        print(f"cut: {args.pin} of {args.instance} tied low, was {old}")
    else:
        changed, old = replace_pin(statement, args.pin, PLANT_NET)
        outputs = [p for p in ("QN", "Q") if re.search(r"\.\s*" + p + r"\s*\(", statement)]
        if not outputs:
            raise ReadError(f"{args.instance} has no Q or QN pin")
        copy, _ = replace_pin(statement, outputs[0], PLANT_NET)
        head = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)", copy)
        copy = copy[:head.start(2)] + PLANT_FLOP + " " + copy[head.end(2):]
        planted = f" wire {PLANT_NET};\n{copy}\n{changed}"
        print(f"chain: {PLANT_FLOP} placed before {args.instance} on its {args.pin} input {old}")

    Path(args.out).write_text(text[:start] + planted + text[end:])
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Register stages from the PHY receive pins to the staging pins")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="count the stages of every lane")
    check.add_argument("--top-netlist", required=True)
    check.add_argument("--lane-netlist", required=True)
    check.add_argument("--liberty", nargs="+", required=True)
    check.add_argument("--design", default=TOP_DESIGN)
    check.add_argument("--lane-module", default=LANE_MODULE)
    check.add_argument("--phy", default=PHY_INSTANCE)
    check.add_argument("--sink-match", default=SINK_MATCH)
    check.add_argument("--limit", type=int, default=STAGE_LIMIT)

    plant = commands.add_parser("plant", help="write a netlist copy with one planted fault")
    plant.add_argument("--netlist", required=True)
    plant.add_argument("--out", required=True)
    plant.add_argument("--instance", required=True)
    plant.add_argument("--pin", default=FLOP_DATA_PIN)
    kind = plant.add_mutually_exclusive_group(required=True)
    kind.add_argument("--chain", action="store_true", help="put a copy of the flop before it")
    kind.add_argument("--cut", action="store_true", help="tie the pin low")

    args = parser.parse_args()
    try:
        return run_check(args) if args.command == "check" else run_plant(args)
    except (ReadError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
