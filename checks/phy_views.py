#!/usr/bin/env python3
# ============================================================================
# phy_views.py  PHY views read back against the PHY team's figures
# ============================================================================

import argparse
import math
import re
import sys
import importlib.util
import tomllib
from pathlib import Path

# ----------------------------------------------------------------------------
# PHY team's figures
# ----------------------------------------------------------------------------

CELL             = "d2d_phy"
CLOCK_PIN        = "clk"
TRANSMIT_PINS    = ["tx_valid", "tx_data"]
RECEIVE_PINS     = ["rx_valid", "rx_sof", "rx_data"]
SETUP_PS         = 300.0
HOLD_PS          = 30.0
RECEIVE_VALID_PS = 340.0
INSERTION_PS     = 120.0
CURRENT_MA       = 120.0
SIZE_UM          = (180.0, 60.0)
KEEPOUT_UM       = 5.0
BLOCKED_LAYERS   = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS    = {"M8", "M9"}

# An obstruction may leave open a strip along the pin edge for pin access.
PIN_STRIP_MAX_UM = 0.5

# Bump sites that the top assumes over the PHY's footprint, by net
BUMPS_OVER_PHY   = {"VDD": 2, "VSS": 2}


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            if text[position:].strip():
                raise ParseError(f"cannot read Liberty text at offset {position}")
            return
        position = found.end()
        comment, string, punct, word = found.groups()
        if comment:
            continue
        if string is not None:
            yield string[1:-1]
        elif punct is not None:
            yield punct
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or (g.args and g.args[0] == name))]


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise ParseError(f"{path}: text ends inside a group")
        position += 1
        return stream[position - 1]

    def args_until_close():
        words = []
        while True:
            word = take()
            if word == ")":
                return words
            if word != ",":
                words.append(word)

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                value = []
                while (word := take()) != ";":
                    value.append(word)
                group.attrs[name] = " ".join(value)
            elif mark == "(":
                words = args_until_close()
                after = take()
                if after == "{":
                    group.groups.append(body(Group(name, words)))
                elif after == ";":
                    group.complex.setdefault(name, []).append(words)
                else:
                    raise ParseError(f"{path}: '{after}' after {name} (...)")
            else:
                raise ParseError(f"{path}: '{mark}' after '{name}'")

    if take() != "library" or take() != "(":
        raise ParseError(f"{path}: no library group")
    library = Group("library", args_until_close())
    if take() != "{":
        raise ParseError(f"{path}: no library body")
    return body(library)


def numbers(entries):
    values = []
    for words in entries:
        for word in words:
            values += [float(v) for v in word.replace(",", " ").split()]
    return values


def cell_of(library):
    cells = library.find("cell", CELL)
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells named {CELL} in library {library.args}")
    return cells[0]


def pin_groups(cell, name):
    found = cell.find("pin", name) + cell.find("bus", name)
    if len(found) != 1:
        raise ParseError(f"{CELL} has {len(found)} pins or buses named {name}")
    return found[0]


# Values of every table of the given timing type, related to the clock pin,
# on each of the named pins
def arc_values(cell, pins, timing_type, tables, related=CLOCK_PIN):
    values = []
    for name in pins:
        arcs = [t for t in pin_groups(cell, name).find("timing")
                if t.attrs.get("timing_type") == timing_type and t.attrs.get("related_pin", related) == related]
        if not arcs:
            raise ParseError(f"{CELL}/{name}: no {timing_type} arc to {related}")
        for arc in arcs:
            for table in tables:
                groups = arc.find(table)
                if not groups:
                    raise ParseError(f"{CELL}/{name}: {timing_type} arc without {table}")
                for group in groups:
                    values += numbers(group.complex.get("values", []))
    if not values:
        raise ParseError(f"{CELL}: no values in the {timing_type} arcs of {', '.join(pins)}")
    return values


def power_groups(cell):
    found = [g.kind for g in cell.groups if g.kind in {"pg_pin", "leakage_power", "internal_power"}]
    for pin in cell.groups:
        found += [g.kind for g in pin.groups if g.kind == "internal_power"]
    leakage = float(cell.attrs.get("cell_leakage_power", "0") or 0)
    return found, leakage


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def parse_lef(path):
    text = Path(path).read_text()
    found = re.search(rf"^MACRO\s+{CELL}\b(.*?)^END\s+{CELL}\b", text, re.S | re.M)
    if not found:
        raise ParseError(f"{path}: no MACRO {CELL}")
    body = found.group(1)
    macro = {"class": None, "size": None, "pins": {}, "obs": {}}
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+(\S+)\s*;", body, re.M)
    if not size or not kind:
        raise ParseError(f"{path}: {CELL} has no SIZE or CLASS")
    macro["size"] = (float(size.group(1)), float(size.group(2)))
    macro["class"] = kind.group(1)

    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        macro["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "rects": rects_by_layer(pin_body, path)}
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        macro["obs"] = rects_by_layer(obs.group(1), path)
    return macro


def rects_by_layer(text, path):
    layers = {}
    layer = None
    for line in text.splitlines():
        line = line.strip()
        if found := re.match(r"LAYER\s+(\S+)\s*;", line):
            layer = found.group(1)
            layers.setdefault(layer, [])
        elif found := re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line):
            if layer is None:
                raise ParseError(f"{path}: RECT before any LAYER")
            layers[layer].append(tuple(float(v) for v in found.groups()))
    return layers


