# ------------------------------------------------------------------
# gating_equiv.py    Unit before and after its bank clock gates
# ------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
MUTANTS = ROOT / "tests" / "mutants"

# the release before the gates
BEFORE = "028f9e6"

UNITS = ["outer_binner", "inner_binner", "seed_issuer", "track_arbiter", "track_output"]

# Enables changed on purpose, each with the verdict that it must get.
# A gate whose bank already holds through its own next-state logic may
# be held open, and any other change must give a counterexample.
EDITS = {
    "send_close": ("track_output", ".enable  (closed_valid | launch),", ".enable  (launch),", "FAIL"),
    "outer_entry": ("outer_binner", "assign entry_load = keep[s] & (count[3:0] == 4'(k));",
                    "assign entry_load = keep[s] & (count[3:0] == 4'(15 - k));", "FAIL"),
    "close_entry": ("track_arbiter", "assign entry_enable = loop_valid & (first_free[k] | hit[k] | ev_close);",
                    "assign entry_enable = loop_valid & (first_free[k] | hit[k]);", "FAIL"),
    "bank_clear": ("inner_binner", ".enable  (bank_write | bank_clear),", ".enable  (bank_write),", "FAIL"),
    "first_pair": ("seed_issuer", "assign write_load = ev_swap | row_valid | column_valid | first_pair_pass;",
                   "assign write_load = ev_swap | row_valid | column_valid;", "FAIL"),
    "read_open": ("outer_binner", ".enable  (stage2_end),", ".enable  (1'b1),", "FAIL"),
    "arbiter_open": ("track_arbiter", "assign entry_enable = loop_valid & (first_free[k] | hit[k] | ev_close);",
                     "assign entry_enable = 1'b1;", "PASS"),
    "occupancy_open": ("inner_binner", ".enable  (bank_write | bank_clear),", ".enable  (1'b1),", "PASS"),
    "write_open": ("seed_issuer", ".enable  (write_load),", ".enable  (1'b1),", "PASS"),
}


