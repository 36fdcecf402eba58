#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py  Placed design held to floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION        = 0.52
UTILIZATION_MARGIN = 2.0                # points below the expected placed figure
CHANNEL_MAX_UM     = 12.0
PAIR_GAP_UM        = 12.0
PAIR_GAP_SLACK_UM  = 1.0
PHY_KEEPOUT_UM     = 5.0
PHY_BLOCKED        = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PHY_CENTRE_UM      = 1.0                # PHY centre to die centre
TOP_LAYER          = {"lane": "M6", "top": "M7"}
MACRO_ORIENTS      = {"N", "FN"}
LANE_CHAINS        = 4
TOP_DOMAINS        = ["core_clk", "lite_clk", "sb_clk"]
LANE_CLOCK         = "core_clk"
SCAN_ENABLE        = "scan_en"
SCAN_PORTS         = {"lane": ("scan_in", "scan_out"), "top": ("scan_top_in", "scan_top_out")}
LANE_SCAN_AT_TOP   = ("scan_lane_in", "scan_lane_out")
SCAN_OUTPUTS       = {SCAN_PORTS["lane"][1], SCAN_PORTS["top"][1], LANE_SCAN_AT_TOP[1]}
LANE_PIN_EDGE      = "west"
NORTH_PORTS        = ["s_axis_*", "m_axis_*", "core_clk"]
WEST_PORTS         = ["s_axil_*", "irq", "lite_clk", "sb_clk", "*_rst_n", "scan_*", "test_mode"]
LANE_MASTER        = "sge_lane"
TOP_DESIGN         = "sge_top"
PHY_MASTER         = "d2d_phy"
LANES              = 8

# Cells that pass a signal on unchanged or inverted, and clock gates
BUFFER_CELL        = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER_CELL      = re.compile(r"^(INV|CKINV)")
CLOCK_GATE_CELL    = re.compile(r"^ICG")

# The reset synchronizers keep the kit's asynchronous-reset flop, which has
# no scan twin and stays off the chains.
ASYNC_FLOP_CELL    = re.compile(r"^(DFFASRHQN|ASYNC_DFF)")


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return (outer[0] <= inner[0] and outer[1] <= inner[1] and
            inner[2] <= outer[2] and inner[3] <= outer[3])


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, bounds):
    return (max(box[0], bounds[0]), max(box[1], bounds[1]),
            min(box[2], bounds[2]), min(box[3], bounds[3]))


def box_of_points(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


# A point of a master (width w, height h) in its placed frame, whose lower
# left is the placement point.
PLACE = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),
    "E":  lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}

