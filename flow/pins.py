#!/usr/bin/env python3
# ============================================================================
# pins.py  Port groups and their edge regions as Tcl
# ============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
CORNER_UM = 1.0


def netlist_ports(path, top):
    text = Path(path).read_text()
    found = re.search(rf"^module\s+\\?{re.escape(top)}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not found:
        sys.exit(f"pins.py: module {top} not found in {path}")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports.append((name, direction, width))
    if not ports:
        sys.exit(f"pins.py: no ports read from {top} in {path}")
    return ports


def group_ports(ports, prefixes):
    groups = {prefix: [] for prefix in prefixes}
    for name, direction, width in ports:
        owner = next((p for p in prefixes if name == p or (p.endswith("_") and name.startswith(p))), None)
        if owner is None:
            sys.exit(f"pins.py: port {name} belongs to no group of {prefixes}")
        groups[owner].append((name, width))
    return {p: g for p, g in groups.items() if g}


def capacity(span, layers, spacing):
    return int(sum(span / (PITCH[layer] * spacing) for layer in layers))


def constraint(edge, begin, end, names):
    return (f"set_io_pin_constraint -region {edge}:{begin:.3f}-{end:.3f} "
            f"-pin_names {{{' '.join(names)}}}")


def bits(group):
    return sum(width for _, width in group)


def bit_names(group):
    names = []
    for name, width in group:
        names += [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
    return names


# Small groups get a span of at least this many pins, so that each keeps a
# stretch of edge that its pins can use.
LEAST_SPAN = 12


# ----------------------------------------------------------------------------
# Spans along one edge, in proportion to the bits of each group
# ----------------------------------------------------------------------------

def spread(groups, order, begin, end, layers, spacing, edge, descending):
    weight = {p: max(bits(groups[p]), LEAST_SPAN) for p in order}
    total = sum(weight.values())
    usable = end - begin - 2 * CORNER_UM
    if capacity(usable, layers, spacing) < total:
        sys.exit(f"pins.py: {total} pins do not fit {usable:.1f} um of the {edge} edge")
    lines = []
    position = end - CORNER_UM if descending else begin + CORNER_UM
    for prefix in order:
        span = usable * weight[prefix] / total
        low, high = (position - span, position) if descending else (position, position + span)
        lines.append(constraint(edge, low, high, bit_names(groups[prefix])))
        position = low if descending else high
    return lines


def lane_pins(config, ports, geometry):
    lane = config["lane"]
    pins = lane["pins"]
    groups = group_ports(ports, pins["order"])
    order = [p for p in pins["order"] if p in groups]
    height = geometry["die_h"]
    lines = spread(groups, order, 0.0, height, lane["pin_layers"], lane["pin_spacing"],
                   lane["pin_edge"], descending=True)
    lines.append(f"set pin_layers_h {{{' '.join(lane['pin_layers'])}}}")
    lines.append("set pin_layers_v {M5}")
    lines.append(f"set pin_spacing {lane['pin_spacing']}")
    lines.append("set pin_excludes {top:* bottom:* right:*}")
    return lines


def top_pins(config, ports, geometry):
    top = config["top"]
    pins = top["pins"]
    groups = group_ports(ports, pins["north"] + pins["west"])
    spacing = pins["pin_spacing"]

    north = [p for p in pins["north"] if p in groups]
    lines = spread(groups, north, geometry["spine_x0"], geometry["spine_x1"],
                   pins["north_layers"], spacing, "top", descending=False)

    # West groups go whole into channel mouths, the middle channel first,
    # where the register block sits.
    channels = sorted(geometry["channels"],
                      key=lambda c: abs((c[0] + c[1]) / 2 - geometry["die_h"] / 2))
    room = [capacity(y1 - y0 - 2 * CORNER_UM, pins["west_layers"], spacing) for y0, y1 in channels]
    members = [[] for _ in channels]
    for prefix in [p for p in pins["west"] if p in groups]:
        need = bits(groups[prefix])
        slot = next((i for i, free in enumerate(room) if free >= need), None)
        if slot is None:
            sys.exit(f"pins.py: west group {prefix} ({need} pins) fits no channel mouth")
        room[slot] -= need
        members[slot] += bit_names(groups[prefix])
    for (y0, y1), names in zip(channels, members):
        if names:
            lines.append(constraint("left", y0 + CORNER_UM, y1 - CORNER_UM, names))

    lines.append(f"set pin_layers_h {{{' '.join(pins['west_layers'])}}}")
    lines.append(f"set pin_layers_v {{{' '.join(pins['north_layers'])}}}")
    lines.append(f"set pin_spacing {spacing}")
    excludes = ["bottom:*", "right:*",
                f"top:0-{geometry['spine_x0']:.3f}",
                f"top:{geometry['spine_x1']:.3f}-{geometry['die_w']:.3f}"]
    edges = [0.0] + [y for channel in sorted(geometry["channels"]) for y in channel] + [geometry["die_h"]]
    for low, high in zip(edges[0::2], edges[1::2]):
        excludes.append(f"left:{low:.3f}-{high:.3f}")
    lines.append(f"set pin_excludes {{{' '.join(excludes)}}}")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--lane-master", default="sge_lane")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    ports = netlist_ports(args.netlist, args.top)
    site_w, site_h = config["kit"]["site_um"]

    if args.level == "lane":
        width, height = config["lane"]["core_um"]
        geometry = {"die_h": floorplan.snap_down(height, site_h)}
        lines = lane_pins(config, ports, geometry)
    else:
        width, height = config["top"]["die_um"]
        die_w = floorplan.snap_down(width, site_w)
        die_h = floorplan.snap_down(height, site_h)
        config["top"]["die_um"] = [die_w, die_h]
        sizes = floorplan.lef_sizes(args.lef)
        _, channels, spine_x0, spine_x1 = floorplan.top_lane_slots(config, sizes[args.lane_master])
        geometry = {"die_w": die_w, "die_h": die_h, "channels": channels,
                    "spine_x0": spine_x0, "spine_x1": spine_x1}
        lines = top_pins(config, ports, geometry)

    header = ["# Generated by pins.py from floorplan.toml"]
    Path(args.out).write_text("\n".join(header + lines) + "\n")


if __name__ == "__main__":
    main()
