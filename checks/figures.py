#!/usr/bin/env python3
# ============================================================================
# figures.py  Vt share, area, pin drop and return path figures
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan_check as layout

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

SLVT_MAX_PCT       = 25.0
UTILIZATION_PCT    = 52.0
CHANNEL_MAX_UM     = 12.0
PIN_DROP_MAX_PCT   = 2.0
LANE_SUM_MAX_PCT   = 3.0
SUPPLY_V           = 0.7
LANE_MASTER        = "sge_lane"
TOP_DESIGN         = "sge_top"
PHY_MASTER         = "d2d_phy"
LANES              = 8

VT_NAME            = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_FLAVOUR         = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

VOLTAGE_HEADER     = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, name, text, notes=()):
        tag = "INFO" if ok is None else "PASS" if ok else "FAIL"
        self.failed += ok is False
        print(f"{tag}  {name:<16} {text}")
        for note in notes:
            print(f"      {note}")


def count(value):
    return f"{value:,}"


# ----------------------------------------------------------------------------
# DEF placement
# ----------------------------------------------------------------------------

# Only the header, rows, components and blockages are read. The other
# sections are skipped line by line, but their item counts are still held
# to the declared ones, so that a file cut short does not pass.
READ_SECTIONS      = {"COMPONENTS", "BLOCKAGES"}
SKIPPED_SECTIONS   = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "PINS", "SPECIALNETS", "NETS",
                      "REGIONS", "GROUPS", "FILLS", "STYLES", "PINPROPERTIES", "SCANCHAINS"}
HEADER_WORDS       = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "TRACKS", "GCELLGRID", "HISTORY"}


def read_placement(path):
    design = layout.Design()
    section = None
    declared = {}
    counted = {}
    pending = []
    start = 0
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section in SKIPPED_SECTIONS:
                words = line.split(None, 2)
                if not words:
                    continue
                if words[0] == "-":
                    counted[section] += 1
                elif words[0] == "END" and words[1:2] == [section]:
                    close_section(path, number, section, declared, counted)
                    section = None
                continue

            tokens = line.replace(";", " ; ").split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not pending and tokens[0] == "END":
                if section is not None and tokens[1:] == [section]:
                    close_section(path, number, section, declared, counted)
                    section = None
                elif section is None and tokens[1:] == ["DESIGN"]:
                    ended = True
                else:
                    raise ParseError(f"{path}:{number}: unexpected '{line.strip()}'")
                continue
            if ended:
                raise ParseError(f"{path}:{number}: text after END DESIGN")

            for token in tokens:
                if not pending:
                    start = number
                pending.append(token)
                if token != ";":
                    continue
                statement, pending = pending, []
                try:
                    section = read_statement(design, section, statement, declared, counted)
                except (ValueError, IndexError, KeyError) as error:
                    raise ParseError(f"{path}:{start}: cannot read '{' '.join(statement[:8])}': {error}")

    if pending:
        raise ParseError(f"{path}: file ends inside a statement begun on line {start}")
    if section is not None:
        raise ParseError(f"{path}: section {section} is not closed")
    if not ended:
        raise ParseError(f"{path}: no END DESIGN, the file is cut short")
    if design.die is None or design.dbu == 0:
        raise ParseError(f"{path}: no DIEAREA or UNITS")
    if "COMPONENTS" not in declared:
        raise ParseError(f"{path}: no COMPONENTS section")
    return design


def close_section(path, number, section, declared, counted):
    if declared[section] is not None and counted[section] != declared[section]:
        raise ParseError(f"{path}:{number}: {section} declares {declared[section]} items, "
                         f"{counted[section]} read")


def read_statement(design, section, tokens, declared, counted):
    word = tokens[0]
    if section is None:
        if word in HEADER_WORDS:
            pass
        elif word == "DESIGN":
            design.name = tokens[1]
        elif word == "UNITS":
            design.dbu = int(tokens[3])
        elif word == "DIEAREA":
            corners, _ = layout.points(tokens, 1)
            design.die = layout.box_of_points(corners)
        elif word == "ROW":
            x, y, columns, rows, step = (int(tokens[i]) for i in (3, 4, 7, 9, 11))
            if tokens[6] != "DO" or rows != 1:
                raise ValueError("row is not a single line of sites")
            design.rows.append((x, y, columns, step))
        elif word in READ_SECTIONS | SKIPPED_SECTIONS:
            declared[word] = int(tokens[1]) if len(tokens) > 2 else None
            counted[word] = 0
            return word
        else:
            raise ValueError("unknown statement")
        return section

    if word != "-":
        raise ValueError(f"item of {section} does not begin with '-'")
    counted[section] += 1
    if section == "COMPONENTS":
        layout.read_component(design, tokens)
    else:
        layout.read_blockage(design, tokens)
    return section


