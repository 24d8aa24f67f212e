#!/usr/bin/env python3
# ------------------------------------------------------------------
# break_chain.py    Netlist copy with two scan inputs swapped
# ------------------------------------------------------------------

# Deliberate test fault: the first scan flop (in file order) whose Q
# feeds the next flop's SCD directly swaps SCD with that flop. The first
# then loops onto itself, and its chain is one flop short.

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
    sys.exit("break_chain: no flop feeds another flop's SCD directly")

first_match, first = pins[name]
second_match, second = pins[follower]
edits = [(first_match, first["SCD"], second["SCD"]), (second_match, second["SCD"], first["SCD"])]
for match, old, new in sorted(edits, key=lambda edit: -edit[0].start()):
    statement, count = re.subn(r"\.SCD\([^()]*\)", lambda found: f".SCD({new} )", match.group(0))
    if count != 1:
        sys.exit(f"break_chain: can't rewrite SCD of {match.group(1)}")
    text = text[:match.start()] + statement + text[match.end():]

with open(target, "w") as netlist:
    netlist.write(text)
print(f"break_chain: swapped SCD of {name} and {follower}")
