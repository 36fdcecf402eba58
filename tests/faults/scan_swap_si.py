#!/usr/bin/env python3
# ============================================================================
# scan_swap_si.py  Scan inputs of two scan flops swapped
# ============================================================================

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()

# The first two scan flops in file order whose scan inputs differ. Each net
# keeps its own text, as an escaped name ends only at its space.
flop = re.compile(r"^ SDFH\w+\s+(?:\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
scan_input = re.compile(r"\.SI\(([^()]*)\)")
picked = []
for found in flop.finditer(text):
    pin = scan_input.search(found.group(1))
    if pin and (not picked or pin.group(1).strip() != picked[0][2].strip()):
        picked.append((found.start(1) + pin.start(1), found.start(1) + pin.end(1), pin.group(1)))
    if len(picked) == 2:
        break
if len(picked) != 2:
    sys.exit(f"scan_swap_si.py: fewer than two scan flops in {source}")

(first_start, first_end, first_net), (second_start, second_end, second_net) = picked
text = (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])
Path(target).write_text(text)
print(f"scan inputs {first_net.strip()} and {second_net.strip()} swapped")
