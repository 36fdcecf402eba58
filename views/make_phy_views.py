#!/usr/bin/env python3
# ============================================================================
# make_phy_views.py  Black-box LEF and Liberty of the die-to-die PHY
# ============================================================================

import gzip
import math
import os
import re
import sys
import tomllib
from pathlib import Path

HERE      = Path(__file__).resolve().parent
SCRIPT    = "views/make_phy_views.py"
FLOORPLAN = HERE.parent / "flow" / "floorplan.toml"

# ----------------------------------------------------------------------------
# PHY team's figures, at the pins, slow corner
# ----------------------------------------------------------------------------

SETUP_PS           = 300.0
HOLD_PS            = 30.0
CLOCK_TO_OUTPUT_PS = 340.0
INSERTION_PS       = 120.0

# Assumed figures
RESET_RECOVERY_PS  = SETUP_PS
RESET_REMOVAL_PS   = HOLD_PS
INPUT_CAP_FF       = 1.0
CLOCK_CAP_FF       = 2.0
OUTPUT_MAX_CAP_FF  = 46.08
INPUT_MAX_SLEW_PS  = 320.0

# ----------------------------------------------------------------------------
# Corners, named as the kit's Liberty files end
# ----------------------------------------------------------------------------

CORNERS = {
    "ss": {"kit": "SS", "conditions": "PVT_0P63V_100C", "volts": 0.63, "celsius": 100.0},
    "tt": {"kit": "TT", "conditions": "PVT_0P7V_25C", "volts": 0.70, "celsius": 25.0},
    "ff": {"kit": "FF", "conditions": "PVT_0P77V_0C", "volts": 0.77, "celsius": 0.0},
}

# Reference arcs for scaling and for the output drivers
REFERENCE_SLEW_PS  = 20.0
REFERENCE_LOAD_FF  = 11.52
LOADS_FF           = (2.88, 46.08)

# ----------------------------------------------------------------------------
# Geometry (um)
# ----------------------------------------------------------------------------

WIDTH              = 180.0
HEIGHT             = 60.0
PIN_LAYER          = "M5"
PIN_WIDTH          = 0.024
PIN_DEPTH          = 0.240
PIN_PITCH          = 0.144      # three M5 tracks
PIN_FIRST_X        = 10.284     # 214 x 0.048 + 0.012, on an M5 track
M5_PITCH           = 0.048
OBSTRUCTED         = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_ACCESS_LAYERS  = ["M5", "M6", "M7"]


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Signal pins, west to east along the north edge
PINS = (
    [("cfg_clk", "input"), ("cfg_rst_n", "input"), ("cfg_req", "input"), ("cfg_we", "input")]
    + [(name, "input") for name in bus("cfg_addr", 9)]
    + [(name, "input") for name in bus("cfg_wdata", 32)]
    + [("cfg_ack", "output")]
    + [(name, "output") for name in bus("cfg_rdata", 32)]
    + [("rst_n", "input"), ("tx_valid", "input"), ("tx_ready", "output")]
    + [(name, "input") for name in bus("tx_data", 512)]
    + [("clk", "input")]
    + [("rx_valid", "output"), ("rx_sof", "output")]
    + [(name, "output") for name in bus("rx_data", 512)]
)

CLOCKS = {"clk", "cfg_clk"}


# ----------------------------------------------------------------------------
# Kit figures
# ----------------------------------------------------------------------------

