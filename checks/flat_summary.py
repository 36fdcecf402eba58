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
CLOCK_SECTIONS  = {"groups", "sinks", "side", "session", "end"}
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

def read_clock(path):
    sections = read_sections(path, CLOCK_SECTIONS)
    keys = header(path, sections, ["design", "corner", "spef", "annotation", "check", "clock", "derates", "window"])
    found = re.fullmatch(rf"({NUMBER}) ({NUMBER})", keys["window"][0])
    if not found:
        raise ReportError(f"{path}: cannot read the window '{keys['window'][0]}'")
    report = {
        "design": keys["design"][0],
        "corner": keys["corner"][0],
        "clock": keys["clock"][0],
        "top_spef": top_parasitics(keys),
        "window": (float(found.group(1)), float(found.group(2))),
        "groups": {},
    }
    report["unannotated"], report["partial"] = annotation(path, keys)

    rows = section(path, sections, "groups")
    if not rows:
        raise ReportError(f"{path}: empty group table")
    match(path, rows[0], r"group\s+sinks\s+min\s+mean\s+max\s+early\s+late\s+outside")
    for entry in rows[1:]:
        found = match(path, entry, rf"(\S+)\s+(\d+)" + rf"\s+({NUMBER})" * 5 + r"\s+(\d+)")
        report["groups"][found.group(1)] = [int(found.group(2))] + [float(found.group(i)) for i in range(3, 8)] + [int(found.group(8))]

    patterns = {
        "sinks":    r"sinks\s+(\d+)",
        "nominal":  rf"nominal\s+min ({NUMBER})\s+mean ({NUMBER})\s+max ({NUMBER})",
        "earliest": rf"earliest\s+({NUMBER})\s+\S+",
        "latest":   rf"latest\s+({NUMBER})\s+\S+",
        "skew":     rf"skew\s+({NUMBER})",
        "outside":  r"outside\s+(\d+)",
    }
    for entry in section(path, sections, "sinks"):
        key = entry[1].split()[0]
        if key not in patterns:
            unread(path, entry)
        report[key] = [float(value) for value in match(path, entry, patterns[key]).groups()]
    for key in patterns:
        if key not in report:
            raise ReportError(f"{path}: no '{key}' line under sinks")
    if report["sinks"][0] == 0:
        raise ReportError(f"{path}: {report['clock']} has no sinks")
    if report["sinks"][0] != sum(row[0] for row in report["groups"].values()):
        raise ReportError(f"{path}: the group rows do not add up to the sinks")

    side = {}
    side_patterns = {
        "clock":     r"clock\s+(\S+)",
        "registers": r"registers\s+(\d+)",
        "nominal":   rf"nominal\s+min ({NUMBER})\s+mean ({NUMBER})\s+max ({NUMBER})",
        "offset":    rf"offset\s+min ({NUMBER})\s+max ({NUMBER})",
        "skew":      rf"skew\s+({NUMBER})",
    }
    for entry in section(path, sections, "side"):
        key = entry[1].split()[0]
        if key not in side_patterns:
            unread(path, entry)
        side[key] = match(path, entry, side_patterns[key]).groups()
    if "clock" not in side:
        raise ReportError(f"{path}: no clock line under side")
    if side["clock"][0] != "none":
        if "registers" not in side:
            raise ReportError(f"{path}: no registers line under side")
        if int(side["registers"][0]) and not all(key in side for key in ("nominal", "offset", "skew")):
            raise ReportError(f"{path}: the side clock lacks its figures")
    report["side"] = side
    return report, session(path, sections)


def judge_clock(report, skew_limit, window):
    faults = []
    if report["skew"][0] > skew_limit:
        faults.append(f"skew with derates {report['skew'][0]:.1f} ps, over {skew_limit:.0f}")
    if window and report["outside"][0]:
        faults.append(f"{int(report['outside'][0])} sinks outside {window[0]:.0f} to {window[1]:.0f} ps")
    faults.extend(parasitics_faults(report))
    return faults


def clock_line(report, elapsed, memory, window):
    low, mean, high = report["nominal"]
    words = [f"{report['design']}  {report['clock']} {report['corner']}",
             f"sinks {int(report['sinks'][0])}",
             f"nominal {low:.1f} / {mean:.1f} / {high:.1f}",
             f"skew {report['skew'][0]:.1f}",
             f"outside {int(report['outside'][0])}" if window else "window not judged"]
    side = report["side"]
    if side["clock"][0] != "none":
        words.append(f"{side['clock'][0]} registers {side['registers'][0]}")
        if "offset" in side:
            words.append(f"offset {float(side['offset'][0]):.1f} to {float(side['offset'][1]):.1f}")
    words.append(f"{elapsed:.0f} s {memory} MB")
    return "  ".join(words)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Summarize flat timing or clock tree reports")
    parser.add_argument("kind", choices=["timing", "clock"])
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--skew-limit", type=float, help="largest skew with derates, ps (clock)")
    parser.add_argument("--no-window", action="store_true", help="leave the arrival window unjudged (clock)")
    args = parser.parse_args()
    if args.kind == "clock" and args.skew_limit is None:
        parser.error("a clock summary needs --skew-limit")

    failed = False
    for path in args.reports:
        try:
            if args.kind == "timing":
                report, (elapsed, memory) = read_timing(path)
                faults = judge_timing(report)
                line = timing_line(report, elapsed, memory)
            else:
                report, (elapsed, memory) = read_clock(path)
                window = None if args.no_window else report["window"]
                faults = judge_clock(report, args.skew_limit, window)
                line = clock_line(report, elapsed, memory, window)
        except ReportError as error:
            print(f"error: {error}")
            failed = True
            continue
        print(f"{'FAIL' if faults else 'PASS'}  {line}")
        for fault in faults:
            print(f"      {fault}")
        failed = failed or bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
