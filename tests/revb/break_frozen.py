#!/usr/bin/env python3
# ------------------------------------------------------------------
# break_frozen.py    Bad inputs for the frozen except check
# ------------------------------------------------------------------

# python3 tests/revb/break_frozen.py CONFIG REVB_NETLIST FOLDER
# Writes wide.toml, the configuration with its except list widened to
# every spare flip-flop, and moved.v, revision B's netlist with the
# clock pin of one spare flip-flop that the ECO leaves alone moved onto
# the clock net of a reclocked one.

import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "..", "scripts"))

import revb_flags as rf  # noqa: E402
from break_flags import escaped, rewire  # noqa: E402
from frozen_except import SPARE_FLOP, excepted  # noqa: E402


def main():
    config, source, folder = sys.argv[1:4]
    os.makedirs(folder, exist_ok=True)

    entries = excepted(config)
    if not entries or any("*" in entry for entry in entries):
        raise rf.Failure(f"{config}: the except list names no single spare flip-flop")
    text = open(config).read()
    wide, count = re.subn(r"^except\s*=.*?\]", 'except = ["spare_*_sdfrbpq_1"]', text, flags=re.M | re.S)
    if count != 1:
        raise rf.Failure(f"{config}: no except line")
    with open(os.path.join(folder, "wide.toml"), "w") as target:
        target.write(wide)

    netlist = rf.read_netlist(source)
    reclocked = entries[0]
    clock = netlist[reclocked][1]["CLK"]
    unused = sorted(name for name, (master, pins) in netlist.items()
                    if SPARE_FLOP.match(name) and name not in entries and pins.get("CLK") != clock)[0]
    with open(os.path.join(folder, "moved.v"), "w") as target:
        target.write(rewire(open(source).read(), unused, "CLK", escaped(clock)))
    print(f"break_frozen: except list widened, {unused} moved onto {clock}, the clock of {reclocked}")


if __name__ == "__main__":
    try:
        main()
    except rf.Failure as failure:
        print(f"break_frozen: FAIL {failure}")
        sys.exit(1)
