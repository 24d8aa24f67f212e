#!/usr/bin/env python3
# ------------------------------------------------------------------
# break_reset.py    Netlist copy with one control flop unreset
# ------------------------------------------------------------------

# Deliberate test fault: bit 3 of the frame timer's marker spacing
# counter gets its RESET_B tied high, so it starts at X and the counter
# never leaves X.

import re
import sys

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

flop = re.compile(r"sg13g2_\w*df\w+\s+\\u_frame_timer\.since_mark\[3\]\S*\s*\((.*?)\);", re.S)
match = flop.search(text)
if match is None:
    sys.exit("break_reset: no flop u_frame_timer.since_mark[3] in the netlist")
statement, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", match.group(0))
if count != 1:
    sys.exit("break_reset: the flop has no RESET_B connection")
text = text[:match.start()] + statement + text[match.end():]

with open(target, "w") as netlist:
    netlist.write(text)
print(f"break_reset: RESET_B of {match.group(0).split()[1]} tied high")
