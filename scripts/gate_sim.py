# ------------------------------------------------------------------
# gate_sim.py    Kit cell models and tool runs for netlist tests
# ------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
SRAM = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
]

# Icarus ends each clock tree and clock gate a few delta cycles after
# the clock port, so a flop behind it would take the new value of a
# flop on the free-running clock. A 100 ps clock-to-Q on every kit flop
# keeps the netlist's edges in order.
CLOCK_TO_Q = "0.1"


def fail(tag, message):
    print(f"{tag}: FAIL {message}", flush=True)
    sys.exit(1)


def need_tools(tag, *tools):
    for tool in tools:
        if shutil.which(tool) is None:
            fail(tag, f"{tool} is not installed")


def need_files(tag, *paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(tag, f"can't read {path}")


def kit_models(tag, out_dir):
    need_files(tag, CELLS, PRIMITIVES, *SRAM)
    with open(CELLS) as source:
        text = source.read()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    delayed = 0
    for index, module in enumerate(modules):
        if re.search(r"\bihp_dff", module):
            module, count = re.subn(r"\bbuf \((Q|Q_N), int_fwire_(IQN?)\);",
                                    rf"buf #({CLOCK_TO_Q}) (\1, int_fwire_\2);", module)
            modules[index] = module
            delayed += count
    if delayed == 0:
        fail(tag, f"no flop output found to delay in {CELLS}")
    path = os.path.join(out_dir, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as target:
        target.write("".join(modules))
    return [PRIMITIVES, path, *SRAM]


def run(tag, command, log_path, seconds):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(tag, f"{command[0]} timed out after {seconds} s, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        print(text[-3000:])
        fail(tag, f"{command[0]} exited with {result.returncode}, see {log_path}")
    return text


def compile_bench(tag, out_dir, bench, top, netlist, seconds=900):
    need_tools(tag, "iverilog", "vvp")
    need_files(tag, bench, netlist)
    image = os.path.join(out_dir, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", top, bench, netlist, *kit_models(tag, out_dir)]
    text = run(tag, command, os.path.join(out_dir, "compile.log"), seconds)
    # the one message allowed is about the kit's specify blocks, which are not simulated
    for line in text.splitlines():
        if line.strip() and "ifnone with an edge-sensitive path" not in line:
            fail(tag, f"compiler said: {line.strip()}")
    return image