def run(command, log, cwd, seconds):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def miter(design, exposed, before, after):
    """Both copies on the same inputs and a free-running clock, scan_en
    low on the gated one, every output and every register of the same
    name compared."""
    ports = {name: design["modules"][name]["ports"] for name in (before, after)}
    old = {n: (p["direction"], len(p["bits"])) for n, p in ports[before].items()}
    new = {n: (p["direction"], len(p["bits"])) for n, p in ports[after].items()}
    if new.pop("scan_en", None) != ("input", 1):
        raise SystemExit(f"equiv: FAIL {after} has no one-bit scan_en input")
    if old != new:
        raise SystemExit(f"equiv: FAIL the port lists differ: {sorted(set(old.items()) ^ set(new.items()))}")

    state = {name: {n: len(p["bits"]) for n, p in exposed["modules"][name]["ports"].items() if n not in ports[name]}
             for name in (before, after)}
    shared = sorted(n for n in state[before] if state[after].get(n) == state[before][n])
    unmatched = sorted(set(state[before]) ^ set(state[after]) | set(state[before]) - set(shared))
    total = sum(state[before][n] for n in shared)

    width = lambda count: f"[{count - 1}:0] " if count > 1 else ""
    inputs = sorted(n for n, (d, _) in old.items() if d == "input" and n != "clk")
    outputs = sorted(n for n, (d, _) in old.items() if d == "output")
    compared = [(n, old[n][1]) for n in outputs] + [(n, state[before][n]) for n in shared]
    local = lambda n: re.sub(r"[^A-Za-z0-9_]", "_", n)
    escaped = lambda n: n if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", n) else f"\\{n} "

    lines = ["module miter ("]
    lines.append(",\n".join(f"    input {width(old[n][1])}in_{n}" for n in inputs))
    lines += [");", ""]
    lines += ["    // one clock phase a step", "    reg clk = 1'b0;", "",
              "    always @($global_clock) begin", "        clk <= !clk;", "    end", ""]
    for copy, module in (("before", before), ("after", after)):
        lines += [f"    wire {width(count)}{copy}_{local(n)};" for n, count in compared]
        connections = ["        .clk(clk)"] + [f"        .{n}(in_{n})" for n in inputs]
        connections += [f"        .{escaped(n)}({copy}_{local(n)})" for n, _ in compared]
        if copy == "after":
            connections.append("        .scan_en(1'b0)")
        lines += [f"    {module} u_{copy} (", ",\n".join(connections), "    );", ""]
    lines.append("    always @* begin")
    lines += [f"        assert (before_{local(n)} == after_{local(n)});" for n, _ in compared]
    lines += ["    end", "", "endmodule", ""]
    return "\n".join(lines), len(inputs), len(outputs), f"{len(shared)} registers ({total} bits) compared", unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", nargs="?", choices=UNITS)
    parser.add_argument("--edit", choices=sorted(EDITS), help="an enable changed on purpose")
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", default=str(ROOT))
    parser.add_argument("--seconds", type=int, default=3600)
    args = parser.parse_args()
    if (args.unit is None) == (args.edit is None):
        parser.error("give a unit or an edit")

    root = pathlib.Path(args.root).resolve()
    expect = "PASS"
    if args.edit:
        args.unit, *_, expect = EDITS[args.edit]
    name = args.edit or args.unit
    work = pathlib.Path(args.out).resolve() / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()

    def fail(text):
        print(f"equiv: {name} FAIL {text}")
        return 1

    # ------------------------------------------------------------------
    # Both versions of the unit
    # ------------------------------------------------------------------

    shown = subprocess.run(["git", "-C", str(root), "show", f"{BEFORE}:rtl/{args.unit}.sv"],
                           capture_output=True, text=True)
    if shown.returncode != 0:
        return fail(f"rtl/{args.unit}.sv of {BEFORE} could not be read: {shown.stderr.strip()}")
    header = f"module {args.unit} "
    if shown.stdout.count(header) != 1:
        return fail(f"module {args.unit} not found once in the release's file")
    (work / "before.sv").write_text(shown.stdout.replace(header, f"module {args.unit}_before "))

    source = root / "rtl" / f"{args.unit}.sv"
    if not source.is_file():
        return fail(f"{source} is missing")
    text = source.read_text()
    if args.edit:
        _, old, new, _ = EDITS[args.edit]
        if text.count(old) != 1:
            return fail(f"the edit {args.edit} does not match {source} once")
        text = text.replace(old, new)
    (work / "after.sv").write_text(text)

    # ------------------------------------------------------------------
    # Model and miter
    # ------------------------------------------------------------------

    files = [str(MUTANTS / "cell_models.sv"), str(root / "rtl" / "clock_gate.sv"),
             str(work / "before.sv"), str(work / "after.sv")]
    environment = {"PREP_FILES": " ".join(files), "PREP_OUT": "design",
                   "PREP_TOPS": f"{args.unit}_before {args.unit}"}
    code = run(["env", *[f"{key}={value}" for key, value in environment.items()],
                "yosys", "-c", str(MUTANTS / "prep.tcl")], work / "prep.log", work, 600)
    if code != 0:
        return fail(f"model build ended with {code}, see {work / 'prep.log'}")

    # Every register becomes an output, so that the induction can
    # assume the two copies' registers equal as well as their outputs.
    code = run(["yosys", "-p", f"read_rtlil design.il; expose -dff {args.unit}_before {args.unit}; "
                "write_rtlil design.il; write_json exposed.json"], work / "expose.log", work, 600)
    if code != 0:
        return fail(f"register ports could not be added, see {work / 'expose.log'}")

    with open(work / "design.json") as handle:
        design = json.load(handle)
    with open(work / "exposed.json") as handle:
        exposed = json.load(handle)
    text, inputs, outputs, registers, unmatched = miter(design, exposed, f"{args.unit}_before", args.unit)
    (work / "miter.sv").write_text(text)
    print(f"equiv: {name}, {inputs} inputs, {outputs} outputs and {registers}")
    latches = [n for n in unmatched if n.endswith("u_cell.enable")]
    others = [n for n in unmatched if n not in latches]
    print(f"equiv: {name} {len(latches)} gate latches in the gated copy only")
    if others:
        print(f"equiv: {name} registers in one copy only: {' '.join(others)}")

    # ------------------------------------------------------------------
    # Proof
    # ------------------------------------------------------------------

    # ABC's dprove finds the corresponding registers of both copies by
    # induction before its own k-step proof, which closes these miters in
    # seconds where pdr alone ran for many minutes.
    shutil.copy(HERE / "gating_equiv.ys", work)
    shutil.copy(MUTANTS / "cell_models.sv", work)
    code = run(["yosys", "-q", "-l", "model.log", "gating_equiv.ys"], work / "model.out", work, 1200)
    if code != 0:
        return fail(f"the AIGER model could not be built, see {work / 'model.log'}")
    code = run(["yosys-abc", "-c", "read_aiger miter.aig; fold; strash; dprove"], work / "abc.log", work,
               args.seconds)
    seconds = time.time() - start
    if code is None:
        return fail(f"no verdict within {args.seconds} s")
    log = (work / "abc.log").read_text()
    if "Networks are equivalent" in log:
        verdict = "PASS"
    elif "networks are not equivalent" in log.lower():
        verdict = "FAIL"
    else:
        verdict = "UNDECIDED"
    with open(work / "miter.ywa") as handle:
        asserts = json.load(handle)["asserts"]
    miter_lines = text.splitlines()
    for output, frame in re.findall(r"Output (\d+) of miter .* was asserted in frame (\d+)", log):
        found = re.search(r"miter\.sv:(\d+)", " ".join(asserts[int(output)])) if int(output) < len(asserts) else None
        shown = miter_lines[int(found.group(1)) - 1].strip() if found else f"output {output}"
        print(f"equiv: {name} counterexample in frame {frame} against {shown}")
    if verdict != expect:
        return fail(f"ABC says {verdict}, wanted {expect} ({seconds:.0f} s, see {work / 'abc.log'})")
    print(f"equiv: {name} {'PASS' if verdict == 'PASS' else 'PASS, counterexample found as wanted'}"
          f" ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