# A point of a DEF pin shape, turned about the pin's placement point
TURN = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def placed_box(rect, orient, size, origin):
    w, h = size
    corners = [PLACE[orient](x, y, w, h) for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
    box = box_of_points(corners)
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


def footprint(size, orient):
    return size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.pins = {}                  # name: [direction, use, [(layer, rect)]]

    def signal_pins(self, direction=None):
        return [name for name, (dirn, use, _) in self.pins.items()
                if use not in ("POWER", "GROUND") and (direction is None or dirn == direction)]


TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')

# Lines that open or close a block and end without a semicolon
BLOCK_WORDS = {"MACRO", "SITE", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}


def statements(path):
    """Yields (line, tokens) for each statement or block line of a LEF or DEF."""
    pending = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            tokens = TOKEN.findall(line) if '"' in line else line.replace(";", " ; ").split()
            if not tokens:
                continue
            if not pending and tokens[0] in BLOCK_WORDS and ";" not in tokens:
                yield number, tokens
                continue
            for token in tokens:
                if not pending:
                    start = number
                pending.append(token)
                if token == ";":
                    yield start, pending
                    pending = []
    if pending:
        raise ParseError(f"{path}: file ends inside a statement begun on line {start}")


def read_cell_lef(path, masters):
    context = []                        # open blocks, as (word, object)
    for line, tokens in statements(path):
        try:
            read_lef_statement(context, masters, tokens)
        except (ValueError, IndexError) as error:
            where = context[-1][0] if context else "LIBRARY"
            raise ParseError(f"{path}:{line}: cannot read '{' '.join(tokens[:6])}' in {where}: {error}")
    if context:
        raise ParseError(f"{path}: {context[-1][0]} block not closed")


def read_lef_statement(context, masters, tokens):
    word = tokens[0]
    where = context[-1][0] if context else "LIBRARY"
    unknown = ValueError("unknown statement")

    if word == "END":
        if tokens[1:] == ["LIBRARY"] and not context:
            return
        if not context:
            raise unknown
        context.pop()
        return

    if where == "LIBRARY":
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "NAMESCASESENSITIVE"):
            return
        if word in ("UNITS", "PROPERTYDEFINITIONS") and len(tokens) == 1 or word == "SITE" and len(tokens) == 2:
            context.append((word, None))
            return
        if word == "MACRO" and len(tokens) == 2:
            master = Master(tokens[1])
            masters[master.name] = master
            context.append(("MACRO", master))
            return
        raise unknown

    if where in ("UNITS", "PROPERTYDEFINITIONS", "SITE"):
        return

    if where == "MACRO":
        master = context[-1][1]
        if word == "CLASS":
            master.kind = " ".join(tokens[1:-1])
        elif word == "SIZE" and len(tokens) == 5 and tokens[2] == "BY":
            master.size = (float(tokens[1]), float(tokens[3]))
        elif word == "ORIGIN" and len(tokens) == 4:
            master.origin = (float(tokens[1]), float(tokens[2]))
        elif word in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE"):
            pass
        elif word == "PIN" and len(tokens) == 2:
            pin = ["", "SIGNAL", []]
            master.pins[tokens[1]] = pin
            context.append(("PIN", pin))
        elif word == "OBS" and len(tokens) == 1:
            context.append(("OBS", None))
        else:
            raise unknown
        return

    if where == "PIN":
        pin = context[-1][1]
        if word == "DIRECTION":
            pin[0] = tokens[1]
        elif word == "USE":
            pin[1] = tokens[1]
        elif word in ("SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY") or word.startswith("ANTENNA"):
            pass
        elif word == "PORT" and len(tokens) == 1:
            context.append(("PORT", [pin, None]))
        else:
            raise unknown
        return

    # Shapes of a port or an obstruction
    if word == "LAYER":
        if where == "PORT":
            context[-1][1][1] = tokens[1]
    elif word == "RECT":
        values = [t for t in tokens[1:-1] if t != "MASK"]
        if len(values) not in (4, 5):
            raise ValueError("a rectangle needs four values")
        if where == "PORT":
            pin, layer = context[-1][1]
            if layer is None:
                raise ValueError("shape before its layer")
            pin[2].append((layer, tuple(float(v) for v in values[-4:])))
    elif word not in ("POLYGON", "VIA", "WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
        raise unknown


def read_routing_layers(path):
    layers = []
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"LAYER\s+(\S+)\s*$", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s+TYPE\s+(\w+)\s*;", line)
            if found and name is not None:
                if found.group(1) == "ROUTING":
                    layers.append(name)
                name = None
    if not layers:
        raise ParseError(f"{path}: no routing layer found")
    return layers


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 0
        self.die = None
        self.rows = []                  # (x, y, count, step)
        self.components = {}            # name: (master, status, x, y, orient)
        self.pins = {}                  # name: dict
        self.blockages = []             # (kind, layer, partial, rect)
        self.nets = {}                  # name: [(instance, pin)]
        self.net_of = {}                # (instance, pin): net
        self.signal_layers = set()
        self.special_layers = set()
        self.routed_nets = 0


def points(tokens, index):
    """Reads ( x y ) groups from index on; '*' repeats the last value."""
    if index >= len(tokens) or tokens[index] != "(":
        raise ValueError("a point ( x y ) is missing")
    found = []
    while index < len(tokens) and tokens[index] == "(":
        if tokens[index + 3] != ")":
            raise ValueError("bad point")
        values = []
        for k, token in enumerate(tokens[index + 1:index + 3]):
            values.append(found[-1][k] if token == "*" else int(float(token)))
        found.append(tuple(values))
        index += 4
    return found, index


def plus_groups(tokens):
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise ValueError(f"unexpected '{token}'")
    return groups


WIRE_WORDS         = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def wire_layers(tokens, layers):
    found = set()
    for index, token in enumerate(tokens[:-1]):
        before = tokens[index - 1] if index else ""
        if token in WIRE_WORDS and (before == "+" or token == "NEW"):
            layer = tokens[index + 1]
        elif token == "SHIELD" and before == "+":
            layer = tokens[index + 2]
        elif token in ("RECT", "POLYGON") and before == "+":
            layer = tokens[index + 1]
        else:
            continue
        if layer not in layers:
            raise ValueError(f"wire on unknown layer {layer}")
        found.add(layer)
    return found


SKIPPED_SECTIONS   = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"}
READ_SECTIONS      = {"COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}


def read_def(path, layers):
    design = Design()
    section = None
    declared = {}
    counted = {}
    ended = False
    for line, tokens in statements(path):
        word = tokens[0]
        try:
            if word == "END":
                if section is not None and tokens[1:] == [section]:
                    if section != "PROPERTYDEFINITIONS" and counted.get(section, 0) != declared[section]:
                        raise ValueError(f"{section} declares {declared[section]} items, "
                                         f"{counted.get(section, 0)} read")
                    section = None
                elif section is None and tokens[1:] == ["DESIGN"]:
                    ended = True
                else:
                    raise ValueError("unexpected END")
                continue
            if ended:
                raise ValueError("text after END DESIGN")

            if section == "PROPERTYDEFINITIONS":
                continue
            if section is None:
                if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "TRACKS", "GCELLGRID"):
                    pass
                elif word == "DESIGN":
                    design.name = tokens[1]
                elif word == "UNITS":
                    design.dbu = int(tokens[3])
                elif word == "DIEAREA":
                    corners, _ = points(tokens, 1)
                    design.die = box_of_points(corners)
                elif word == "ROW":
                    x, y, count, step = int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[11])
                    if tokens[6] != "DO" or tokens[9] != "1":
                        raise ValueError("row is not a single line of sites")
                    design.rows.append((x, y, count, step))
                elif word in SKIPPED_SECTIONS | READ_SECTIONS:
                    section = word
                    declared[section] = int(tokens[1]) if len(tokens) > 2 else 0
                else:
                    raise ValueError("unknown statement")
                continue

            if word != "-":
                raise ValueError(f"item of {section} does not begin with '-'")
            counted[section] = counted.get(section, 0) + 1
            if section == "COMPONENTS":
                read_component(design, tokens)
            elif section == "PINS":
                read_pin(design, tokens)
            elif section == "BLOCKAGES":
                read_blockage(design, tokens)
            elif section == "NETS":
                read_net(design, tokens, layers)
            elif section == "SPECIALNETS":
                design.special_layers |= wire_layers(tokens, layers)
        except (ValueError, IndexError, KeyError) as error:
            raise ParseError(f"{path}:{line}: cannot read '{' '.join(tokens[:8])}': {error}")
    if not ended:
        raise ParseError(f"{path}: no END DESIGN, the file is cut short")
    if design.die is None or design.dbu == 0:
        raise ParseError(f"{path}: no DIEAREA or UNITS")
    return design


