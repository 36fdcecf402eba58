#!/usr/bin/env python3
# ============================================================================
# scan_trace.py  Scan chains traced through a stitched netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

BUFFERS = ("BUF", "HB", "assign")
INVERTERS = ("INV", "CKINV")
SCAN_FLOPS = ("SDFH",)


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_connections(text, where):
    """Pin connections of an instance as a pin to expression map."""
    pins = {}
    position = 0
    length = len(text)
    while position < length:
        while position < length and (text[position].isspace() or text[position] == ","):
            position += 1
        if position >= length:
            break
        found = re.compile(r"\.(\w+)\s*\(").match(text, position)
        if not found:
            raise NetlistError(f"{where}: cannot read the connection at '{text[position:position + 60]}'")
        pin = found.group(1)
        position = found.end()
        depth = 1
        start = position
        while depth:
            if position >= length:
                raise NetlistError(f"{where}: connection of {pin} is not closed")
            char = text[position]
            if char == "\\":
                while position < length and not text[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        pins[pin] = text[start:position - 1].strip()
    return pins


def bits_of(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"cannot read the concatenation {expression[:60]}")
        return [unescape(part) for part in expression[1:-1].split(",")]
    return [unescape(expression)]


def read_netlist(path, top):
    """Ports and instances of one module of a flat netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")

    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise NetlistError(f"{path}: no module {top}")
    end = text.find("\nendmodule", header.end())
    if end < 0:
        raise NetlistError(f"{path}: module {top} has no end")

    ports = {}
    instances = {}
    declaration = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", re.S)
    instance = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    alias = re.compile(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$", re.S)

    for number, statement in enumerate(text[header.end():end].split(";")):
        statement = statement.strip()
        if not statement:
            continue
        found = declaration.match(statement)
        if found:
            kind, high, low, name = found.groups()
            if kind in ("input", "output", "inout"):
                name = unescape(name)
                if high is None:
                    ports[name] = kind
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{index}]"] = kind
            continue
        found = alias.match(statement)
        if found:
            target, source = (unescape(name) for name in found.groups())
            instances[f"assign {target}"] = ("assign", {"A": source, "Y": target})
            continue
        found = instance.match(statement)
        if not found:
            raise NetlistError(f"{path}: cannot read statement {number}: '{statement[:80]}'")
        cell, name, body = found.groups()
        instances[unescape(name)] = (cell, split_connections(body, f"{path}, {unescape(name)}"))
    return ports, instances


def read_outputs(model_files):
    """Output pins of each cell, from the kit's simulation models."""
    outputs = {}
    module = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
    for path in model_files:
        for found in module.finditer(Path(path).read_text()):
            pins = set()
            for line in re.findall(r"^\s*output\s+([^;]*);", found.group(3), re.M):
                pins.update(name.strip() for name in re.sub(r"\[[^\]]*\]", "", line).split(",") if name.strip())
            outputs[found.group(1)] = pins
    return outputs


# ============================================================================
# Drivers and chains
# ============================================================================

def drivers_of(instances, outputs, level_ports):
    """Driver of every net, as (instance, pin, bit)."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        output_pins = outputs.get(cell)
        if output_pins is None:
            output_pins = level_ports.get(cell)
            if output_pins is None:
                continue
        for pin, expression in pins.items():
            if pin not in output_pins:
                continue
            bits = bits_of(expression)
            for position, net in enumerate(bits):
                bit = len(bits) - 1 - position
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin, bit)
    return drivers


def trace(netlist, output_port, sub_chains):
    """Walk back from a scan output to its input: flops from input to output,
    inversions, and the input port reached."""
    ports, instances, drivers = netlist
    net = output_port
    flops = []
    inversions = 0
    seen = set()
    while True:
        if ports.get(net) == "input":
            flops.reverse()
            return flops, inversions, net
        if net in seen:
            raise NetlistError(f"{output_port}: the chain loops at net {net}")
        seen.add(net)
        if net not in drivers:
            raise NetlistError(f"{output_port}: net {net} has no driver")
        name, pin, bit = drivers[net]
        cell, pins = instances[name]
        if cell.startswith(BUFFERS):
            net = bits_of(pins["A"])[0]
        elif cell.startswith(INVERTERS):
            inversions += 1
            net = bits_of(pins["A"])[0]
        elif cell.startswith(SCAN_FLOPS) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = bits_of(pins["SI"])[0]
        elif cell in sub_chains and pin == "scan_out":
            chain = sub_chains[cell][bit]
            flops.extend(f"{name}/{flop}" for flop in reversed(chain["flops"]))
            inversions += chain["inversions"]
            bits = bits_of(pins["scan_in"])
            net = bits[len(bits) - 1 - bit]
        else:
            raise NetlistError(f"{output_port}: the chain passes through {cell} {name} pin {pin}")


# ============================================================================
# Chain list of the flow
# ============================================================================

def read_chain_list(path):
    """Chains written by the stitching stage: input, length, first and last flop."""
    line_format = re.compile(r"^(\w+)\[(\d+)\]\s+(\w+)\s+(\d+) flops\s+[\d.]+ um\s+(\S+) \.\. (\S+)\s*$")
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        found = line_format.match(line)
        if not found:
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
        port, index, clock, length, first, last = found.groups()
        chains[f"{port}[{index}]"] = {
            "clock": clock,
            "length": int(length),
            "first": first.replace("\\", ""),
            "last": last.replace("\\", ""),
        }
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


def load(path, top, outputs, level_ports):
    ports, instances = read_netlist(path, top)
    return ports, instances, drivers_of(instances, outputs, level_ports)


def output_for(input_port):
    base, index = re.match(r"(\w+)\[(\d+)\]", input_port).groups()
    return f"{base.replace('_in', '_out')}[{index}]"


def check_chains(netlist, chain_list, sub_chains, label, lines):
    """Trace each listed chain and compare it with the list."""
    traced = {}
    failures = 0
    for input_port, listed in chain_list.items():
        flops, inversions, start = trace(netlist, output_for(input_port), sub_chains)
        problems = []
        if start != input_port:
            problems.append(f"starts at {start}")
        if len(flops) != listed["length"]:
            problems.append(f"{len(flops)} flops against {listed['length']} listed")
        if flops and (flops[0] != listed["first"] or flops[-1] != listed["last"]):
            problems.append(f"ends {flops[0]} .. {flops[-1]} against the list's")
        traced[input_port] = {"flops": flops, "inversions": inversions, "length": listed["length"]}
        failures += bool(problems)
        lines.append(f"{'FAIL' if problems else 'PASS'}  {label}{input_port:<16} {len(flops):6d} flops  "
                     f"invert {inversions % 2}  {'; '.join(problems)}".rstrip())
    return traced, failures


def plusarg_name(input_port):
    base, index = re.match(r"(\w+)\[(\d+)\]", input_port).groups()
    return f"{base}{index}"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="cell simulation models")
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--lane-chains", required=True, help="lane chain list")
    parser.add_argument("--top", help="top netlist, lanes as sge_lane instances")
    parser.add_argument("--top-chains", help="top chain list")
    parser.add_argument("--args", required=True, help="plusargs written for the testbench")
    args = parser.parse_args()
    if bool(args.top) != bool(args.top_chains):
        parser.error("--top and --top-chains go together")

    lines = []
    failures = 0
    plusargs = []
    try:
        outputs = read_outputs(args.models)
        if not outputs:
            raise NetlistError("no cell models read")
        outputs["assign"] = {"Y"}

        lane_ports, lane_instances = read_netlist(args.lane, "sge_lane")
        lane_netlist = (lane_ports, lane_instances, drivers_of(lane_instances, outputs, {}))
        lane_list = read_chain_list(args.lane_chains)
        lane_traced, count = check_chains(lane_netlist, lane_list, {}, "sge_lane ", lines)
        failures += count

        if args.top:
            lane_outputs = {"sge_lane": {unescape(name).split("[")[0] for name, kind in lane_ports.items()
                                         if kind == "output"}}
            sub_chains = {"sge_lane": {int(re.search(r"\[(\d+)\]", port).group(1)): chain
                                       for port, chain in lane_traced.items()}}
            top_netlist = load(args.top, "sge_top", outputs, lane_outputs)
            top_list = read_chain_list(args.top_chains)

            # Lane k drives scan_lane_in[4k] to [4k+3], through its own chains
            lanes = [name for name, (cell, _) in top_netlist[1].items() if cell == "sge_lane"]
            lane_inputs = {}
            for lane in range(len(lanes)):
                for chain in range(len(lane_list)):
                    listed = dict(lane_list[f"scan_in[{chain}]"])
                    listed["first"] = f"g_lane[{lane}].u_lane/{listed['first']}"
                    listed["last"] = f"g_lane[{lane}].u_lane/{listed['last']}"
                    lane_inputs[f"scan_lane_in[{len(lane_list) * lane + chain}]"] = listed
            top_traced, count = check_chains(top_netlist, lane_inputs, sub_chains, "sge_top  ", lines)
            failures += count
            traced, count = check_chains(top_netlist, top_list, sub_chains, "sge_top  ", lines)
            failures += count
            top_traced.update(traced)
            chosen = top_traced
        else:
            chosen = lane_traced

        for port, chain in chosen.items():
            plusargs.append(f"+{plusarg_name(port)}_length={chain['length']} "
                            f"+{plusarg_name(port)}_invert={chain['inversions'] % 2}")
    except (NetlistError, KeyError, IndexError, AttributeError, ValueError) as error:
        if lines:
            print("\n".join(lines))
        print(f"error: {error}")
        sys.exit(2)

    print("\n".join(lines))
    print(f"{len(lines) - failures} chains pass, {failures} fail")
    if failures:
        sys.exit(1)
    Path(args.args).write_text("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
