#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py    Shift test of every scan chain on a netlist
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

TAG = "scan_shift"
HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--odb", required=True, help="stitched database that holds the chain records")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
options = parser.parse_args()

os.makedirs(options.out, exist_ok=True)
gate_sim.need_tools(TAG, "openroad")
gate_sim.need_files(TAG, options.netlist, options.odb)

# ------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------

# The lengths come from the stitching records in the database, not from
# the netlist, so that a broken connection shows in the simulation.
os.environ["SCAN_ODB"] = options.odb
text = gate_sim.run(TAG, ["openroad", "-no_init", "-threads", options.threads, "-exit",
                          os.path.join(HERE, "scan_chains.tcl")],
                    os.path.join(options.out, "chains.log"), 600)
lengths = {}
for line in text.splitlines():
    found = re.match(r"chain (\d) length (\d+) first (\S+)$", line)
    if found:
        lengths[int(found.group(1))] = int(found.group(2))
        print(f"{TAG}: chain {found.group(1)} is {found.group(2)} flops long, first {found.group(3)}")
if sorted(lengths) != list(range(9)):
    gate_sim.fail(TAG, f"read lengths of chains {sorted(lengths)} from {options.odb}, expected 0 to 8")

# ------------------------------------------------------------------
# Chains as the netlist connects them
# ------------------------------------------------------------------

# Each scan_in port is followed through buffers, hold delay cells and
# SCD pins, so that a failed shift can be told apart from a netlist that
# differs from the database. Revision B's ECO puts pairs of inverting
# spare gates (inverter on A, nor2 on A, a21oi on B1) between some flag
# registers and their scan successors, so the trace also passes through
# spare gates on those pins and counts the inversions. A scan input
# reached through an odd count is reported as inverted.
with open(options.netlist) as source:
    text = source.read()
cells = {}
loads = {}
for kind, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (kind, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))
aliases = {}
for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    aliases.setdefault(net, []).append(port)


RELAY_PINS = {"sg13g2_inv_": "A", "sg13g2_nor2_": "A", "sg13g2_a21oi_": "B1"}


def relay_pin(name, kind):
    if not name.lstrip("\\").startswith("spare_"):
        return None
    for prefix, pin in RELAY_PINS.items():
        if kind.startswith(prefix):
            return pin
    return None


def reach(net):
    nets = [(net, 0)]
    seen = {net}
    for current, parity in nets:
        following = [(port, parity) for port in aliases.get(current, [])]
        for name, pin in loads.get(current, []):
            kind, pins = cells[name]
            if kind.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
                following.append((pins["X"], parity))
            elif pin == relay_pin(name, kind) and "Y" in pins:
                following.append((pins["Y"], 1 - parity))
        for candidate in following:
            if candidate[0] not in seen:
                seen.add(candidate[0])
                nets.append(candidate)
    return nets


mismatches = 0
for chain in range(9):
    net = f"scan_in[{chain}]"
    count = 0
    inverted = []
    while count <= 2 * max(lengths.values()):
        nets = reach(net)
        ports = [name for name, parity in nets if name.startswith("scan_out[") and parity == 0]
        flops = [name for current, parity in nets if parity == 0
                 for name, pin in loads.get(current, []) if pin == "SCD"]
        inverted = [name for current, parity in nets if parity == 1
                    for name, pin in loads.get(current, []) if pin == "SCD"]
        if len(flops) != 1 or inverted:
            break
        count += 1
        net = cells[flops[0]][1].get("Q", "")
    if inverted:
        end = f"an inverted scan input on {inverted[0]}, after {net}"
    elif ports:
        end = ports[0]
    else:
        end = f"no port, {len(flops)} scan inputs on {net}"
    if end != f"scan_out[{chain}]" or count != lengths[chain]:
        mismatches += 1
        print(f"{TAG}: FAIL netlist runs scan_in[{chain}] through {count} flops to {end}, "
              f"the database {lengths[chain]} flops to scan_out[{chain}]")
if mismatches == 0:
    print(f"{TAG}: the netlist connects every chain as the database records it")

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

image = gate_sim.compile_bench(TAG, options.out, os.path.join(HERE, "scan_shift_tb.sv"),
                               "scan_shift_tb", options.netlist)
plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
text = gate_sim.run(TAG, ["vvp", "-n", image, *plusargs], os.path.join(options.out, "simulation.log"), 1800)

results = {}
for line in text.splitlines():
    found = re.match(r"chain (\d) length (\d+): (\d+) bits checked, (\d+) wrong$", line)
    if found:
        results[int(found.group(1))] = (int(found.group(3)), int(found.group(4)))
        print(f"{TAG}: {line}")
    elif line.startswith("chain ") or line.startswith("FAIL"):
        print(f"{TAG}: {line}")
if sorted(results) != list(range(9)):
    gate_sim.fail(TAG, f"simulation reported chains {sorted(results)}, expected 0 to 8")
# the bench sends each chain its length plus 64 bits
broken = [chain for chain, (checked, wrong) in results.items()
          if wrong > 0 or checked != lengths[chain] + 64]
if broken:
    gate_sim.fail(TAG, f"chains {broken} do not shift their pattern through on {options.netlist}")
if mismatches:
    gate_sim.fail(TAG, f"{mismatches} chains of {options.netlist} differ from the database")
if "SCAN_SHIFT PASS" not in text:
    gate_sim.fail(TAG, "the bench printed no verdict")
print(f"{TAG}: all 9 chains shift {sum(lengths.values())} flops on {options.netlist}")