def kit_library(group, corner):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    matches = sorted(platform.glob(f"asap7sc7p5t_{group}_RVT_{corner}_nldm_*.lib*"))
    if not matches:
        sys.exit(f"make_phy_views: no {group} library for corner {corner} under {platform}")
    path = matches[-1]
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def table(text, cell, group):
    """The first table of the group inside the cell, as (index_1, index_2, rows)."""
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"make_phy_views: {cell} is missing from the kit's Liberty")
    body = text[start:text.find("cell (", start + 10)]
    found = re.search(group + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);\s*values\s*\((.*?)\);", body, re.S)
    if not found:
        sys.exit(f"make_phy_views: no {group} table in {cell}")
    first = [float(value) for value in found[1].split(",")]
    second = [float(value) for value in found[2].split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", found[3])]
    return first, second, rows


def lookup(first, second, rows, x, y):
    """Bilinear interpolation inside the table."""
    def bracket(axis, value):
        for at in range(len(axis) - 1):
            if axis[at] <= value <= axis[at + 1]:
                return at, (value - axis[at]) / (axis[at + 1] - axis[at])
        sys.exit(f"make_phy_views: {value} lies outside {axis}")

    i, u = bracket(first, x)
    j, v = bracket(second, y)
    low = rows[i][j] * (1 - v) + rows[i][j + 1] * v
    high = rows[i + 1][j] * (1 - v) + rows[i + 1][j + 1] * v
    return low * (1 - u) + high * u


def fastest_flop(corner):
    """The kit's fastest clock to output over every flop and Vt, at the reference slew and the lightest load."""
    delays = []
    for flavour in ("RVT", "LVT", "SLVT"):
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
        matches = sorted(platform.glob(f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_*.lib*"))
        if not matches:
            sys.exit(f"make_phy_views: no {flavour} flop library for corner {corner} under {platform}")
        opener = gzip.open if matches[-1].suffix == ".gz" else open
        with opener(matches[-1], "rt") as handle:
            text = handle.read()
        for cell in re.findall(r"cell \((\w+)\)", text):
            if not re.match(r"(SDF|DFF|ASYNC_DFF)", cell):
                continue
            for group in ("cell_rise", "cell_fall"):
                delays.append(lookup(*table(text, cell, group), REFERENCE_SLEW_PS, LOADS_FF[0]))
    if not delays:
        sys.exit(f"make_phy_views: no flop found for corner {corner}")
    return min(delays)


def earliest_change(corner, scale):
    """Earliest time after the clock pin at which an output may change."""
    return INSERTION_PS * scale + fastest_flop(CORNERS[corner]["kit"])


def early_derate(scales):
    """One early derate on the clock to output arcs that keeps every corner at or below its earliest change."""
    ratios = [earliest_change(name, scale) / (CLOCK_TO_OUTPUT_PS * scale) for name, scale in scales.items()]
    return math.floor(min(ratios) * 100) / 100


def corner_figures():
    """Delay scale against the slow corner, and the output driver's slews, for each corner."""
    clock_to_q = {}
    slews = {}
    for name, corner in CORNERS.items():
        flops = kit_library("SEQ", corner["kit"])
        clock_to_q[name] = lookup(*table(flops, "DFFHQNx2_ASAP7_75t_R", "cell_rise"), REFERENCE_SLEW_PS, REFERENCE_LOAD_FF)
        buffers = kit_library("INVBUF", corner["kit"])
        slews[name] = [lookup(*table(buffers, "BUFx4_ASAP7_75t_R", group), REFERENCE_SLEW_PS, load)
                       for group in ("rise_transition", "fall_transition") for load in LOADS_FF]
    return {name: clock_to_q[name] / clock_to_q["ss"] for name in CORNERS}, slews


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def rect(x1, y1, x2, y2):
    return f"RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"


def placement():
    """The PHY's origin and the top's mesh, from the floorplan settings."""
    with open(FLOORPLAN, "rb") as handle:
        top = tomllib.load(handle)["top"]
    origin = tuple(top["phy"]["origin_um"])
    if tuple(top["phy"]["size_um"]) != (WIDTH, HEIGHT):
        sys.exit(f"make_phy_views: the floorplan gives the PHY {top['phy']['size_um']} um, the views {WIDTH} x {HEIGHT}")
    if abs(origin[0] / M5_PITCH - round(origin[0] / M5_PITCH)) > 1e-6:
        sys.exit(f"make_phy_views: PHY origin x {origin[0]} is no multiple of {M5_PITCH} um, so its pins miss the M5 tracks")
    return origin, top["power"]


def straps(origin, power):
    """{net: [(layer, rect)]}: M9 upright and M8 across, where the top's mesh lies over the body.

    VDD and VSS alternate at half the strap pitch, on both layers at the
    phase that puts a VDD strap a quarter pitch before each bump column, as
    the top's grid places them.
    """
    pitch = power["strap_pitch_um"]
    width = power["mesh_width_um"]
    first_vdd = (power["bump_origin_um"][0] - pitch / 4) % pitch
    shapes = {"VDD": [], "VSS": []}
    for layer, start, length, span in (("M9", origin[0], WIDTH, HEIGHT), ("M8", origin[1], HEIGHT, WIDTH)):
        for net, phase in (("VDD", first_vdd), ("VSS", first_vdd + pitch / 2)):
            centre = (phase - start) % pitch
            while centre + width / 2 <= length:
                if centre - width / 2 >= 0:
                    low = round(centre - width / 2, 3)
                    high = round(low + width, 3)
                    box = rect(low, 0, high, span) if layer == "M9" else rect(0, low, span, high)
                    shapes[net].append((layer, box))
                centre += pitch
    return shapes


def write_lef(path, origin, power):
    lines = [
        f"# Generated by {SCRIPT}; edit the script, not this file.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO d2d_phy",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN d2d_phy 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    last_x = PIN_FIRST_X + (len(PINS) - 1) * PIN_PITCH
    if last_x + PIN_WIDTH / 2 > WIDTH:
        sys.exit("make_phy_views: the signal pins do not fit on the north edge")

    for at, (name, direction) in enumerate(PINS):
        centre = PIN_FIRST_X + at * PIN_PITCH
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {'CLOCK' if name in CLOCKS else 'SIGNAL'} ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        {rect(centre - PIN_WIDTH / 2, HEIGHT - PIN_DEPTH, centre + PIN_WIDTH / 2, HEIGHT)}",
            "    END",
            f"  END {name}",
        ]

    for net, shapes in straps(origin, power).items():
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT"]
        for layer in ("M9", "M8"):
            lines.append(f"      LAYER {layer} ;")
            lines += [f"        {shape}" for shape_layer, shape in shapes if shape_layer == layer]
        lines += ["    END", f"  END {net}"]

    # The pin strip stays open on the pin layer and the two above it, so that
    # each pin is reached from the north and a via can land on it
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        top = HEIGHT - PIN_DEPTH - 0.048 if layer in PIN_ACCESS_LAYERS else HEIGHT
        lines += [f"    LAYER {layer} ;", f"      {rect(0, 0, WIDTH, top)}"]
    lines += ["  END", "END d2d_phy", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def values(number):
    return f'"{number:.1f}, {number:.1f}", "{number:.1f}, {number:.1f}"'


def constraint(kind, related, amount):
    return [
        "      timing () {",
        f"        related_pin : \"{related}\";",
        f"        timing_type : {kind};",
        "        rise_constraint (phy_constraint) {",
        f"          values ({values(amount)});",
        "        }",
        "        fall_constraint (phy_constraint) {",
        f"          values ({values(amount)});",
        "        }",
        "      }",
    ]


def output_arc(related, delay, slews):
    rise = f'"{slews[0]:.1f}, {slews[1]:.1f}"'
    fall = f'"{slews[2]:.1f}, {slews[3]:.1f}"'
    return [
        "      timing () {",
        f"        related_pin : \"{related}\";",
        "        timing_type : rising_edge;",
        "        timing_sense : non_unate;",
        "        cell_rise (phy_delay) {",
        f"          values ({values(delay)});",
        "        }",
        "        cell_fall (phy_delay) {",
        f"          values ({values(delay)});",
        "        }",
        "        rise_transition (phy_slew) {",
        f"          values ({rise});",
        "        }",
        "        fall_transition (phy_slew) {",
        f"          values ({fall});",
        "        }",
        "      }",
    ]


def clock_pin(name, insertion):
    # The insertion stands as clock tree path arcs, which the clock tree builder
    # reads to launch this pin early; the timer skips them, and the clock to
    # output arcs already hold the insertion.
    lines = [
        f"    pin ({name}) {{",
        "      direction : input;",
        "      clock : true;",
        f"      capacitance : {CLOCK_CAP_FF:.2f};",
        f"      max_transition : {INPUT_MAX_SLEW_PS:.1f};",
    ]
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        lines += [
            "      timing () {",
            f"        timing_type : {kind};",
            "        timing_sense : positive_unate;",
            "        cell_rise (scalar) {",
            f"          values (\"{insertion:.1f}\");",
            "        }",
            "        cell_fall (scalar) {",
            f"          values (\"{insertion:.1f}\");",
            "        }",
            "      }",
        ]
    return lines + ["    }"]


def input_group(kind, name, width, related, checks):
    head = [f"    bus ({name}) {{", f"      bus_type : {kind};"] if width else [f"    pin ({name}) {{"]
    lines = head + [
        "      direction : input;",
        f"      capacitance : {INPUT_CAP_FF:.2f};",
        f"      max_transition : {INPUT_MAX_SLEW_PS:.1f};",
    ]
    for check, amount in checks:
        lines += constraint(check, related, amount)
    return lines + ["    }"]


def output_group(kind, name, width, related, delay, slews):
    head = [f"    bus ({name}) {{", f"      bus_type : {kind};"] if width else [f"    pin ({name}) {{"]
    lines = head + [
        "      direction : output;",
        f"      max_capacitance : {OUTPUT_MAX_CAP_FF:.2f};",
    ]
    return lines + output_arc(related, delay, slews) + ["    }"]


def write_liberty(path, corner, scale, slews):
    conditions = CORNERS[corner]
    delay = CLOCK_TO_OUTPUT_PS * scale
    earliest = earliest_change(corner, scale)
    insertion = INSERTION_PS * scale
    data_checks = [("setup_rising", SETUP_PS), ("hold_rising", HOLD_PS)]
    reset_checks = [("recovery_rising", RESET_RECOVERY_PS), ("removal_rising", RESET_REMOVAL_PS)]
    loads = ", ".join(f"{load:.2f}" for load in LOADS_FF)

    lines = [
        f"/* Generated by {SCRIPT}; edit the script, not this file. */",
        f"/* The outputs are valid {delay:.1f} ps after clk and may change from {earliest:.1f} ps,",
        "   the insertion plus the kit's fastest flop. The arcs give the first figure, and the",
        "   engine's constraints derate them to at most the second for hold. */",
        f"library (d2d_phy_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1pW";',
        '  pulling_resistance_unit : "1kohm";',
        "  capacitive_load_unit (1, ff);",
        "  nom_process : 1;",
        f"  nom_temperature : {conditions['celsius']:g};",
        f"  nom_voltage : {conditions['volts']:g};",
        f"  operating_conditions ({conditions['conditions']}) {{",
        "    process : 1;",
        f"    temperature : {conditions['celsius']:g};",
        f"    voltage : {conditions['volts']:g};",
        "  }",
        f"  default_operating_conditions : {conditions['conditions']};",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        "  default_max_transition : 320;",
        "",
        "  lu_table_template (phy_constraint) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        '    index_1 ("5, 320");',
        '    index_2 ("5, 320");',
        "  }",
        "  lu_table_template (phy_delay) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        '    index_1 ("5, 320");',
        f'    index_2 ("{loads}");',
        "  }",
        "  lu_table_template (phy_slew) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{loads}");',
        "  }",
    ]
    for width in (9, 32, 512):
        lines += [
            f"  type (bus{width}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]

    lines += [
        "",
        "  cell (d2d_phy) {",
        f"    area : {WIDTH * HEIGHT:.1f};",
        "    interface_timing : true;",
        "    cell_leakage_power : 0;",
    ]
    lines += clock_pin("clk", insertion)
    lines += clock_pin("cfg_clk", insertion)
    lines += input_group(None, "rst_n", 0, "clk", reset_checks)
    lines += input_group(None, "tx_valid", 0, "clk", data_checks)
    lines += input_group("bus512", "tx_data", 512, "clk", data_checks)
    lines += output_group(None, "tx_ready", 0, "clk", delay, slews)
    lines += output_group(None, "rx_valid", 0, "clk", delay, slews)
    lines += output_group(None, "rx_sof", 0, "clk", delay, slews)
    lines += output_group("bus512", "rx_data", 512, "clk", delay, slews)
    lines += input_group(None, "cfg_rst_n", 0, "cfg_clk", reset_checks)
    lines += input_group(None, "cfg_req", 0, "cfg_clk", data_checks)
    lines += input_group(None, "cfg_we", 0, "cfg_clk", data_checks)
    lines += input_group("bus9", "cfg_addr", 9, "cfg_clk", data_checks)
    lines += input_group("bus32", "cfg_wdata", 32, "cfg_clk", data_checks)
    lines += output_group(None, "cfg_ack", 0, "cfg_clk", delay, slews)
    lines += output_group("bus32", "cfg_rdata", 32, "cfg_clk", delay, slews)
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    scales, slews = corner_figures()
    origin, power = placement()
    write_lef(HERE / "d2d_phy.lef", origin, power)
    for corner in CORNERS:
        write_liberty(HERE / f"d2d_phy_{corner}.lib", corner, scales[corner], slews[corner])
        print(f"{corner}: clock to output {CLOCK_TO_OUTPUT_PS * scales[corner]:.1f} ps, "
              f"earliest change {earliest_change(corner, scales[corner]):.1f} ps, "
              f"insertion {INSERTION_PS * scales[corner]:.1f} ps, scale {scales[corner]:.3f}")
    print(f"early derate on the clock to output arcs: {early_derate(scales):.2f}")


if __name__ == "__main__":
    main()