def read_level(path, level, masters):
    design = read_placement(path)
    expected = LANE_MASTER if level == "lane" else TOP_DESIGN
    if design.name != expected:
        raise ParseError(f"{path} holds {design.name}, not {expected}")
    check_masters(design, masters)
    return design


def read_masters(paths):
    masters = {}
    for path in paths:
        layout.read_cell_lef(path, masters)
    return masters


def check_masters(design, masters):
    missing = sorted({c[0] for c in design.components.values() if c[0] not in masters})
    if missing:
        raise ParseError(f"no LEF for {', '.join(missing[:5])}" + (" and more" if len(missing) > 5 else ""))


def kind_of(master):
    """Group of a master for the counts: cell, tap, fill, endcap or macro."""
    if master.kind.startswith("BLOCK"):
        return "macro"
    if master.kind == "CORE WELLTAP":
        return "tap"
    if master.kind == "CORE SPACER":
        return "fill"
    if master.kind.startswith("ENDCAP"):
        return "endcap"
    if master.kind.split()[:1] == ["CORE"]:
        return "cell"
    raise ParseError(f"{master.name}: LEF class '{master.kind}' is not counted by any figure")


def placed_box(design, masters, instance):
    master_name, _, x, y, orient = design.components[instance]
    size = layout.footprint(tuple(round(v * design.dbu) for v in masters[master_name].size), orient)
    return (x, y, x + size[0], y + size[1])


def row_height(design):
    heights = sorted({y for _, y, _, _ in design.rows})
    steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
    if not steps:
        raise ParseError("fewer than two row heights, the row height is unknown")
    return min(steps)


def um(value, dbu):
    return value / dbu


def area_um2(box, dbu):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1]) / dbu / dbu


