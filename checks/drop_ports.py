#!/usr/bin/env python3
# ============================================================================
# drop_ports.py  Output ports of a netlist copy turned into wires
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.compile(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", re.S | re.M)
    found = header.search(text)
    if not found:
        sys.exit(f"drop_ports.py: no module {args.top} in {args.netlist}")
    end = text.find("\nendmodule", found.end())
    if end < 0:
        sys.exit(f"drop_ports.py: module {args.top} has no end")

    ports = [name.strip() for name in found.group(1).split(",")]
    body = text[found.end():end]
    for port in args.port:
        if ports.count(port) != 1:
            sys.exit(f"drop_ports.py: {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            sys.exit(f"drop_ports.py: no single output declaration of {port} in {args.top}")

    header_text = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    Path(args.out).write_text(text[:found.start()] + header_text + body + text[end:])


if __name__ == "__main__":
    main()
