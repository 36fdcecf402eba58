#!/usr/bin/env python3
# ============================================================================
# floorplan.py  Outline, macro slots, blockages and bumps as Tcl
# ============================================================================

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_near(value, step):
    return round(value / step) * step


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def box(x0, y0, x1, y1):
    return tcl_list(tcl_number(v) for v in (x0, y0, x1, y1))


# ----------------------------------------------------------------------------
# Gather lane
# ----------------------------------------------------------------------------

def clear_of_tracks(x, width, orient, row, site_w):
    """First site from x on at which no M5 track crosses the macro's pins.

    The router takes a via straight down onto a pin that an M5 track
    crosses, and that via breaks the M4 spacing to the macro's own supply
    bars. Pins lie on the LEF's west edge, so on the east edge under MY."""
    offset, pitch = row["pin_track_um"]
    depth = row["pin_depth_um"]
    margin = 0.004
    while True:
        low = x if orient == "R0" else x + width - depth
        track = offset + math.ceil((low - margin - offset) / pitch - 1e-9) * pitch
        if track > low + depth + margin:
            return x
        x += site_w


def lane_geometry(config, sizes, synth_area):
    kit = config["kit"]
    lane = config["lane"]
    row = lane["macro_row"]
    site_w, site_h = kit["site_um"]

    width, height = lane["core_um"]
    sites = int(snap_down(width, site_w) / site_w + 0.5)
    rows = int(snap_down(height, site_h) / site_h + 0.5)
    die_w = sites * site_w
    die_h = rows * site_h

    lines = [f"set die_area      {box(0, 0, die_w, die_h)}",
             f"set core_area     {box(0, 0, die_w, die_h)}",
             f"set core_rows     {rows}",
             f"set core_sites    {sites}"]

    # Mirrored pairs: the west macro of each pair is flipped (MY) so that its
    # pins, on the LEF's west side, face the gap. Pairs stand a site apart,
    # because the macros' M1 to M3 obstructions reach their edges.
    roles = lane["macro_roles"]
    slots = []
    blockages = []
    x = snap_near(row["spine_margin_um"], site_w)
    for west, east in row["pairs"]:
        west_size = sizes[roles[west][0]]
        east_size = sizes[roles[east][0]]
        x = clear_of_tracks(x, west_size[0], "MY", row, site_w)
        east_x = clear_of_tracks(snap_near(x + west_size[0] + row["pair_gap_um"], site_w), east_size[0],
                                 "R0", row, site_w)
        slots.append((west, x, 0.0, "MY"))
        slots.append((east, east_x, 0.0, "R0"))
        # The blockage stops short of the end taps of the gap's rows, which
        # are fixed and may not lie under it.
        gap_top = max(west_size[1], east_size[1])
        inset = row["halo_um"] + 0.5
        blockages.append((x + west_size[0] + inset, 0.0, east_x - inset, gap_top, row["gap_density"]))
        x = snap_up(east_x + east_size[0] + site_w, site_w)
    if x > die_w:
        sys.exit(f"floorplan.py: macro row ends at {x:.2f} um, past the lane's {die_w:.2f} um")

    lines.append("set macro_slots {")
    for role, sx, sy, orient in slots:
        lines.append(f"    {{{role:<12} {tcl_number(sx):>8} {tcl_number(sy):>6} {orient}}}")
    lines.append("}")
    lines.append("set macro_roles {")
    for role, (master, pattern, index) in roles.items():
        lines.append(f"    {{{role:<12} {master:<20} {{{pattern}}} {index}}}")
    lines.append("}")
    lines.append(f"set macro_halo    {tcl_number(row['halo_um'])}")
    lines.append("set density_blockages {")
    for x0, y0, x1, y1, density in blockages:
        lines.append(f"    {{{box(x0, y0, x1, y1)} {density}}}")
    lines.append("}")
    lines.append("set hard_blockages {}")
    lines.append("set routing_obstructions {}")

    macro_area = sum(sizes[roles[role][0]][0] * sizes[roles[role][0]][1] for role, *_ in slots)
    report = [f"lane die             {die_w:.3f} x {die_h:.3f} um ({rows} rows, {sites} sites)",
              f"macro area           {macro_area:.1f} um2"]
    if synth_area is not None:
        cell_area = synth_area - macro_area
        needed = (cell_area * (1 + lane["growth"]) + macro_area) / lane["utilization"]
        report.append(f"synthesis cell area  {cell_area:.1f} um2")
        report.append(f"core for {lane['utilization']:.0%}         {needed:.0f} um2 "
                      f"against {die_w * die_h:.0f} um2 set "
                      f"({needed / die_h:.1f} um wide at this height)")
    return lines, report


# ----------------------------------------------------------------------------
# Engine top
# ----------------------------------------------------------------------------