# Area of the union of rectangles, clipped to the body
def union_area(rects, width, height):
    clipped = [(max(0, x0), max(0, y0), min(width, x1), min(height, y1)) for x0, y0, x1, y1 in rects]
    clipped = [r for r in clipped if r[2] > r[0] and r[3] > r[1]]
    xs = sorted({v for r in clipped for v in (r[0], r[2])})
    ys = sorted({v for r in clipped for v in (r[1], r[3])})
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if any(r[0] <= xa and xb <= r[2] and r[1] <= ya and yb <= r[3] for r in clipped):
                area += (xb - xa) * (yb - ya)
    return area, clipped


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.results = []

    def check(self, name, ok, figure, where, value):
        self.results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name:<10} {figure}")
        print(f"      where  {where}")
        print(f"      read   {value}")


def ps(values):
    low, high = min(values), max(values)
    return f"{low:.1f} ps" if math.isclose(low, high) else f"{low:.1f} to {high:.1f} ps"


def all_equal(values, target):
    return all(math.isclose(v, target, abs_tol=1e-6) for v in values)


def faster(values, target):
    return len(set(values)) == 1 and 0 < values[0] <= target + 1e-6


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_timing(report, slow, fast):
    both = {"SS": cell_of(slow), "FF": cell_of(fast)}
    constraint_tables = ["rise_constraint", "fall_constraint"]
    delay_tables = ["cell_rise", "cell_fall"]

    setup = {c: arc_values(cell, TRANSMIT_PINS, "setup_rising", constraint_tables) for c, cell in both.items()}
    report.check("tx_setup", all(all_equal(v, SETUP_PS) for v in setup.values()),
                 f"transmit setup {SETUP_PS:g} ps at the pins",
                 f"Liberty setup_rising on {', '.join(TRANSMIT_PINS)}, related to {CLOCK_PIN}",
                 f"SS {ps(setup['SS'])}, FF {ps(setup['FF'])}")

    hold = {c: arc_values(cell, TRANSMIT_PINS, "hold_rising", constraint_tables) for c, cell in both.items()}
    report.check("tx_hold", all(all_equal(v, HOLD_PS) for v in hold.values()),
                 f"transmit hold {HOLD_PS:g} ps at the pins",
                 f"Liberty hold_rising on {', '.join(TRANSMIT_PINS)}, related to {CLOCK_PIN}",
                 f"SS {ps(hold['SS'])}, FF {ps(hold['FF'])}")

    # The figures are slow-corner ones, so the fast view may change earlier.
    valid = {c: arc_values(cell, RECEIVE_PINS, "rising_edge", delay_tables) for c, cell in both.items()}
    report.check("rx_valid", all_equal(valid["SS"], RECEIVE_VALID_PS) and faster(valid["FF"], RECEIVE_VALID_PS),
                 f"receive data valid {RECEIVE_VALID_PS:g} ps after {CLOCK_PIN}",
                 f"Liberty rising_edge arcs from {CLOCK_PIN} to {', '.join(RECEIVE_PINS)}",
                 f"SS {ps(valid['SS'])}, FF {ps(valid['FF'])}")

    report.valid = valid
    insertion = {}
    for corner, cell in both.items():
        clock = pin_groups(cell, CLOCK_PIN)
        values = []
        for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            arcs = [t for t in clock.find("timing") if t.attrs.get("timing_type") == timing_type]
            if len(arcs) != 1:
                raise ParseError(f"{CELL}/{CLOCK_PIN}: {len(arcs)} {timing_type} arcs in the {corner} view")
            values += numbers(sum((g.complex.get("values", []) for t in delay_tables for g in arcs[0].find(t)), []))
        if not values:
            raise ParseError(f"{CELL}/{CLOCK_PIN}: clock tree path arcs without values in the {corner} view")
        insertion[corner] = values
    report.check("insertion", all_equal(insertion["SS"], INSERTION_PS) and faster(insertion["FF"], INSERTION_PS),
                 f"internal clock insertion {INSERTION_PS:g} ps",
                 f"Liberty min_clock_tree_path and max_clock_tree_path on {CLOCK_PIN}",
                 f"SS {ps(insertion['SS'])}, FF {ps(insertion['FF'])}")
    report.insertion = insertion
    return both


