#!/usr/bin/env python3
# ============================================================================
# flat_summary.py  Flat timing and clock tree reports, one line each
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Report layout
# ----------------------------------------------------------------------------

LANE_DESIGN     = "sge_lane"
BOUNDARIES      = ["top to lane", "lane to top"]
PHY_CHECKS      = ["transmit", "receive"]
CORNER_CHECKS   = {("SS", "setup"), ("FF", "hold")}
TIMING_SECTIONS = {"groups", "phy", "session", "end"} | {f"boundary {direction}" for direction in BOUNDARIES}
CLOCK_SECTIONS  = {"groups", "global", "bound", "paths setup", "paths hold", "session", "end"}
CLOCK_CORNERS   = ["SS", "FF"]
GLOBAL_CORNER   = "SS"
CHECKS          = ["setup", "hold"]
MODES           = {"func", "shift"}

NUMBER          = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# A report is a header of key lines and then sections opened by "== name".
# Lines indented by four spaces are the tool's own text and are passed over.
# Every other line must match one of the patterns of its section.
def read_sections(path, known):
    if not path.is_file():
        raise ReportError(f"{path}: no report")
    sections = {"header": []}
    current = "header"
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("    "):
            continue
        if line.startswith("== "):
            current = line[3:].strip()
            if current not in known:
                raise ReportError(f"{path}:{number}: unknown section '{current}'")
            if current in sections:
                raise ReportError(f"{path}:{number}: section '{current}' twice")
            sections[current] = []
            continue
        sections[current].append((number, line))
    if "end" not in sections:
        raise ReportError(f"{path}: no end line, so the session did not finish")
    return sections


def match(path, entry, pattern):
    number, line = entry
    found = re.fullmatch(pattern, line)
    if not found:
        raise ReportError(f"{path}:{number}: cannot read '{line}'")
    return found


def unread(path, entry):
    raise ReportError(f"{path}:{entry[0]}: cannot read '{entry[1]}'")


def section(path, sections, name):
    if name not in sections:
        raise ReportError(f"{path}: no section '{name}'")
    return sections[name]


def header(path, sections, required):
    keys = {}
    for entry in sections["header"]:
        found = match(path, entry, r"(\w+)\s+(.+)")
        keys.setdefault(found.group(1), []).append(found.group(2).strip())
    for key in required:
        if key not in keys:
            raise ReportError(f"{path}: no '{key}' line")
    return keys


def session(path, sections):
    lines = section(path, sections, "end")
    if lines:
        raise ReportError(f"{path}:{lines[0][0]}: text after the end line")
    figures = {}
    for entry in section(path, sections, "session"):
        key = entry[1].split()[0]
        if key == "elapsed":
            figures[key] = float(match(path, entry, rf"elapsed\s+({NUMBER}) s").group(1))
        elif key == "memory":
            figures[key] = int(match(path, entry, r"memory\s+(\d+) MB").group(1))
        else:
            unread(path, entry)
    if len(figures) != 2:
        raise ReportError(f"{path}: the session lacks its time or memory")
    return figures["elapsed"], figures["memory"]


def annotation(path, keys):
    found = re.fullmatch(r"unannotated (\d+)\s+partial (\d+)", keys["annotation"][0])
    if not found:
        raise ReportError(f"{path}: cannot read the annotation '{keys['annotation'][0]}'")
    return int(found.group(1)), int(found.group(2))


def top_parasitics(keys):
    for line in keys["spef"]:
        words = line.split()
        if words[0] == "top":
            return words[1]
    return None


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