def read_component(design, tokens):
    name, master = tokens[1], tokens[2]
    status, x, y, orient = "UNPLACED", 0, 0, "N"
    for group in plus_groups(tokens[3:-1]):
        key = group[0]
        if key in ("PLACED", "FIXED", "COVER"):
            (point,), index = points(group, 1)
            status, (x, y), orient = key, point, group[index]
            if orient not in PLACE:
                raise ValueError(f"orientation {orient}")
        elif key in ("UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER",
                     "MASKSHIFT", "PROPERTY"):
            pass
        else:
            raise ValueError(f"component keyword {key}")
    design.components[name] = (master, status, x, y, orient)


def read_pin(design, tokens):
    pin = {"net": "", "direction": "", "use": "SIGNAL", "special": False, "ports": []}
    shapes = []
    for group in plus_groups(tokens[2:-1]):
        key = group[0]
        if key == "NET":
            pin["net"] = group[1]
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = group[1]
        elif key == "USE":
            pin["use"] = group[1]
        elif key == "PORT":
            shapes = []
        elif key == "LAYER":
            index = 2
            while group[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, _ = points(group, index)
            shapes.append((group[1], box_of_points(corners)))
        elif key == "POLYGON":
            corners, _ = points(group, 2)
            shapes.append((group[1], box_of_points(corners)))
        elif key in ("PLACED", "FIXED", "COVER"):
            (origin,), index = points(group, 1)
            turn = TURN[group[index]]
            placed = []
            for layer, rect in shapes:
                corners = [turn(px, py) for px in (rect[0], rect[2]) for py in (rect[1], rect[3])]
                box = box_of_points(corners)
                placed.append((layer, (box[0] + origin[0], box[1] + origin[1],
                                       box[2] + origin[0], box[3] + origin[1])))
            pin["ports"].append(placed)
        elif key in ("VIA", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "NETEXPR") or key.startswith("ANTENNA"):
            pass
        else:
            raise ValueError(f"pin keyword {key}")
    design.pins[tokens[1]] = pin


def read_blockage(design, tokens):
    kind = tokens[1]
    if kind == "LAYER":
        layer, index = tokens[2], 3
    elif kind == "PLACEMENT":
        layer, index = None, 2
    else:
        raise ValueError(f"blockage kind {kind}")
    partial = None
    while tokens[index] == "+":
        key = tokens[index + 1]
        if key == "PARTIAL":
            partial = float(tokens[index + 2])
            index += 3
        elif key in ("SOFT", "PUSHDOWN", "EXCEPTPGNET", "FILLS", "SLOTS"):
            index += 2
        elif key in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
            index += 3
        else:
            raise ValueError(f"blockage keyword {key}")
    while tokens[index] != ";":
        if tokens[index] not in ("RECT", "POLYGON"):
            raise ValueError(f"blockage shape {tokens[index]}")
        corners, index = points(tokens, index + 1)
        design.blockages.append((kind, layer, partial, box_of_points(corners)))


def read_net(design, tokens, layers):
    name = tokens[1]
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        if end - index < 3:
            raise ValueError("short connection")
        instance, pin = tokens[index + 1], tokens[index + 2]
        connections.append((instance, pin))
        design.net_of[(instance, pin)] = name
        index = end + 1
    design.nets[name] = connections
    rest = tokens[index:-1]
    found = wire_layers(rest, layers)
    if found:
        design.routed_nets += 1
        design.signal_layers |= found
    for group in plus_groups(rest):
        if group[0] not in WIRE_WORDS | {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET",
                                         "VPIN", "SUBNET", "XTALK", "PATTERN", "ESTCAP",
                                         "FREQUENCY", "ORIGINAL", "FIXEDBUMP", "PROPERTY",
                                         "SHAPE", "MASK"}:
            raise ValueError(f"net keyword {group[0]}")


# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.passing = {}
        self.missing = sorted({c[0] for c in design.components.values() if c[0] not in masters})

    def master(self, instance):
        return self.masters[self.design.components[instance][0]]

    def direction(self, instance, pin):
        if instance == "PIN":
            return self.design.pins[pin]["direction"]
        return self.master(instance).pins[pin][0]

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.design.pins[pin]["direction"] == "INPUT":
                    return instance, pin
            elif self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def passes(self, instance):
        """Input and output pins of a buffer or inverter, and its inversion."""
        master = self.master(instance)
        name = master.name
        if name not in self.passing:
            self.passing[name] = None
            if BUFFER_CELL.match(name) or INVERTER_CELL.match(name):
                inputs = master.signal_pins("INPUT")
                outputs = master.signal_pins("OUTPUT")
                if len(inputs) == 1 and len(outputs) == 1:
                    self.passing[name] = (inputs[0], outputs[0], bool(INVERTER_CELL.match(name)))
        return self.passing[name]

    def source(self, instance, pin, through_gates):
        """Port or cell pin that drives a pin, through buffers, inverters and,
        for clocks, clock gates. Returns (instance, pin, inversions)."""
        inversions = 0
        for _ in range(256):
            net = self.design.net_of.get((instance, pin))
            if net is None:
                return None
            found = self.driver(net)
            if found is None:
                return None
            if found[0] == "PIN":
                return "PIN", found[1], inversions
            instance = found[0]
            master = self.master(instance)
            passing = self.passes(instance)
            if passing:
                pin = passing[0]
                inversions += passing[2]
            elif through_gates and CLOCK_GATE_CELL.match(master.name) and "CLK" in master.pins:
                pin = "CLK"
            else:
                return instance, found[1], inversions
        return None

    def scan_successors(self, net):
        """Scan inputs, partition scan inputs and scan output ports that a net
        reaches through buffers and inverters."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if instance == "PIN":
                    if pin.split("[")[0] in SCAN_OUTPUTS:
                        found.append(("PIN", pin))
                    continue
                master = self.master(instance)
                passing = self.passes(instance)
                if passing and pin == passing[0]:
                    out = self.design.net_of.get((instance, passing[1]))
                    if out is not None:
                        stack.append(out)
                elif pin == "SI" and "SI" in master.pins:
                    found.append((instance, pin))
                elif master.name == LANE_MASTER and pin.startswith(SCAN_PORTS["lane"][0] + "["):
                    found.append((instance, pin))
        return found


def bit_index(name, base):
    found = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
    return int(found.group(1)) if found else None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.results = []

    def check(self, name, ok, text, details=(), notes=()):
        self.results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name:<13} {text}")
        for line in notes:
            print(f"      {line}")
        if not ok:
            details = list(details)
            for line in details[:8]:
                print(f"      {line}")
            if len(details) > 8:
                print(f"      and {len(details) - 8} more")


def um(value, dbu):
    return value / dbu


# ----------------------------------------------------------------------------
# Checks common to both levels
# ----------------------------------------------------------------------------

def core_box(design, site_height):
    rows = design.rows
    if not rows:
        return design.die
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + site_height)


def check_outline(report, design, settings_size, site):
    dbu = design.dbu
    width = math.floor(settings_size[0] / site[0] + 1e-9) * site[0]
    height = math.floor(settings_size[1] / site[1] + 1e-9) * site[1]
    die_w = um(design.die[2] - design.die[0], dbu)
    die_h = um(design.die[3] - design.die[1], dbu)
    ok = abs(die_w - width) < 1e-3 and abs(die_h - height) < 1e-3
    report.check("outline", ok, f"{die_w:.3f} x {die_h:.3f} um, settings give {width:.3f} x {height:.3f} um")


def macro_boxes(design, netlist, kinds):
    boxes = {}
    for name, (master_name, _, x, y, orient) in design.components.items():
        master = netlist.masters[master_name]
        if not master.kind.startswith(kinds):
            continue
        size = footprint(tuple(round(v * design.dbu) for v in master.size), orient)
        boxes[name] = (x, y, x + size[0], y + size[1])
    return boxes


def pin_side(design, netlist, instance, box):
    """Edges of a placed macro on which its signal pins lie."""
    master_name, _, x, y, orient = design.components[instance]
    master = netlist.masters[master_name]
    dbu = design.dbu
    size = master.size
    sides = set()
    for pin in master.signal_pins():
        for _, rect in master.pins[pin][2]:
            local = (rect[0] + master.origin[0], rect[1] + master.origin[1],
                     rect[2] + master.origin[0], rect[3] + master.origin[1])
            placed = placed_box(local, orient, size, (um(x, dbu), um(y, dbu)))
            edges = {"west": abs(placed[0] - um(box[0], dbu)), "east": abs(um(box[2], dbu) - placed[2]),
                     "south": abs(placed[1] - um(box[1], dbu)), "north": abs(um(box[3], dbu) - placed[3])}
            sides.add(min(edges, key=edges.get))
    return sides


def check_macros(report, design, core, boxes):
    faults = []
    orients = set()
    names = sorted(boxes)
    for name in names:
        master, status, _, _, orient = design.components[name]
        orients.add(orient)
        if orient not in MACRO_ORIENTS:
            faults.append(f"{name} ({master}) stands in {orient}")
        if status not in ("FIXED", "COVER"):
            faults.append(f"{name} is {status}, not fixed")
        if not contains(core, boxes[name]):
            faults.append(f"{name} lies outside the core")
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                faults.append(f"{first} overlaps {second}")
    text = (f"{len(names)} inside the core and apart, orientations {', '.join(sorted(orients))} "
            f"(allowed {', '.join(sorted(MACRO_ORIENTS))})")
    report.check("macros", not faults, text, faults)


def port_edge(design, pin):
    """Die edges that the shapes of a port touch."""
    die = design.die
    edges = set()
    for port in pin["ports"]:
        for _, rect in port:
            if rect[0] <= die[0]:
                edges.add("west")
            if rect[2] >= die[2]:
                edges.add("east")
            if rect[1] <= die[1]:
                edges.add("south")
            if rect[3] >= die[3]:
                edges.add("north")
    return edges


def port_box(pin):
    return box_of_points([p for port in pin["ports"] for _, rect in port for p in (rect[:2], rect[2:])])


def signal_ports(design):
    return {name: pin for name, pin in design.pins.items()
            if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}


def check_layers(report, design, layers, level, settings):
    limit = TOP_LAYER[level]
    rank = {name: i for i, name in enumerate(layers)}
    faults = []
    pin_layers = set()
    for name, pin in signal_ports(design).items():
        for port in pin["ports"]:
            for layer, _ in port:
                pin_layers.add(layer)
                if rank[layer] > rank[limit]:
                    faults.append(f"port {name} on {layer}")
        if not pin["ports"]:
            faults.append(f"port {name} has no shape")
    for layer in sorted(design.signal_layers, key=rank.get):
        if rank[layer] > rank[limit]:
            faults.append(f"signal wires on {layer}")
    if level == "lane":
        for layer in sorted(design.special_layers, key=rank.get):
            if rank[layer] > rank[limit]:
                faults.append(f"supply wires on {layer}")
    for what, named in settings.items():
        for layer in named:
            if layer not in rank:
                faults.append(f"settings: {what} on the unknown layer {layer}")
            elif rank[layer] > rank[limit] or (what == "top layer" and layer != limit):
                faults.append(f"settings: {what} on {layer}")
    text = (f"ports on {', '.join(sorted(pin_layers, key=rank.get))}, signal wires on "
            f"{', '.join(sorted(design.signal_layers, key=rank.get)) or 'none'} "
            f"({design.routed_nets} routed nets)")
    if level == "lane":
        text += f", supply on {', '.join(sorted(design.special_layers, key=rank.get)) or 'none'}"
    summary = ", ".join(f"{what} {' '.join(named)}" for what, named in settings.items())
    text += f"; settings {summary}; at most {limit}"
    report.check("layers", not faults, text, faults)


def check_scan(design, netlist, chain_ports, clocks, settings_faults):
    scan_in, scan_out = chain_ports
    faults = list(settings_faults)

    # Flops: scan, asynchronous-reset, others
    scan_flops = set()
    async_flops = 0
    plain_flops = []
    for name, (master_name, *_rest) in design.components.items():
        master = netlist.masters[master_name]
        if master.kind.startswith("BLOCK") or "CLK" not in master.pins or CLOCK_GATE_CELL.match(master_name):
            continue
        if "SI" in master.pins:
            scan_flops.add(name)
        elif ASYNC_FLOP_CELL.match(master_name):
            async_flops += 1
        else:
            plain_flops.append(f"{name} ({master_name}) has no scan input")
    faults += plain_flops

    # Chains, in the order of the port bits
    inputs = sorted((bit_index(p, scan_in), p) for p in design.pins if bit_index(p, scan_in) is not None)
    if not inputs and scan_in in design.pins:
        inputs = [(0, scan_in)]
    on_chain = {}
    ends = set()
    lengths = []
    domains = []
    for index, port in inputs:
        expected_end = f"{scan_out}[{index}]" if port != scan_in else scan_out
        net = design.net_of.get(("PIN", port))
        members = []
        chain_clocks = set()
        end = None
        while net is not None:
            following = netlist.scan_successors(net)
            last = members[-1] if members else port
            if not following:
                faults.append(f"chain {port}: nothing follows {last}")
                break
            if len(following) > 1:
                branches = ", ".join(f"{i}/{p}" for i, p in following[:3])
                faults.append(f"chain {port}: {last} forks to {branches}")
                break
            instance, pin = following[0]
            if instance == "PIN":
                end = pin
                break
            if instance not in scan_flops:
                faults.append(f"chain {port}: reaches {instance}/{pin}, which is not a scan flop")
                break
            if instance in on_chain:
                faults.append(f"chain {port}: {instance} is already on chain {on_chain[instance]}")
                break
            on_chain[instance] = port
            members.append(instance)
            source = netlist.source(instance, "CLK", True)
            chain_clocks.add(source[1] if source and source[0] == "PIN" else "no clock port")
            outputs = netlist.master(instance).signal_pins("OUTPUT")
            net = design.net_of.get((instance, outputs[0])) if len(outputs) == 1 else None
            if net is None:
                faults.append(f"chain {port}: {instance} has no connected output")
        if end is None:
            faults.append(f"chain {port} does not reach {expected_end}")
        elif end != expected_end:
            faults.append(f"chain {port} ends at {end}, not {expected_end}")
        else:
            ends.add(end)
        lengths.append(len(members))
        domains.append(" ".join(sorted(chain_clocks)) or "none")

    # Count and clock domain of each chain
    if len(inputs) != len(clocks):
        faults.append(f"{len(inputs)} chains, the target is {len(clocks)}")
    for (index, port), domain, clock in zip(inputs, domains, clocks):
        if domain != clock:
            faults.append(f"chain {port} is clocked by {domain}, the target is {clock}")
    outputs = {p for p in design.pins if p == scan_out or bit_index(p, scan_out) is not None}
    if outputs - ends:
        faults.append(f"no chain ends at {', '.join(sorted(outputs - ends))}")
    left = sorted(scan_flops - set(on_chain))
    if left:
        faults.append(f"{len(left)} scan flops on no chain, such as {', '.join(left[:3])}")

    text = (f"{len(inputs)} chains of {', '.join(str(n) for n in lengths)} flops "
            f"({', '.join(domains)}); {len(on_chain)} of {len(scan_flops)} scan flops on a chain")
    if async_flops:
        text += f", {async_flops} asynchronous-reset flops off the chains"
    return faults, text, scan_flops


def check_scan_enable(report, netlist, scan_flops, extra_pins):
    faults = []
    sinks = [(flop, "SE") for flop in sorted(scan_flops)] + extra_pins
    for instance, pin in sinks:
        source = netlist.source(instance, pin, False)
        if source is None or source[0] != "PIN" or source[1] != SCAN_ENABLE:
            where = "nothing" if source is None else f"{source[0]}/{source[1]}"
            faults.append(f"{instance}/{pin} is driven from {where}")
        elif source[2] % 2:
            faults.append(f"{instance}/{pin} takes {SCAN_ENABLE} inverted")
    report.check("scan-enable", not faults,
                 f"{len(sinks) - len(faults)} of {len(sinks)} enable pins driven from {SCAN_ENABLE} "
                 f"through buffers", faults)


# ----------------------------------------------------------------------------
# Gather lane
# ----------------------------------------------------------------------------

def dictionary_key(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)]


def check_lane(report, design, netlist, config, layers):
    kit = config["kit"]
    lane = config["lane"]
    dbu = design.dbu
    site = kit["site_um"]
    core = core_box(design, round(site[1] * dbu))

    check_outline(report, design, lane["core_um"], site)

    # Utilization
    cell_area = 0.0
    taps = 0
    for master_name, *_rest in design.components.values():
        master = netlist.masters[master_name]
        if master.kind == "CORE SPACER" or master.kind.startswith("BLOCK"):
            continue
        taps += master.kind == "CORE WELLTAP"
        cell_area += master.size[0] * master.size[1]
    boxes = macro_boxes(design, netlist, "BLOCK")
    macro_area = sum(um(b[2] - b[0], dbu) * um(b[3] - b[1], dbu) for b in boxes.values())
    core_area = um(core[2] - core[0], dbu) * um(core[3] - core[1], dbu)
    figure = 100 * (cell_area + macro_area) / core_area
    macro_share = 100 * macro_area / core_area
    expected = macro_share + (100 * UTILIZATION - macro_share) / (1 + lane["growth"])
    low, high = expected - UTILIZATION_MARGIN, 100 * UTILIZATION
    ok = low <= figure <= high and lane["utilization"] == UTILIZATION
    details = [] if lane["utilization"] == UTILIZATION else [f"settings: utilization {lane['utilization']}"]
    report.check("utilization", ok,
                 f"{figure:.1f} % at placement (cells {cell_area:.1f} um2 with {taps} taps, "
                 f"macros {macro_area:.1f} um2, core {core_area:.1f} um2), band {low:.1f} to {high:.1f} %",
                 details,
                 [f"The {100 * UTILIZATION:.0f} % target binds the routed lane, and clock tree, hold and "
                  f"repair only add cells, so a placed lane above it cannot meet it.",
                  f"The floor is {UTILIZATION_MARGIN:.0f} points under the placed figure that the outline "
                  f"plans ({expected:.1f} %), which leaves {100 * lane['growth']:.0f} % of cell growth to come. "
                  f"A lane below the floor wastes area."])

    check_macros(report, design, core, boxes)
    check_macro_row(report, design, netlist, lane, boxes, core)

    # Pin sides
    faults = []
    ports = signal_ports(design)
    for name, pin in sorted(ports.items()):
        edges = port_edge(design, pin)
        if edges != {LANE_PIN_EDGE}:
            faults.append(f"{name} on {', '.join(sorted(edges)) or 'no edge'}")
    if lane["pin_edge"] != "left":
        faults.append(f"settings: pin edge {lane['pin_edge']}")
    report.check("pin-sides", not faults,
                 f"{len(ports) - len(faults)} of {len(ports)} ports on the {LANE_PIN_EDGE} (spine) edge, "
                 f"settings '{lane['pin_edge']}'", faults)

    check_layers(report, design, layers, "lane",
                 {"top layer": [lane["top_layer"]], "pins": lane["pin_layers"],
                  "supply pins": [lane["supply_pin_layer"]]})

    # Scan
    scan = lane["scan"]
    settings_faults = []
    if scan["chains"] != LANE_CHAINS:
        settings_faults.append(f"settings: {scan['chains']} chains")
    if (scan["inputs"], scan["outputs"]) != SCAN_PORTS["lane"] or scan["enable"] != SCAN_ENABLE:
        settings_faults.append("settings: scan ports differ from the interface")
    if scan["clock"] != LANE_CLOCK:
        settings_faults.append(f"settings: scan clock {scan['clock']}")
    faults, text, scan_flops = check_scan(design, netlist, SCAN_PORTS["lane"],
                                          [LANE_CLOCK] * LANE_CHAINS, settings_faults)
    report.check("scan-chains", not faults, text, faults)
    check_scan_enable(report, netlist, scan_flops, [])


def check_macro_row(report, design, netlist, lane, boxes, core):
    dbu = design.dbu
    row = lane["macro_row"]
    roles = lane["macro_roles"]
    faults = []

    # Instances by role, as the flow finds them
    chosen = {}
    for role, (master, pattern, index) in roles.items():
        matches = sorted((n for n, c in design.components.items()
                          if c[0] == master and fnmatch.fnmatchcase(n, pattern)), key=dictionary_key)
        if index >= len(matches):
            faults.append(f"no {master} matching {pattern} for {role}")
        else:
            chosen[role] = matches[index]
    if len(set(chosen.values())) != len(chosen) or len(chosen) != len(boxes):
        faults.append(f"{len(boxes)} macros and {len(set(chosen.values()))} distinct roles")

    # South edge
    for name, box in sorted(boxes.items()):
        if box[1] != core[1]:
            faults.append(f"{name} is {um(box[1] - core[1], dbu):.3f} um off the south edge")

    # Pairs: mirrored, pins facing a gap that opens north
    gaps = []
    for west, east in row["pairs"]:
        if west not in chosen or east not in chosen:
            continue
        west_name, east_name = chosen[west], chosen[east]
        west_box, east_box = boxes[west_name], boxes[east_name]
        if west_box[0] > east_box[0]:
            faults.append(f"pair {west}/{east}: {west} lies east of {east}")
            continue
        west_orient = design.components[west_name][4]
        east_orient = design.components[east_name][4]
        if west_orient == east_orient:
            faults.append(f"pair {west}/{east}: both stand in {west_orient}, not mirrored")
        west_sides = pin_side(design, netlist, west_name, west_box)
        east_sides = pin_side(design, netlist, east_name, east_box)
        if west_sides != {"east"} or east_sides != {"west"}:
            faults.append(f"pair {west}/{east}: pins on the {'/'.join(sorted(west_sides))} and "
                          f"{'/'.join(sorted(east_sides))} sides, not facing the gap")
        gap = um(east_box[0] - west_box[2], dbu)
        gaps.append(gap)
        if abs(gap - PAIR_GAP_UM) > PAIR_GAP_SLACK_UM:
            faults.append(f"pair {west}/{east}: gap {gap:.3f} um")
        column = (west_box[2], core[1], east_box[0], core[3])
        for name, box in boxes.items():
            if overlaps(column, box):
                faults.append(f"pair {west}/{east}: {name} closes the gap")
        for kind, _, partial, rect in design.blockages:
            if kind == "PLACEMENT" and partial is None and overlaps(column, rect):
                faults.append(f"pair {west}/{east}: a hard placement blockage closes the gap")
    if abs(row["pair_gap_um"] - PAIR_GAP_UM) > PAIR_GAP_SLACK_UM:
        faults.append(f"settings: pair gap {row['pair_gap_um']} um")

    # Staging banks nearest the spine (west) edge
    staging = [boxes[chosen[r]][0] for r in chosen if r.startswith("staging")]
    others = [boxes[chosen[r]][0] for r in chosen if not r.startswith("staging")]
    if staging and others and max(staging) > min(others):
        faults.append("a staging bank lies farther from the spine edge than another memory")

    text = (f"{len(gaps)} mirrored pairs on the south edge, pins facing gaps of "
            f"{', '.join(f'{g:.2f}' for g in gaps)} um open to the north "
            f"(about {PAIR_GAP_UM:.0f} um), staging banks nearest the spine")
    report.check("macro-row", not faults, text, faults)


# ----------------------------------------------------------------------------
# Engine top
# ----------------------------------------------------------------------------

def check_top(report, design, netlist, config, layers):
    kit = config["kit"]
    top = config["top"]
    phy_settings = top["phy"]
    dbu = design.dbu
    site = kit["site_um"]
    core = core_box(design, round(site[1] * dbu))

    check_outline(report, design, top["die_um"], site)

    # Macros: lanes and the PHY
    boxes = macro_boxes(design, netlist, "BLOCK")
    check_macros(report, design, core, boxes)
    lanes = {n: b for n, b in boxes.items() if design.components[n][0] == LANE_MASTER}
    phys = [n for n in boxes if design.components[n][0] == PHY_MASTER]
    centre = (design.die[0] + design.die[2]) / 2
    west_lanes = sorted((b for n, b in lanes.items() if (b[0] + b[2]) / 2 < centre), key=lambda b: b[1])
    east_lanes = sorted((b for n, b in lanes.items() if (b[0] + b[2]) / 2 >= centre), key=lambda b: b[1])
    spine = (max((b[2] for b in west_lanes), default=centre), min((b[0] for b in east_lanes), default=centre))

    faults = []
    if len(lanes) != LANES or len(phys) != 1 or len(boxes) != LANES + 1:
        faults.append(f"{len(lanes)} lanes and {len(phys)} PHY among {len(boxes)} macros")
    for name, box in sorted(lanes.items()):
        sides = pin_side(design, netlist, name, box)
        facing = "east" if (box[0] + box[2]) / 2 < centre else "west"
        if sides != {facing}:
            faults.append(f"{name} has pins on the {'/'.join(sorted(sides))} side, the spine is {facing}")
    if len(west_lanes) != len(east_lanes):
        faults.append(f"{len(west_lanes)} lanes west of the spine, {len(east_lanes)} east")
    report.check("lanes", not faults,
                 f"{len(west_lanes)} west and {len(east_lanes)} east of a {um(spine[1] - spine[0], dbu):.2f} um "
                 f"spine, pin edges facing it", faults)

    # PHY: place, keep-out and blockage
    if len(phys) == 1:
        check_phy(report, design, netlist, phys[0], boxes[phys[0]], phy_settings, boxes)
    else:
        report.check("phy", False, f"{len(phys)} instances of {PHY_MASTER}, so the PHY, its keep-out and "
                     f"its blockage were not checked")

    # Channels between lanes
    faults = []
    widths = []
    for column in (west_lanes, east_lanes):
        for lower, upper in zip(column, column[1:]):
            width = um(upper[1] - lower[3], dbu)
            widths.append(width)
            if width < 0 or width > CHANNEL_MAX_UM:
                faults.append(f"channel of {width:.3f} um at y {um(lower[3], dbu):.3f}")
    if top["channel_um"] > CHANNEL_MAX_UM:
        faults.append(f"settings: channel {top['channel_um']} um")
    report.check("channels", not faults,
                 f"{len(widths)} channels of {', '.join(f'{w:.2f}' for w in widths)} um, "
                 f"settings {top['channel_um']} um; at most {CHANNEL_MAX_UM:.0f} um", faults)

    # Pin sides
    mouths = [(lower[3], upper[1]) for lower, upper in zip(west_lanes, west_lanes[1:])]
    settings_side = {}
    for side in ("north", "west"):
        for prefix in top["pins"][side]:
            settings_side[prefix] = side
    faults = []
    counts = {"north": 0, "west": 0}
    for name, pin in sorted(signal_ports(design).items()):
        north = any(fnmatch.fnmatchcase(name, p) for p in NORTH_PORTS)
        west = any(fnmatch.fnmatchcase(name, p) for p in WEST_PORTS)
        if north == west:
            faults.append(f"{name} belongs to {'both' if north else 'neither'} of the port groups")
            continue
        side = "north" if north else "west"
        owners = [p for p in settings_side if name == p or (p.endswith("_") and name.startswith(p))]
        if len(owners) != 1 or settings_side[owners[0]] != side:
            faults.append(f"settings: {name} is not placed on the {side} edge")
        edges = port_edge(design, pin)
        box = port_box(pin) if pin["ports"] else None
        if edges != {side}:
            faults.append(f"{name} on {', '.join(sorted(edges)) or 'no edge'}, not {side}")
        elif side == "north" and not (spine[0] <= box[0] and box[2] <= spine[1]):
            faults.append(f"{name} is not above the spine")
        elif side == "west" and not any(low <= box[1] and box[3] <= high for low, high in mouths):
            faults.append(f"{name} is not at a channel mouth")
        else:
            counts[side] += 1
    report.check("pin-sides", not faults,
                 f"{counts['north']} ports on the north edge above the spine, {counts['west']} on the west "
                 f"edge at channel mouths", faults)

    check_layers(report, design, layers, "top",
                 {"top layer": [top["top_layer"]], "north pins": top["pins"]["north_layers"],
                  "west pins": top["pins"]["west_layers"]})

    # Scan: the top's own chains, then the lanes' chain ports
    scan = top["scan"]
    settings_faults = []
    if scan["domains"] != TOP_DOMAINS:
        settings_faults.append(f"settings: domains {scan['domains']}")
    if (scan["inputs"], scan["outputs"]) != SCAN_PORTS["top"] or scan["enable"] != SCAN_ENABLE:
        settings_faults.append("settings: scan ports differ from the interface")
    faults, text, scan_flops = check_scan(design, netlist, SCAN_PORTS["top"], TOP_DOMAINS, settings_faults)
    lane_index = {}
    for name in lanes:
        found = re.search(r"(\d+)\D*$", name)
        if found:
            lane_index[int(found.group(1))] = name
    wired = 0
    lane_in, lane_out = LANE_SCAN_AT_TOP
    for k, name in sorted(lane_index.items()):
        for j in range(LANE_CHAINS):
            bit = LANE_CHAINS * k + j
            reached = netlist.scan_successors(design.net_of.get(("PIN", f"{lane_in}[{bit}]"), ""))
            want = (name, f"{SCAN_PORTS['lane'][0]}[{j}]")
            if reached != [want]:
                faults.append(f"{lane_in}[{bit}] reaches {reached[:2] or 'nothing'}, not {want[0]}/{want[1]}")
                continue
            reached = netlist.scan_successors(design.net_of.get((name, f"{SCAN_PORTS['lane'][1]}[{j}]"), ""))
            if reached != [("PIN", f"{lane_out}[{bit}]")]:
                faults.append(f"{name}/{SCAN_PORTS['lane'][1]}[{j}] reaches {reached[:2] or 'nothing'}, "
                              f"not {lane_out}[{bit}]")
                continue
            wired += 1
    if len(lane_index) != LANES:
        faults.append(f"{len(lane_index)} lanes with an index in their name")
    text += f"; {wired} lane chains wired to their own ports"
    report.check("scan-chains", not faults, text, faults)
    check_scan_enable(report, netlist, scan_flops, [(n, SCAN_ENABLE) for n in sorted(lanes)])


def check_phy(report, design, netlist, phy, phy_box, phy_settings, boxes):
    dbu = design.dbu
    die = design.die
    faults = []

    # Place: south edge, centred, as the settings give
    master_name, _, x, y, orient = design.components[phy]
    sides = pin_side(design, netlist, phy, phy_box)
    offset = um((phy_box[0] + phy_box[2]) - (die[0] + die[2]), dbu) / 2
    if phy_box[1] != die[1]:
        faults.append("the PHY is not on the south edge")
    if abs(offset) > PHY_CENTRE_UM:
        faults.append(f"the PHY centre is {offset:.3f} um from the die centre")
    settings_origin = tuple(round(v * dbu) for v in phy_settings["origin_um"])
    if (x, y) != settings_origin:
        faults.append(f"the PHY is at ({um(x, dbu):.3f}, {um(y, dbu):.3f}), "
                      f"settings give {tuple(phy_settings['origin_um'])}")
    if sides != {"north"}:
        faults.append(f"PHY pins on the {'/'.join(sorted(sides))} side")
    report.check("phy", not faults,
                 f"{master_name} at ({um(x, dbu):.3f}, {um(y, dbu):.3f}) {orient}, on the south edge "
                 f"{offset:+.3f} um from the centre, pins facing north", faults)

    # Cell keep-out
    faults = []
    keepout = grow(phy_box, round(PHY_KEEPOUT_UM * dbu))
    zone = clip(keepout, die)
    intruders = []
    for name, (master_name, status, cx, cy, corient) in design.components.items():
        if name in boxes or status == "UNPLACED":
            continue
        master = netlist.masters[master_name]
        size = footprint(tuple(round(v * dbu) for v in master.size), corient)
        if overlaps(zone, (cx, cy, cx + size[0], cy + size[1])):
            intruders.append(f"{name} ({master_name}) at ({um(cx, dbu):.3f}, {um(cy, dbu):.3f})")
    faults += intruders
    if not any(kind == "PLACEMENT" and partial is None and contains(rect, zone)
               for kind, _, partial, rect in design.blockages):
        faults.append("no hard placement blockage covers the keep-out")
    if phy_settings["keepout_um"] < PHY_KEEPOUT_UM:
        faults.append(f"settings: keep-out {phy_settings['keepout_um']} um")
    report.check("keep-out", not faults,
                 f"{len(intruders)} cells within {PHY_KEEPOUT_UM:.0f} um of the PHY, hard blockage "
                 f"over it; settings {phy_settings['keepout_um']} um", faults)

    # Routing blockage over the PHY
    faults = []
    for layer in PHY_BLOCKED:
        if not any(kind == "LAYER" and blocked == layer and contains(rect, phy_box)
                   for kind, blocked, _, rect in design.blockages):
            faults.append(f"{layer} is open over the PHY")
        if layer not in phy_settings["blocked_layers"]:
            faults.append(f"settings: {layer} is not blocked")
    report.check("phy-blockage", not faults,
                 f"{PHY_BLOCKED[0]} to {PHY_BLOCKED[-1]} blocked over the PHY body; settings "
                 f"{', '.join(phy_settings['blocked_layers'])}", faults)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        layers = read_routing_layers(args.tech_lef)
        masters = {}
        for path in args.lef:
            read_cell_lef(path, masters)
        design = read_def(args.def_file, set(layers))
        netlist = Netlist(design, masters)
        if netlist.missing:
            raise ParseError(f"no LEF for {', '.join(netlist.missing[:5])}")
        for name, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in design.pins:
                        raise ParseError(f"net {name}: no port {pin}")
                elif instance not in design.components:
                    raise ParseError(f"net {name}: no component {instance}")
                elif pin not in netlist.master(instance).pins:
                    raise ParseError(f"net {name}: {instance} has no pin {pin}")

        expected = LANE_MASTER if args.level == "lane" else TOP_DESIGN
        if design.name != expected:
            raise ParseError(f"{args.def_file} holds {design.name}, not {expected}")

        print(f"{args.level}: {design.name} from {args.def_file}")
        report = Report()
        if args.level == "lane":
            check_lane(report, design, netlist, config, layers)
        else:
            check_top(report, design, netlist, config, layers)
    except KeyError as error:
        print(f"error: no entry {error} in the settings or the design", file=sys.stderr)
        return 2
    except (OSError, ParseError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    failed = report.results.count(False)
    print(f"{args.level}: {len(report.results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