# The views give the time at which the outputs are valid. For hold, the
# constraints derate the arcs down to the earliest change that the view
# generator assumes, the insertion plus the kit's fastest flop.
EARLY_DERATE = re.compile(r"^\s*set_timing_derate\s+-cell_delay\s+-early\s+([0-9.]+)\s+\[get_lib_cells\s+\*/" + CELL + r"\]\s*$", re.M)


def view_generator():
    script = Path(__file__).resolve().parent.parent / "views" / "make_phy_views.py"
    spec = importlib.util.spec_from_file_location("make_phy_views", script)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check_early(report, constraints):
    generator = view_generator()
    kit = {"SS": "SS", "FF": "FF"}
    bound = {c: min(report.insertion[c]) + generator.fastest_flop(kit[c]) for c in kit}
    readings = []
    ok = True
    for path in constraints:
        factors = EARLY_DERATE.findall(Path(path).read_text())
        if len(factors) != 1:
            raise ParseError(f"{path}: {len(factors)} early derates on {CELL}, one expected")
        factor = float(factors[0])
        for corner in kit:
            earliest = factor * min(report.valid[corner])
            ok = ok and earliest <= bound[corner] + 1e-6
            readings.append(f"{Path(path).name} {corner} {earliest:.1f} ps")
    report.check("rx_early", ok,
                 f"outputs may change from SS {bound['SS']:.1f} ps, FF {bound['FF']:.1f} ps after {CLOCK_PIN}",
                 "early derate on the clock to output arcs in the constraints",
                 ", ".join(readings))


def check_current(report, both, typical, limits):
    carried = []
    for corner, cell in both.items():
        found, leakage = power_groups(cell)
        if found or leakage:
            carried.append(f"{corner}: {', '.join(found) or 'leakage'}")
    voltage = float(typical.attrs.get("nom_voltage", "nan"))
    macro_mw = limits.get("power", {}).get("macro_mw", {}).get(CELL)
    expected_mw = CURRENT_MA * voltage
    ok = not carried and macro_mw is not None and math.isclose(macro_mw, expected_mw, rel_tol=1e-3)
    liberty = "no power groups and no supply pins" if not carried else "; ".join(carried)
    report.check("current", ok, f"{CURRENT_MA:g} mA from VDD",
                 f"not in the views; the top's sign-off limits, power.macro_mw.{CELL}",
                 f"Liberty: {liberty}; limits {macro_mw} mW against {CURRENT_MA:g} mA x {voltage:g} V "
                 f"= {expected_mw:.1f} mW")


def check_abstract(report, macro, floorplan):
    width, height = macro["size"]
    report.check("size", macro["class"] == "BLOCK" and math.isclose(width, SIZE_UM[0]) and
                 math.isclose(height, SIZE_UM[1]),
                 f"{SIZE_UM[0]:g} x {SIZE_UM[1]:g} um", "LEF SIZE and CLASS",
                 f"SIZE {width:g} BY {height:g}, CLASS {macro['class']}")

    phy = floorplan["top"]["phy"]
    keepout = float(phy["keepout_um"])
    report.check("keepout", math.isclose(keepout, KEEPOUT_UM),
                 f"{KEEPOUT_UM:g} um keep-out", "not in the LEF; the floorplan settings, top.phy.keepout_um",
                 f"{keepout:g} um, placed as a blockage around the body")

    # Each layer's obstruction must be one rectangle over the body, less at
    # most a pin strip along the north edge, where the signal pins stand.
    lines = []
    ok = True
    for layer in BLOCKED_LAYERS:
        rects = macro["obs"].get(layer, [])
        area, clipped = union_area(rects, width, height)
        if not clipped:
            ok = False
            lines.append(f"{layer} none")
            continue
        x0 = min(r[0] for r in clipped)
        y0 = min(r[1] for r in clipped)
        x1 = max(r[2] for r in clipped)
        y1 = max(r[3] for r in clipped)
        solid = math.isclose(area, (x1 - x0) * (y1 - y0), rel_tol=1e-9)
        strip = height - y1
        if not (solid and x0 == 0 and y0 == 0 and math.isclose(x1, width) and -1e-9 <= strip <= PIN_STRIP_MAX_UM):
            ok = False
        lines.append(f"{layer} whole body" if strip < 1e-9 else f"{layer} body less {strip:.3f} um at the north edge")
    report.check("blocked", ok, f"{BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} blocked", "LEF OBS", "; ".join(lines))

    supply = {}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if pin is None:
            supply[net] = (False, f"{net} none")
            continue
        layers = {layer for layer, rects in pin["rects"].items() if rects}
        counts = ", ".join(f"{len(pin['rects'][layer])} on {layer}" for layer in sorted(layers))
        supply[net] = (pin["use"] == use and layers == SUPPLY_LAYERS, f"{net} USE {pin['use']}: {counts}")
    report.check("supply", all(ok for ok, _ in supply.values()), "VDD and VSS pins on M8 and M9",
                 "LEF PIN VDD and PIN VSS", "; ".join(text for _, text in supply.values()))