def read_timing(path):
    sections = read_sections(path, TIMING_SECTIONS)
    keys = header(path, sections, ["design", "mode", "corner", "netlist", "sdc", "spef", "annotation", "check"])
    report = {
        "design": keys["design"][0],
        "mode": keys["mode"][0],
        "corner": keys["corner"][0],
        "check": keys["check"][0],
        "top_spef": top_parasitics(keys),
        "groups": {},
        "boundaries": {},
        "phy": {},
    }
    report["unannotated"], report["partial"] = annotation(path, keys)
    if (report["corner"], report["check"]) not in CORNER_CHECKS or report["mode"] not in MODES:
        raise ReportError(f"{path}: {report['mode']} {report['corner']} {report['check']} is no session of the check")

    rows = section(path, sections, "groups")
    if not rows:
        raise ReportError(f"{path}: empty group table")
    match(path, rows[0], r"group\s+worst\s+tns\s+failing")
    total = None
    for entry in rows[1:]:
        found = re.fullmatch(r"total\s+(\d+)", entry[1])
        if found:
            total = int(found.group(1))
            continue
        found = match(path, entry, rf"(\S+)\s+({NUMBER})\s+({NUMBER})\s+(\d+)")
        report["groups"][found.group(1)] = (float(found.group(2)), float(found.group(3)), int(found.group(4)))
    if not report["groups"]:
        raise ReportError(f"{path}: no group rows")
    if total is None:
        raise ReportError(f"{path}: no total row")
    if total != sum(figures[2] for figures in report["groups"].values()):
        raise ReportError(f"{path}: the total row does not add up")
    report["failing"] = total

    if report["design"] == LANE_DESIGN:
        return report, session(path, sections)

    for direction in BOUNDARIES:
        figures = {}
        for entry in section(path, sections, f"boundary {direction}"):
            key = entry[1].split()[0]
            if key == "worst":
                found = match(path, entry, rf"worst\s+({NUMBER}|none)")
                figures["worst"] = None if found.group(1) == "none" else float(found.group(1))
            elif key == "failing":
                figures["failing"] = int(match(path, entry, r"failing\s+(\d+)").group(1))
            elif key == "path":
                match(path, entry, rf"path\s+{NUMBER}\s+\S+ -> \S+")
            else:
                unread(path, entry)
        if "worst" not in figures or "failing" not in figures:
            raise ReportError(f"{path}: boundary {direction} lacks its worst or failing line")
        report["boundaries"][direction] = (figures["worst"], figures["failing"])

    for entry in section(path, sections, "phy"):
        line = entry[1]
        if line.startswith("instance "):
            continue
        found = match(path, entry, rf"(\w+)\s+worst ({NUMBER}|none)\s+failing (\d+)\s+endpoints (\d+)")
        worst = None if found.group(2) == "none" else float(found.group(2))
        report["phy"][found.group(1)] = (worst, int(found.group(3)), int(found.group(4)))
    for name in PHY_CHECKS:
        if name not in report["phy"]:
            raise ReportError(f"{path}: no PHY {name} line")
    return report, session(path, sections)


# Ideal top wires make no full check, and a driver annotated only in part
# means that a lane's parasitics do not join the top's at its pins.
def parasitics_faults(report):
    if report["design"] == LANE_DESIGN:
        return []
    if report["top_spef"] == "none":
        return ["no top parasitics, so the top's wires are ideal"]
    if report["partial"]:
        return [f"{report['partial']} drivers are annotated only in part"]
    return []


def judge_timing(report):
    faults = []
    for group, (worst, _, count) in report["groups"].items():
        if worst < 0:
            faults.append(f"{group} {report['check']} slack {worst:.2f}, {count} failing endpoints")
    for direction, (worst, failing) in report["boundaries"].items():
        if failing:
            faults.append(f"boundary {direction}: {failing} failing endpoints, worst {worst:.2f}")
    for name, (worst, failing, endpoints) in report["phy"].items():
        if failing:
            faults.append(f"PHY {name}: {failing} of {endpoints} endpoints fail, worst {worst:.2f}")
        if not endpoints and report["mode"] == "func":
            faults.append(f"PHY {name}: no path is timed in functional mode")
    faults.extend(parasitics_faults(report))
    return faults


