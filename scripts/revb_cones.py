#!/usr/bin/env python3
# ------------------------------------------------------------------
# revb_cones.py    Close-pair share cones of a netlist
# ------------------------------------------------------------------

# python3 scripts/revb_cones.py NETLIST
# The cone of each share net is evaluated from its four match nets,
# which are taken as free inputs, so the check holds for any compare.

import itertools
import re
import sys

FUNCTIONS = {
    "inv": lambda p: not p["A"],
    "buf": lambda p: p["A"],
    "nand2": lambda p: not (p["A"] and p["B"]),
    "nor2": lambda p: not (p["A"] or p["B"]),
    "and2": lambda p: p["A"] and p["B"],
    "or2": lambda p: p["A"] or p["B"],
    "a21oi": lambda p: not ((p["A1"] and p["A2"]) or p["B1"]),
    "o21ai": lambda p: not ((p["A1"] or p["A2"]) and p["B1"]),
    "nor2b": lambda p: not (p["A"] or not p["B_N"]),
    "nand2b": lambda p: not (not p["A_N"] and p["B"]),
    "tielo": lambda p: False,
    "tiehi": lambda p: True,
}
OUTPUTS = {"Y", "X", "Q", "L_LO", "L_HI", "GCLK"}
DEPTH = 12


def fail(message):
    print(f"revb_cones: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            pins[pin.group(1)] = (pin.group(2) or "").strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def main():
    if len(sys.argv) != 2:
        fail("usage: revb_cones.py NETLIST")
    cells = read_netlist(sys.argv[1])

    drivers = {}
    readers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                readers.setdefault(net, []).append((name, pin))

    def value(net, leaves, depth):
        if net in leaves:
            return leaves[net]
        if depth > DEPTH:
            fail(f"cone of {net} deeper than {DEPTH} cells")
        if net not in drivers:
            fail(f"net {net} has no driver inside the cone")
        name, pin = drivers[net]
        master, pins = cells[name]
        function = re.sub(r"^sg13g2_(\w+?)(_\d+)?$", r"\1", master)
        if function not in FUNCTIONS:
            fail(f"{name} is a {master}, which the evaluator does not model")
        inputs = {p: value(n, leaves, depth + 1) for p, n in pins.items() if p not in OUTPUTS and n}
        return FUNCTIONS[function](inputs)

    sites = [(str(entry), [f"u_arbiter.match{plane}[{entry}]" for plane in range(4)],
              f"u_arbiter.share[{entry}]") for entry in range(16)]
    sites.append(("prior", [f"u_arbiter.prior_match{plane}" for plane in range(4)], "u_arbiter.prior_share"))

    misses = 0
    for label, matches, share in sites:
        for net in matches + [share]:
            if net not in drivers:
                fail(f"net {net} not found")
        wrong = []
        for bits in itertools.product((False, True), repeat=4):
            m0, m1, m2, m3 = bits
            expected = m0 or m3 or (m1 and m2)
            if value(share, dict(zip(matches, bits)), 0) != expected:
                wrong.append("".join("1" if bit else "0" for bit in bits))

        # the block register reads the share inverter's input
        name, _ = drivers[share]
        master, pins = cells[name]
        if not re.match(r"sg13g2_inv_\d+$", master):
            fail(f"{share} is driven by {master}, expected an inverter")
        no_share = pins["A"]
        blocks = [reader for reader in readers.get(no_share, [])
                  if re.match(r"sg13g2_a21oi_\d+$", cells[reader[0]][0])]
        if len(blocks) != 1 or blocks[0][1] != "B1":
            fail(f"entry {label}: no single block a21oi on {no_share}")

        if wrong:
            misses += 1
            print(f"revb_cones: entry {label:5s} differs for match0..3 = {' '.join(wrong)}")
        else:
            print(f"revb_cones: entry {label:5s} share = match0 | match3 | match1 & match2")

    if misses:
        fail(f"{misses} of {len(sites)} share cones differ from the close-pair rule")
    print(f"revb_cones: all {len(sites)} share cones follow the close-pair rule")


if __name__ == "__main__":
    main()
