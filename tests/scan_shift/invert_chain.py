#!/usr/bin/env python3
# ------------------------------------------------------------------
# invert_chain.py    Netlist copy with one spare inverter in a chain
# ------------------------------------------------------------------

# Deliberate test fault: the first scan flop (in file order) whose Q
# feeds the next flop's SCD directly drives it through a free spare
# inverter instead, so that its chain shifts inverted data from there.

import re
import sys

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

flop = re.compile(r"sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
pins = {}
for match in flop.finditer(text):
    connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))}
    pins[match.group(1)] = (match, connections)

by_serial = {connections.get("SCD"): name for name, (match, connections) in pins.items()}
for name, (match, connections) in pins.items():
    follower = by_serial.get(connections.get("Q"))
    if follower is not None and follower != name:
        break
else:
    sys.exit("invert_chain: no flop feeds another flop's SCD directly")

spare = re.search(r"sg13g2_inv_1\s+(spare_\w+)\s*\(\s*\.A\(([^()]*)\)\s*\);", text)
if spare is None:
    sys.exit("invert_chain: no free spare inverter")

follower_match, follower_pins = pins[follower]
source_net = follower_pins["SCD"]
inverted_net = "scan_inverted_test_net"
edits = [
    (follower_match.start(), follower_match.end(),
     re.sub(r"\.SCD\([^()]*\)", f".SCD({inverted_net})", follower_match.group(0))),
    (spare.start(), spare.end(), f"sg13g2_inv_1 {spare.group(1)} (.A({source_net} ), .Y({inverted_net}));"),
]
for start, end, statement in sorted(edits, key=lambda edit: -edit[0]):
    text = text[:start] + statement + text[end:]

declaration = re.search(r"^\s*wire\s", text, re.M)
if declaration is None:
    sys.exit("invert_chain: no wire declaration to add the new net beside")
text = text[:declaration.start()] + f" wire {inverted_net};\n" + text[declaration.start():]

with open(target, "w") as netlist:
    netlist.write(text)
print(f"invert_chain: {spare.group(1)} put between {name} and {follower}")