def timing_line(report, elapsed, memory):
    groups = report["groups"]
    worst_group = min(groups, key=lambda name: groups[name][0])
    words = [f"{report['design']}  {report['mode']:<5} {report['corner']}  {report['check']:<5}",
             f"worst {groups[worst_group][0]:9.2f} ({worst_group})",
             f"failing {report['failing']:6d}"]
    for direction in report["boundaries"]:
        worst = report["boundaries"][direction][0]
        words.append(f"{direction.replace(' to ', '>')} " + ("none" if worst is None else f"{worst:.2f}"))
    for name, (worst, failing, endpoints) in report["phy"].items():
        words.append(f"phy {name} " + ("none" if worst is None else f"{worst:.2f}"))
    words.append(f"{elapsed:.0f} s {memory} MB")
    return "  ".join(words)


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A path row holds the largest skew of one kind of path and the launch and
# capture clock pins behind it, or "none" where no such path exists. Every
# row but no_gates, which repeats the clock's own row without the clock
# gates' enable paths, counts toward the worst.
def read_paths(path, sections, check, expected):
    rows = {}
    worst = None
    for entry in section(path, sections, f"paths {check}"):
        key = entry[1].split()[0]
        if key == "worst":
            found = match(path, entry, rf"worst\s+({NUMBER})\s+(\S+)")
            worst = (float(found.group(1)), found.group(2))
            continue
        found = re.fullmatch(rf"(\S+)\s+none\s+(\d+|timer)", entry[1])
        if found:
            rows[found.group(1)] = None
            continue
        found = match(path, entry, rf"(\S+)\s+({NUMBER})\s+(\d+|timer)\s+(\S+)\s+(\S+)")
        rows[found.group(1)] = (float(found.group(2)), found.group(3), found.group(4), found.group(5))
    for name in expected:
        if name not in rows:
            raise ReportError(f"{path}: no {name} row under paths {check}")
    if worst is None:
        raise ReportError(f"{path}: no worst line under paths {check}")
    for name in (expected[0], "no_gates"):
        if rows[name] is None:
            raise ReportError(f"{path}: the timer gave no {check} skew on the {name} row")
    judged = {name: row for name, row in rows.items() if name != "no_gates" and row is not None}
    largest = max(abs(row[0]) for row in judged.values())
    named = judged.get(worst[1])
    if named is None or abs(named[0] - worst[0]) > 0.05 or abs(abs(worst[0]) - largest) > 0.05:
        raise ReportError(f"{path}: the worst {check} line does not match its rows")
    return {"rows": rows, "worst": (named[0], worst[1]) + named[2:]}


def read_clock(path):
    sections = read_sections(path, CLOCK_SECTIONS)
    keys = header(path, sections, ["design", "corner", "spef", "annotation", "check", "clock", "side", "window",
                                   "insertion"])
    found = re.fullmatch(rf"({NUMBER}) ({NUMBER})", keys["window"][0])
    if not found:
        raise ReportError(f"{path}: cannot read the window '{keys['window'][0]}'")
    report = {
        "design": keys["design"][0],
        "corner": keys["corner"][0],
        "clock": keys["clock"][0],
        "side": keys["side"][0],
        "top_spef": top_parasitics(keys),
        "window": (float(found.group(1)), float(found.group(2))),
        "phy": keys["insertion"][0] != "none",
    }
    report["unannotated"], report["partial"] = annotation(path, keys)
    if report["corner"] not in CLOCK_CORNERS:
        raise ReportError(f"{path}: corner {report['corner']} is no session of the check")
    for line in keys["insertion"]:
        if line != "none" and not re.fullmatch(rf"\S+\s+early ({NUMBER})\s+late ({NUMBER})", line):
            raise ReportError(f"{path}: cannot read the insertion '{line}'")

    expected = [report["clock"], "no_gates"]
    if report["phy"]:
        expected.append("phy")
    if report["side"] != "none":
        expected += [f"{report['clock']}>{report['side']}", f"{report['side']}>{report['clock']}"]
    report["paths"] = {check: read_paths(path, sections, check, expected) for check in CHECKS}

    if report["corner"] == GLOBAL_CORNER:
        read_arrivals(path, sections, report)
    return report, session(path, sections)