# Grid sites whose pads lie over the PHY's footprint, each with the PHY's M9
# pins of its own net whose whole width its pad covers
def floorplan_bumps(floorplan):
    script = Path(__file__).resolve().parent.parent / "flow" / "floorplan.py"
    spec = importlib.util.spec_from_file_location("floorplan", script)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.bumps(floorplan)


def check_bumps(report, macro, floorplan):
    top = floorplan["top"]
    power = top["power"]
    phy = top["phy"]
    pitch = float(power["bump_pitch_um"])
    half_pad = float(power["bump_pad_um"]) / 2
    origin_x, origin_y = (float(v) for v in power["bump_origin_um"])
    phy_x, phy_y = (float(v) for v in phy["origin_um"])
    width, height = macro["size"]
    keepout = float(phy["keepout_um"])

    # The sites are those that the floorplan places, net and all, so that
    # the check follows the bump pattern that sign-off is given.
    sites = [(bx, by, net) for bx, by, net in floorplan_bumps(floorplan)
             if phy_x <= bx - half_pad and bx + half_pad <= phy_x + width and
             phy_y <= by - half_pad and by + half_pad <= phy_y + height]
    rows = int((phy_y + height - origin_y) // pitch) + 1

    lines = []
    landed = True
    for bx, by, net in sites:
        rects = macro["pins"].get(net, {"rects": {}})["rects"].get("M9", [])
        under = [r for r in rects
                 if bx - half_pad <= phy_x + r[0] and phy_x + r[2] <= bx + half_pad and
                 phy_y + r[1] <= by - half_pad and by + half_pad <= phy_y + r[3]]
        landed = landed and bool(under)
        centres = ", ".join(f"{(r[0] + r[2]) / 2:.3f}" for r in under) or "none"
        lines.append(f"{net} ({bx:g}, {by:g}) on the PHY's M9 pins at x = {centres} in its own frame")
    counts = {net: sum(1 for s in sites if s[2] == net) for net in BUMPS_OVER_PHY}

    north = origin_y + math.ceil((phy_y + height + keepout + half_pad - origin_y) / pitch - 1e-9) * pitch
    clear = north - half_pad >= phy_y + height + keepout
    rows_between = round((north - origin_y) / pitch) - (rows - 1)
    kept = clear and rows_between == 1
    lines.append(f"next row at y = {north:g} um, pads from {north - half_pad:g} um, "
                 f"keep-out to {phy_y + height + keepout:g} um")
    report.check("bumps", counts == BUMPS_OVER_PHY and landed and kept,
                 "two VDD and two VSS bumps over the PHY on its M9 pins, the row north of the keep-out kept",
                 "floorplan settings top.power and top.phy, LEF PIN VDD and VSS on M9",
                 "; ".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib-ss", required=True)
    parser.add_argument("--lib-tt", required=True, help="for the typical supply")
    parser.add_argument("--lib-ff", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--limits", required=True, help="the top's sign-off limits")
    parser.add_argument("--sdc", required=True, action="append", help="constraints of a mode, once each")
    args = parser.parse_args()

    report = Report()
    try:
        slow = parse_liberty(args.lib_ss)
        typical = parse_liberty(args.lib_tt)
        fast = parse_liberty(args.lib_ff)
        macro = parse_lef(args.lef)
        with open(args.floorplan, "rb") as handle:
            floorplan = tomllib.load(handle)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        print(f"{CELL}: {args.lef}, {args.lib_ss}, {args.lib_ff}")
        both = check_timing(report, slow, fast)
        check_early(report, args.sdc)
        check_current(report, both, typical, limits)
        check_abstract(report, macro, floorplan)
        check_bumps(report, macro, floorplan)
    except KeyError as error:
        print(f"error: no entry {error} in the settings", file=sys.stderr)
        return 2
    except (OSError, ValueError, ParseError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    failed = report.results.count(False)
    print(f"{CELL}: {len(report.results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
