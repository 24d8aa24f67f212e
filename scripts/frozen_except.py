#!/usr/bin/env python3
# ------------------------------------------------------------------
# frozen_except.py    Frozen exceptions against reclocked spare flops
# ------------------------------------------------------------------

# python3 scripts/frozen_except.py CONFIG REVA_NETLIST REVB_NETLIST
# Passes only when the except list of the configuration's [frozen]
# table names exactly the spare flip-flops whose clock pin is on another
# net in revision B than in revision A, each by its instance name.

import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from revb_flags import Failure, read_netlist  # noqa: E402

SPARE_FLOP = re.compile(r"^spare_\d+_sdfrbpq_1$")


def spare_clocks(path):
    cells = read_netlist(path)
    clocks = {}
    for name, (master, pins) in cells.items():
        if SPARE_FLOP.match(name):
            if master != "sg13g2_sdfrbpq_1":
                raise Failure(f"{path}: {name} is a {master}")
            clocks[name] = pins.get("CLK", "")
    if not clocks:
        raise Failure(f"{path}: no spare flip-flops")
    return clocks


def excepted(config):
    try:
        with open(config, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"can't read {config}: {error}")
    frozen = table.get("frozen")
    if frozen is None:
        raise Failure(f"{config} has no [frozen] table")
    return frozen.get("except", [])


def main():
    if len(sys.argv) != 4:
        raise Failure("usage: frozen_except.py CONFIG REVA_NETLIST REVB_NETLIST")
    config, reva, revb = sys.argv[1:]

    before = spare_clocks(reva)
    after = spare_clocks(revb)
    if set(before) != set(after):
        gone = sorted(set(before) - set(after))
        new = sorted(set(after) - set(before))
        raise Failure(f"spare flip-flops differ, missing in B {gone[:5]}, added in B {new[:5]}")

    moved = {name for name in before if before[name] != after[name]}
    entries = excepted(config)
    faults = []
    for entry in entries:
        if "*" in entry:
            matched = [name for name in before if re.fullmatch(re.escape(entry).replace(r"\*", ".*"), name)]
            faults.append(f"except entry {entry} is a pattern and covers {len(matched)} spare flip-flops")
        elif entry not in moved:
            faults.append(f"except entry {entry} is not a spare flip-flop with a new clock net")
    for name in sorted(moved - set(entries)):
        faults.append(f"{name} moved from clock net {before[name]} to {after[name]} but is not excepted")

    print(f"frozen_except: {len(before)} spare flip-flops compared, {len(moved)} on a new clock net, "
          f"{len(entries)} except entries")
    for name in sorted(moved):
        print(f"frozen_except:   {name:24} {before[name]:>20} -> {after[name] or '(none)'}")
    for fault in faults:
        print(f"frozen_except: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("frozen_except: PASS the except list names exactly the reclocked spare flip-flops")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"frozen_except: FAIL {error}")
        sys.exit(1)