# Groups, global skew and the old bound, at the slow corner only
def read_arrivals(path, sections, report):
    rows = section(path, sections, "groups")
    if not rows:
        raise ReportError(f"{path}: empty group table")
    match(path, rows[0], r"group\s+sinks\s+min\s+mean\s+max\s+early\s+late\s+outside")
    groups = {}
    for entry in rows[1:]:
        found = match(path, entry, rf"(\S+)\s+(\d+)" + rf"\s+({NUMBER})" * 5 + r"\s+(\d+)")
        groups[found.group(1)] = int(found.group(2))

    patterns = {
        "sinks":   r"sinks\s+(\d+)",
        "nominal": rf"nominal\s+min ({NUMBER})\s+mean ({NUMBER})\s+max ({NUMBER})",
        "first":   rf"first\s+({NUMBER})\s+(\S+)",
        "last":    rf"last\s+({NUMBER})\s+(\S+)",
        "skew":    rf"skew\s+({NUMBER})",
        "outside": r"outside\s+(\d+)",
    }
    figures = read_keyed(path, section(path, sections, "global"), patterns, "global")
    report["sinks"] = int(figures["sinks"][0])
    report["nominal"] = [float(value) for value in figures["nominal"]]
    report["first"] = (float(figures["first"][0]), figures["first"][1])
    report["last"] = (float(figures["last"][0]), figures["last"][1])
    report["global"] = float(figures["skew"][0])
    report["outside"] = int(figures["outside"][0])
    if not report["sinks"]:
        raise ReportError(f"{path}: {report['clock']} has no sinks")
    if report["sinks"] != sum(groups.values()):
        raise ReportError(f"{path}: the group rows do not add up to the sinks")
    if abs(report["last"][0] - report["first"][0] - report["global"]) > 0.15:
        raise ReportError(f"{path}: the global skew is not the last arrival less the first")

    patterns = {
        "derates":  rf"derates\s+early ({NUMBER})\s+late ({NUMBER})",
        "earliest": rf"earliest\s+({NUMBER})\s+\S+",
        "latest":   rf"latest\s+({NUMBER})\s+\S+",
        "bound":    rf"bound\s+({NUMBER})",
    }
    figures = read_keyed(path, section(path, sections, "bound"), patterns, "bound")
    report["bound"] = float(figures["bound"][0])


def read_keyed(path, lines, patterns, name):
    figures = {}
    for entry in lines:
        key = entry[1].split()[0]
        if key not in patterns:
            unread(path, entry)
        figures[key] = match(path, entry, patterns[key]).groups()
    for key in patterns:
        if key not in figures:
            raise ReportError(f"{path}: no '{key}' line under {name}")
    return figures


# One report of each corner, of one design and clock
def pair_clock(reports):
    by_corner = {}
    for path, report, figures in reports:
        if report["corner"] in by_corner:
            raise ReportError(f"{path}: a second {report['corner']} report")
        by_corner[report["corner"]] = (path, report, figures)
    for corner in CLOCK_CORNERS:
        if corner not in by_corner:
            raise ReportError(f"no {corner} report among {', '.join(str(path) for path, _, _ in reports)}")
    designs = {(report["design"], report["clock"]) for _, report, _ in by_corner.values()}
    if len(designs) != 1:
        raise ReportError(f"the reports are of several designs or clocks: {sorted(designs)}")
    return {corner: by_corner[corner][1] for corner in CLOCK_CORNERS}, \
           {corner: by_corner[corner][2] for corner in CLOCK_CORNERS}