def union_area(boxes, bounds):
    """Area of the union of boxes within bounds, in database units squared."""
    clipped = [layout.clip(b, bounds) for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({v for b in clipped for v in (b[0], b[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and right <= b[2])
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

def cell_counts(design, masters):
    groups = {"cell": 0, "tap": 0, "fill": 0, "endcap": 0, "macro": 0}
    flavours = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for master_name, *_rest in design.components.values():
        group = kind_of(masters[master_name])
        groups[group] += 1
        if group != "cell":
            continue
        found = VT_NAME.search(master_name)
        if not found:
            raise ParseError(f"{master_name}: no Vt flavour in the cell name")
        flavours[VT_FLAVOUR[found.group(1)]] += 1
    if groups["cell"] == 0:
        raise ParseError("no standard cells to count")
    return groups, flavours


def excluded_note(groups):
    return (f"not counted: {count(groups['tap'])} taps, {count(groups['fill'])} fill and decap, "
            f"{count(groups['endcap'])} end caps, {count(groups['macro'])} macros")


def run_slvt(args, report):
    masters = read_masters(args.lef)
    design = read_level(args.def_file, args.level, masters)
    groups, flavours = cell_counts(design, masters)
    share = 100 * flavours["SLVT"] / groups["cell"]
    report.line(share <= SLVT_MAX_PCT, f"slvt-{args.level}",
                f"{share:.1f} % SLVT, {count(flavours['SLVT'])} of {count(groups['cell'])} standard cells "
                f"of {design.name} (LVT {count(flavours['LVT'])}, RVT {count(flavours['RVT'])}), "
                f"limit {SLVT_MAX_PCT:.0f} %", [excluded_note(groups)])
    if args.level == "lane":
        return

    # Whole die: the top's own cells and each lane's once per instance
    lanes = [n for n, c in design.components.items() if c[0] == LANE_MASTER]
    lane_design = read_level(args.lane_def, "lane", masters)
    lane_groups, lane_flavours = cell_counts(lane_design, masters)
    cells = groups["cell"] + len(lanes) * lane_groups["cell"]
    slvt = flavours["SLVT"] + len(lanes) * lane_flavours["SLVT"]
    share = 100 * slvt / cells
    notes = [f"lane {100 * lane_flavours['SLVT'] / lane_groups['cell']:.1f} % "
             f"({count(lane_flavours['SLVT'])} of {count(lane_groups['cell'])}) from {args.lane_def}"]
    if len(lanes) != LANES:
        notes.append(f"the top holds {len(lanes)} lanes, not {LANES}")
    report.line(share <= SLVT_MAX_PCT and len(lanes) == LANES, "slvt-die",
                f"{share:.1f} % SLVT over the die, {count(slvt)} of {count(cells)} standard cells "
                f"({count(groups['cell'])} in the top and {len(lanes)} x {count(lane_groups['cell'])} "
                f"in the lanes), limit {SLVT_MAX_PCT:.0f} %", notes)


# ----------------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------------

def cell_area(design, masters):
    """Standard cells and taps, without fill and decap, in um2."""
    total = 0.0
    for master_name, *_rest in design.components.values():
        master = masters[master_name]
        if kind_of(master) in ("cell", "tap"):
            total += master.size[0] * master.size[1]
    return total


def run_area(args, report):
    masters = read_masters(args.lef)
    design = read_level(args.def_file, args.level, masters)
    dbu = design.dbu
    core = layout.core_box(design, row_height(design))
    core_area = area_um2(core, dbu)
    cells = cell_area(design, masters)
    macros = {n: placed_box(design, masters, n) for n, c in design.components.items()
              if kind_of(masters[c[0]]) == "macro"}

    if args.level == "lane":
        macro_area = sum(area_um2(b, dbu) for b in macros.values())
        figure = 100 * (cells + macro_area) / core_area
        # The lane's outline is sized to the target, so it must read the
        # target to the whole percent, not merely stay under it.
        low, high = UTILIZATION_PCT - 0.5, UTILIZATION_PCT + 0.5
        report.line(low <= figure < high, "utilization-lane",
                    f"{figure:.2f} % of the core (cells and taps {cells:,.1f} um2, {len(macros)} macros "
                    f"{macro_area:,.1f} um2, core {core_area:,.1f} um2), target {UTILIZATION_PCT:.0f} % "
                    f"({low:g} to {high:g} %)")
        return

    # The top's own partition: the core less the lanes and the PHY keep-out
    lanes = {n: b for n, b in macros.items() if design.components[n][0] == LANE_MASTER}
    phys = [n for n in macros if design.components[n][0] == PHY_MASTER]
    if len(phys) != 1:
        raise ParseError(f"{len(phys)} instances of {PHY_MASTER}")
    phy = macros[phys[0]]
    keepout = [phy] + [rect for kind, _, partial, rect in design.blockages
                       if kind == "PLACEMENT" and partial is None and layout.overlaps(rect, phy)]
    others = {n: b for n, b in macros.items() if n not in lanes and n != phys[0]}
    taken = union_area(list(lanes.values()) + keepout, core)
    partition = core_area - taken / dbu / dbu
    other_area = sum(area_um2(b, dbu) for b in others.values())
    figure = 100 * (cells + other_area) / partition
    keepout_box = layout.box_of_points([p for b in keepout for p in (b[:2], b[2:])])
    report.line(figure <= UTILIZATION_PCT, "utilization-top",
                f"{figure:.1f} % of the top's own area (cells and taps {cells:,.1f} um2 over "
                f"{partition:,.1f} um2, that is the core {core_area:,.1f} um2 less {len(lanes)} lanes "
                f"and the PHY keep-out), limit {UTILIZATION_PCT:.0f} %",
                [f"keep-out {um(keepout_box[2] - keepout_box[0], dbu):.3f} x "
                 f"{um(keepout_box[3] - keepout_box[1], dbu):.3f} um: the PHY body and "
                 f"{len(keepout) - 1} hard placement blockages over it"] +
                ([f"{len(others)} other macros, {other_area:,.1f} um2, counted as cells"] if others else []))
    report_channels(report, design, lanes, phy)


def report_channels(report, design, lanes, phy):
    dbu = design.dbu
    die = design.die
    centre = (die[0] + die[2]) / 2
    west = sorted((b for b in lanes.values() if (b[0] + b[2]) / 2 < centre), key=lambda b: b[1])
    east = sorted((b for b in lanes.values() if (b[0] + b[2]) / 2 >= centre), key=lambda b: b[1])
    if len(lanes) != LANES or len(west) != len(east):
        report.line(False, "channels", f"{len(west)} lanes west and {len(east)} east of the centre, "
                    f"{LANES} expected in two equal columns, so no channel was measured")
        return

    widths = []
    faults = []
    for side, column in (("west", west), ("east", east)):
        for lower, upper in zip(column, column[1:]):
            width = um(upper[1] - lower[3], dbu)
            widths.append(width)
            if not 0 <= width <= CHANNEL_MAX_UM:
                faults.append(f"{side} column at y {um(lower[3], dbu):.3f} um: {width:.3f} um")
    report.line(not faults, "channels",
                f"{len(widths)} channels between lanes, {min(widths):.3f} to {max(widths):.3f} um, "
                f"limit {CHANNEL_MAX_UM:.0f} um", faults)

    gaps = {"west edge": um(min(b[0] for b in west) - die[0], dbu),
            "east edge": um(die[2] - max(b[2] for b in east), dbu),
            "south edge": um(min(b[1] for b in lanes.values()) - die[1], dbu),
            "north edge": um(die[3] - max(b[3] for b in lanes.values()), dbu)}
    report.line(None, "edge-gaps", ", ".join(f"{k} {v:.3f}" for k, v in gaps.items()) +
                " um from the lanes to the die edge, not held to the channel limit")

    spine = um(min(b[0] for b in east) - max(b[2] for b in west), dbu)
    report.line(None, "spine", f"{spine:.3f} um between the lane columns; PHY body "
                f"{um(phy[0] - west[0][2], dbu):.3f} um from the south-west lane and "
                f"{um(east[0][0] - phy[2], dbu):.3f} um from the south-east lane")


# ----------------------------------------------------------------------------
# Drop at an instance's supply pins
# ----------------------------------------------------------------------------

def read_voltages(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != VOLTAGE_HEADER:
            raise ParseError(f"{path}:1: header is not '{','.join(VOLTAGE_HEADER)}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise ParseError(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                rows.append((fields[0], fields[1], float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise ParseError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if not rows:
        raise ParseError(f"{path}: no rows")
    return rows


def plain(name):
    return name.replace("\\", "")


def pin_rects(design, masters, instance, pins):
    """Shapes of an instance's pins in die coordinates, in um."""
    master_name, _, x, y, orient = design.components[instance]
    master = masters[master_name]
    origin = (um(x, design.dbu), um(y, design.dbu))
    rects = []
    for pin in pins:
        for _, rect in master.pins[pin][2]:
            local = (rect[0] + master.origin[0], rect[1] + master.origin[1],
                     rect[2] + master.origin[0], rect[3] + master.origin[1])
            rects.append(layout.placed_box(local, orient, master.size, origin))
    return rects


def inside(rect, x, y, slack=1e-4):
    return rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack


def run_pin_drop(args, report):
    masters = read_masters(args.lef)
    design = read_placement(args.def_file)
    wanted = plain(args.instance)
    found = [n for n in design.components if plain(n) == wanted]
    if len(found) != 1:
        raise ParseError(f"{args.def_file}: {len(found)} components named {args.instance}")
    instance = found[0]
    master_name = design.components[instance][0]
    if master_name not in masters:
        raise ParseError(f"no LEF for {master_name}")
    master = masters[master_name]
    box = placed_box(design, masters, instance)
    frame = tuple(um(v, design.dbu) for v in box)

    rails = (("VDD", args.vdd_table, "POWER", lambda v: args.supply - v),
             ("VSS", args.vss_table, "GROUND", lambda v: v))
    for rail, table, use, drop_of in rails:
        pins = [p for p, (_, pin_use, _) in master.pins.items() if pin_use == use]
        if not pins:
            raise ParseError(f"{master_name} has no {use.lower()} pin")
        rows = read_voltages(table)
        rail_worst = max(drop_of(r[4]) for r in rows)

        # The instance's own rows, else the rows that lie on its pin shapes
        chosen = [r for r in rows if plain(r[0]) == wanted and r[1] in pins]
        if chosen:
            outside = [r for r in chosen if not inside(frame, r[2], r[3])]
            if outside:
                raise ParseError(f"{table}: a row of {args.instance} lies at ({outside[0][2]}, "
                                 f"{outside[0][3]}), outside the instance")
            source = f"{len(chosen)} row{'s' if len(chosen) > 1 else ''} of its own {'/'.join(pins)} terminal"
        else:
            rects = pin_rects(design, masters, instance, pins)
            chosen = [r for r in rows if any(inside(rect, r[2], r[3]) for rect in rects)]
            if not chosen:
                report.line(False, f"pin-drop-{rail}",
                            f"{args.instance} ({master_name}): no row of its {'/'.join(pins)} terminal in "
                            f"{table}, and none on its {len(rects)} pin shapes, so the drop is unknown")
                continue
            source = f"{len(chosen)} rows of other terminals on its {len(rects)} pin shapes"

        worst = max(chosen, key=lambda r: drop_of(r[4]))
        drop = drop_of(worst[4])
        share = 100 * drop / args.supply
        report.line(share <= args.limit_pct, f"pin-drop-{rail}",
                    f"{share:.2f} % ({1000 * drop:.2f} mV) at {args.instance} ({master_name}), worst of "
                    f"{source}, at ({worst[2]:.3f}, {worst[3]:.3f}) um; limit {args.limit_pct:g} %",
                    [f"whole table {100 * rail_worst / args.supply:.2f} % at worst, from {table}"])


# ----------------------------------------------------------------------------
# Top's drop at each lane plus the lane's own
# ----------------------------------------------------------------------------

# A cross-check only: the top's 2% at the lanes' terminals and the lane's own
# 1% stay limits of their own, judged by sign-off.
def run_lane_sum(args, report):
    design = read_placement(args.def_file)
    lanes = sorted(n for n, entry in design.components.items() if entry[0] == args.lane_master)
    if not lanes:
        raise ParseError(f"{args.def_file}: no instance of {args.lane_master}")

    rails = (("VDD", args.top_vdd_table, args.lane_vdd_table, lambda v: args.supply - v),
             ("VSS", args.top_vss_table, args.lane_vss_table, lambda v: v))
    for rail, top_table, lane_table, drop_of in rails:
        own = max(drop_of(r[4]) for r in read_voltages(lane_table))
        rows = read_voltages(top_table)
        for lane in lanes:
            chosen = [r for r in rows if plain(r[0]) == plain(lane) and r[1] == rail]
            if not chosen:
                report.line(False, f"lane-sum-{rail}",
                            f"{plain(lane)}: no row of its {rail} terminal in {top_table}")
                continue
            top = max(drop_of(r[4]) for r in chosen)
            total = 100 * (top + own) / args.supply
            report.line(total <= args.limit_pct, f"lane-sum-{rail}",
                        f"{plain(lane)}: {total:.2f} % = top {100 * top / args.supply:.2f} % at its "
                        f"terminal + lane {100 * own / args.supply:.2f} % inside; limit {args.limit_pct:g} %")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    slvt = commands.add_parser("slvt")
    slvt.add_argument("--level", choices=["lane", "top"], required=True)
    slvt.add_argument("--def", dest="def_file", required=True)
    slvt.add_argument("--lane-def")
    slvt.add_argument("--lef", nargs="+", required=True)

    area = commands.add_parser("area")
    area.add_argument("--level", choices=["lane", "top"], required=True)
    area.add_argument("--def", dest="def_file", required=True)
    area.add_argument("--lef", nargs="+", required=True)

    drop = commands.add_parser("pin-drop")
    drop.add_argument("--instance", required=True)
    drop.add_argument("--vdd-table", required=True)
    drop.add_argument("--vss-table", required=True)
    drop.add_argument("--def", dest="def_file", required=True)
    drop.add_argument("--lef", nargs="+", required=True)
    drop.add_argument("--supply", type=float, default=SUPPLY_V)
    drop.add_argument("--limit-pct", type=float, default=PIN_DROP_MAX_PCT)

    lane_sum = commands.add_parser("lane-sum")
    lane_sum.add_argument("--def", dest="def_file", required=True)
    lane_sum.add_argument("--lane-master", default="sge_lane")
    lane_sum.add_argument("--top-vdd-table", required=True)
    lane_sum.add_argument("--top-vss-table", required=True)
    lane_sum.add_argument("--lane-vdd-table", required=True)
    lane_sum.add_argument("--lane-vss-table", required=True)
    lane_sum.add_argument("--supply", type=float, default=SUPPLY_V)
    lane_sum.add_argument("--limit-pct", type=float, default=LANE_SUM_MAX_PCT)

    args = parser.parse_args()
    if args.command == "slvt" and args.level == "top" and not args.lane_def:
        parser.error("slvt --level top needs --lane-def")

    report = Report()
    run = {"slvt": run_slvt, "area": run_area, "pin-drop": run_pin_drop, "lane-sum": run_lane_sum}
    try:
        run[args.command](args, report)
    except (OSError, ParseError, layout.ParseError) as error:
        print(f"error: {error}")
        return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
