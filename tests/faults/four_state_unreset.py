#!/usr/bin/env python3
# ============================================================================
# four_state_unreset.py  Reset taken off the flop nearest an output
# ============================================================================

import re
import sys
from collections import deque
from pathlib import Path

port, source, target = sys.argv[1:4]
text = Path(source).read_text()

instance = re.compile(r"^ (\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
drivers = {}
for found in instance.finditer(text):
    for pin, net in connection.findall(found.group(2)):
        if pin in ("Y", "QN"):
            drivers[net.strip()] = found

# Breadth first back through the logic cone to the nearest scan flop
queue = deque([port])
seen = {port}
while queue:
    net = queue.popleft()
    found = drivers.get(net)
    if found is None:
        continue
    cell, body = found.group(1), found.group(2)
    if cell.startswith("SDFH"):
        # Its data input becomes its own output, so it keeps its power-on X
        output = re.search(r"\.QN\(([^()]*)\)", body).group(1)
        edited = re.sub(r"\.D\([^()]*\)", lambda _: f".D({output})", body, count=1)
        Path(target).write_text(text[:found.start(2)] + edited + text[found.end(2):])
        print(f"{port}: data input of the flop driving {output.strip()} tied to its own output")
        sys.exit(0)
    for pin, source_net in connection.findall(body):
        source_net = source_net.strip()
        if pin not in ("Y", "QN") and source_net not in seen:
            seen.add(source_net)
            queue.append(source_net)
sys.exit(f"four_state_unreset.py: no scan flop drives {port}")