def judge_clock(reports, skew_limit, window):
    slow = reports[GLOBAL_CORNER]
    faults = []
    if slow["global"] > skew_limit:
        faults.append(f"global skew {slow['global']:.1f} ps, over {skew_limit:.0f}: "
                      f"{slow['first'][1]} at {slow['first'][0]:.1f}, {slow['last'][1]} at {slow['last'][0]:.1f}")
    for corner in CLOCK_CORNERS:
        for check in CHECKS:
            skew, row, launch, capture = reports[corner]["paths"][check]["worst"]
            if abs(skew) > skew_limit:
                faults.append(f"path skew {skew:.1f} ps at {corner} {check} ({row}), over {skew_limit:.0f}: "
                              f"{launch} -> {capture}")
    if window and slow["outside"]:
        faults.append(f"{slow['outside']} sinks outside {window[0]:.0f} to {window[1]:.0f} ps")
    for corner in CLOCK_CORNERS:
        faults.extend(f"{corner}: {fault}" for fault in parasitics_faults(reports[corner]))
    return faults


def clock_lines(reports, figures, window):
    slow = reports[GLOBAL_CORNER]
    worst = max(((corner, check) for corner in CLOCK_CORNERS for check in CHECKS),
                key=lambda key: abs(reports[key[0]]["paths"][key[1]]["worst"][0]))
    path_skew = reports[worst[0]]["paths"][worst[1]]["worst"][0]
    low, mean, high = slow["nominal"]
    lines = ["  ".join([f"{slow['design']}  {slow['clock']}",
                        f"global {slow['global']:.1f}",
                        f"path {abs(path_skew):.1f} ({worst[0]} {worst[1]})",
                        f"bound {slow['bound']:.1f} (not the skew)",
                        f"outside {slow['outside']}" if window else "window not judged",
                        f"sinks {slow['sinks']}"])]
    lines.append(f"nominal    {low:.1f} / {mean:.1f} / {high:.1f} ps at {GLOBAL_CORNER}, no derates")
    for corner in CLOCK_CORNERS:
        for check in CHECKS:
            paths = reports[corner]["paths"][check]
            skew, row, launch, capture = paths["worst"]
            lines.append(f"{corner} {check:<5}   {skew:7.1f}  {row:<18} {launch} -> {capture}"
                         f"  ({slow['clock']} without gate enables {paths['rows']['no_gates'][0]:.1f})")
    lines.append("sessions   " + ", ".join(f"{corner} {figures[corner][0]:.0f} s {figures[corner][1]} MB"
                                          for corner in CLOCK_CORNERS))
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Summarize flat timing or clock tree reports")
    parser.add_argument("kind", choices=["timing", "clock"])
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--skew-limit", type=float, help="largest global and path skew, ps (clock)")
    parser.add_argument("--no-window", action="store_true", help="leave the arrival window unjudged (clock)")
    args = parser.parse_args()
    if args.kind == "clock" and args.skew_limit is None:
        parser.error("a clock summary needs --skew-limit")

    if args.kind == "clock":
        return clock_main(args)

    failed = False
    for path in args.reports:
        try:
            report, (elapsed, memory) = read_timing(path)
        except ReportError as error:
            print(f"error: {error}")
            failed = True
            continue
        faults = judge_timing(report)
        print(f"{'FAIL' if faults else 'PASS'}  {timing_line(report, elapsed, memory)}")
        for fault in faults:
            print(f"      {fault}")
        failed = failed or bool(faults)
    return 1 if failed else 0


# The corners' reports are judged together, so one that cannot be read fails
# the whole check.
def clock_main(args):
    reports = []
    failed = False
    for path in args.reports:
        try:
            report, figures = read_clock(path)
        except ReportError as error:
            print(f"error: {error}")
            failed = True
            continue
        reports.append((path, report, figures))
    if failed:
        return 1
    try:
        reports, figures = pair_clock(reports)
    except ReportError as error:
        print(f"error: {error}")
        return 1

    window = None if args.no_window else reports[GLOBAL_CORNER]["window"]
    faults = judge_clock(reports, args.skew_limit, window)
    lines = clock_lines(reports, figures, window)
    print(f"{'FAIL' if faults else 'PASS'}  {lines[0]}")
    for line in lines[1:] + faults:
        print(f"      {line}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