def top_lane_slots(config, lane_size):
    kit = config["kit"]
    top = config["top"]
    grid = kit["track_grid_um"]
    die_w, die_h = top["die_um"]
    lane_w, lane_h = lane_size

    spine_x0 = (die_w - top["spine_um"]) / 2
    spine_x1 = spine_x0 + top["spine_um"]
    count = top["lanes_per_column"]
    stack = count * lane_h + (count - 1) * top["channel_um"]
    margin = (die_h - stack) / 2
    if margin < 0:
        sys.exit(f"floorplan.py: {count} lanes of {lane_h:.2f} um do not fit {die_h:.2f} um")

    # Lane k sits in row k // 2 from the south, west for even k. West copies
    # are mirrored about the y axis so that their pin edge faces the spine.
    slots = []
    channels = []
    for row in range(count):
        y = snap_near(margin + row * (lane_h + top["channel_um"]), grid)
        west_x = snap_down(spine_x0 - lane_w, grid)
        east_x = snap_up(spine_x1, grid)
        slots.append((2 * row, west_x, y, "MY"))
        slots.append((2 * row + 1, east_x, y, "R0"))
        if row > 0:
            channels.append((previous_top, y))
        previous_top = y + lane_h
    return slots, channels, spine_x0, spine_x1


def bumps(config, phy_sites=True):
    top = config["top"]
    power = top["power"]
    phy = top["phy"]
    die_w, die_h = top["die_um"]
    pitch = power["bump_pitch_um"]
    half_pad = power["bump_pad_um"] / 2
    phy_x0, phy_y0 = phy["origin_um"]
    phy_x1 = phy_x0 + phy["size_um"][0]
    phy_y1 = phy_y0 + phy["size_um"][1]

    origin_x, origin_y = power["bump_origin_um"]

    placed = []
    columns = int((die_w - origin_x) // pitch) + 1
    rows = int((die_h - origin_y) // pitch) + 1
    for i in range(columns):
        for j in range(rows):
            bx = origin_x + i * pitch
            by = origin_y + j * pitch
            if bx + half_pad > die_w or by + half_pad > die_h:
                continue
            on_phy = (bx + half_pad > phy_x0 and bx - half_pad < phy_x1 and
                      by + half_pad > phy_y0 and by - half_pad < phy_y1)
            if on_phy and not (phy_sites and power["phy_bumps"]):
                continue
            # The nets alternate, and the east half mirrors the west half, so
            # that a lane and its mirrored copy see the same bumps.
            column = i if bx < die_w / 2 else columns - 1 - i
            placed.append((bx, by, "VDD" if (column + j) % 2 == 0 else "VSS"))
    return placed


def strap_offsets(config):
    # VDD and VSS straps alternate at half the strap pitch, set so that a
    # bump column or row has one strap of each net 1/4 pitch either side.
    power = config["top"]["power"]
    pitch = power["strap_pitch_um"]
    first_bump = power["bump_origin_um"][0]
    vdd = (first_bump - pitch / 4) % pitch
    return vdd, pitch


def source_points(config, placed, die_w, die_h):
    power = config["top"]["power"]
    half_pad = power["bump_pad_um"] / 2
    first, pitch = strap_offsets(config)
    width = power["mesh_width_um"]
    points = {"VDD": [], "VSS": []}
    for bx, by, net in placed:
        start = first if net == "VDD" else first + pitch / 2
        k = math.ceil((bx - half_pad - start) / pitch)
        while start + k * pitch <= bx + half_pad:
            sx = start + k * pitch
            if width / 2 <= sx <= die_w - width / 2:
                for dy in (-half_pad / 2, 0.0, half_pad / 2):
                    points[net].append((sx, by + dy))
            k += 1
    return points


def top_geometry(config, sizes, lane_master):
    kit = config["kit"]
    top = config["top"]
    phy = top["phy"]
    site_w, site_h = kit["site_um"]

    width, height = top["die_um"]
    sites = int(snap_down(width, site_w) / site_w + 0.5)
    rows = int(snap_down(height, site_h) / site_h + 0.5)
    die_w = sites * site_w
    die_h = rows * site_h
    config["top"]["die_um"] = [die_w, die_h]

    lane_size = sizes[lane_master]
    slots, channels, spine_x0, spine_x1 = top_lane_slots(config, lane_size)

    lines = [f"set die_area      {box(0, 0, die_w, die_h)}",
             f"set core_area     {box(0, 0, die_w, die_h)}",
             f"set core_rows     {rows}",
             f"set core_sites    {sites}",
             f"set spine         {box(spine_x0, 0, spine_x1, die_h)}",
             f"set lane_master   {lane_master}",
             "set lane_slots {"]
    for index, x, y, orient in slots:
        lines.append(f"    {{{index} {tcl_number(x):>9} {tcl_number(y):>9} {orient}}}")
    lines.append("}")

    phy_x, phy_y = phy["origin_um"]
    phy_w, phy_h = sizes.get(phy["master"], phy["size_um"])
    keep = phy["keepout_um"]
    lines += [f"set phy_master    {phy['master']}",
              f"set phy_slot      {{{tcl_number(phy_x)} {tcl_number(phy_y)} R0}}",
              f"set macro_halo    {tcl_number(top['lane_halo_um'])}",
              f"set pin_room      {tcl_number(top['pin_room_um'])}",
              "set density_blockages {}",
              "set hard_blockages {",
              f"    {box(max(0, phy_x - keep), max(0, phy_y - keep), phy_x + phy_w + keep, phy_y + phy_h + keep)}"]

    # Rows stop short of both side edges of each lane, where the power grid
    # keeps its straps back too
    room = top["pin_room_um"]
    lane_w, lane_h = lane_size
    for index, x, y, orient in slots:
        lines.append(f"    {box(x - room, y, x, y + lane_h)}")
        lines.append(f"    {box(x + lane_w, y, x + lane_w + room, y + lane_h)}")
    lines += ["}",
              "set routing_obstructions {"]
    for layer in phy["blocked_layers"]:
        lines.append(f"    {{{layer} {box(phy_x, phy_y, phy_x + phy_w, phy_y + phy_h)}}}")
    lines.append("}")
    lines.append("set channels {")
    for y0, y1 in channels:
        lines.append(f"    {{{tcl_number(y0)} {tcl_number(y1)}}}")
    lines.append("}")

    power = top["power"]
    first, pitch = strap_offsets(config)
    lines += [f"set strap_first   {tcl_number(first)}",
              f"set strap_pitch   {tcl_number(pitch)}",
              f"set mesh_width    {tcl_number(power['mesh_width_um'])}",
              f"set m7_width      {tcl_number(power['m7_width_um'])}",
              f"set m7_pitch      {tcl_number(power['m7_pitch_um'])}",
              f"set lane_m7_pitch {tcl_number(power['lane_m7_pitch_um'])}",
              "set grid_loads    {" + " ".join(f"{name} {tcl_number(mw)}" for name, mw in
                                               power["grid_loads_mw"].items()) + "}",
              f"set supply_v      {tcl_number(power['supply_v'])}"]

    report = [f"top die              {die_w:.3f} x {die_h:.3f} um ({rows} rows, {sites} sites)",
              f"lane                 {lane_size[0]:.3f} x {lane_size[1]:.3f} um",
              f"channels             " + ", ".join(f"{y1 - y0:.2f}" for y0, y1 in channels) + " um"]
    return lines, report, die_w, die_h


def source_file(config, placed, die_w, die_h, where):
    points = source_points(config, placed, die_w, die_h)
    out = ["# Generated by floorplan.py from floorplan.toml",
           f"# {sum(1 for b in placed if b[2] == 'VDD')} VDD and "
           f"{sum(1 for b in placed if b[2] == 'VSS')} VSS bumps on a "
           f"{config['top']['power']['bump_pitch_um']:g} um grid {where}, each fed at",
           "# points along every M9 strap of its net under its pad",
           "[power]"]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        out.append(f"sources.{net} = [{entries}]")
    return "\n".join(out) + "\n"


def write_sources(config, path, die_w, die_h, edge_path=None):
    placed = bumps(config)
    where = "over the die and the PHY" if config["top"]["power"]["phy_bumps"] else "outside the PHY"
    Path(path).write_text(source_file(config, placed, die_w, die_h, where))

    # The same grid with no bump over the PHY, which is then fed from its
    # edges alone, for the comparison that the integration notes give.
    if edge_path:
        edge = bumps(config, phy_sites=False)
        Path(edge_path).write_text(source_file(config, edge, die_w, die_h, "outside the PHY"))
    bump_lines = ["set bumps {"]
    for bx, by, net in placed:
        bump_lines.append(f"    {{{tcl_number(bx)} {tcl_number(by)} {net}}}")
    bump_lines.append("}")
    return bump_lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--lane-master", default="sge_lane")
    parser.add_argument("--synth-area", type=float, help="cells and macros of the netlist, um2")
    parser.add_argument("--sources")
    parser.add_argument("--sources-edge")
    parser.add_argument("--report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    sizes = lef_sizes(args.lef)

    if args.level == "lane":
        lines, report = lane_geometry(config, sizes, args.synth_area)
    else:
        lines, report, die_w, die_h = top_geometry(config, sizes, args.lane_master)
        if args.sources:
            lines += write_sources(config, args.sources, die_w, die_h, args.sources_edge)

    level = config[args.level]
    lines += [f"set top_layer     {level['top_layer']}",
              f"set supply_pins   {{{level['supply_pin_layer']}}}"]
    scan = level["scan"]
    domains = scan.get("domains", [scan.get("clock")])
    chains = scan.get("chains", len(domains))
    lines += [f"set scan_enable   {scan['enable']}",
              f"set scan_inputs   {scan['inputs']}",
              f"set scan_outputs  {scan['outputs']}",
              f"set scan_domains  {tcl_list(domains)}",
              f"set scan_chains   {chains}",
              f"set async_ports   {tcl_list(scan.get('async_ports', []))}"]
    kit = config["kit"]
    lines += [f"set tap_cell      {kit['tap_cell']}",
              f"set tap_distance  {tcl_number(kit['tap_distance_um'])}"]
    header = ["# Generated by floorplan.py from floorplan.toml"]
    Path(args.out).write_text("\n".join(header + lines) + "\n")
    if args.report:
        Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
