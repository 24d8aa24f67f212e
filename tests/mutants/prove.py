# ------------------------------------------------------------------
# prove.py    Builds and runs one survivor proof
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

LANE_FILES = ["rtl/sram_2p_256x32.sv", "rtl/divide_by_three.sv", "rtl/window_select.sv",
              "rtl/hit_choice.sv", "rtl/search_lane.sv"]

# ------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------

# expect is PASS for a proof, FAIL for a run that must find a
# counterexample
PROOFS = {
    "count_16": {
        "mutant": "16", "sby": "count_check.sby", "task": "proof", "expect": "PASS",
    },
    "count_16_free": {
        "mutant": "16", "sby": "count_check.sby", "task": "free", "expect": "FAIL",
    },
    "top_invariants": {
        "prep": "top_invariants.tcl", "sby": "top_invariants.sby", "expect": "PASS",
        "files": ["tests/mutants/cell_models.sv", "@design", "tests/mutants/top_invariants.sv"],
    },
    "link_103": {
        "mutant": "103", "prep": "prep.tcl", "sby": "miter.sby", "expect": "PASS",
        "tops": ["link_path", "link_path_mutant"],
        "files": ["tests/mutants/cell_models.sv", "rtl/clock_gate.sv", "rtl/link_rx.sv", "@mutant",
                  "rtl/inner_binner.sv", "tests/mutants/link_path.sv"],
        "miter": ["--qualify", "wr_odd=wr_valid", "--qualify", "wr_address=wr_valid",
                  "--qualify", "wr_data=wr_valid"],
    },
    "lane_103": {
        "prep": "prep.tcl", "sby": "miter.sby", "expect": "PASS",
        "tops": ["search_lane"], "same": True,
        "files": LANE_FILES,
        "miter": ["--gated", "gclk=busy",
                  "--split", "p1_wr_odd=p1_wr_valid", "--split", "p1_wr_address=p1_wr_valid",
                  "--split", "p1_wr_data=p1_wr_valid",
                  "--qualify", "p1_chain_odd=p1_chain_valid", "--qualify", "p1_chain_address=p1_chain_valid",
                  "--qualify", "p1_chain_data=p1_chain_valid",
                  "--qualify", "*.A_ADDR=*.A_MEN", "--qualify", "*.A_DIN=*.A_MEN"],
    },
    "lane_predict_time": {
        "mutant": "predict_time", "prep": "prep.tcl", "sby": "miter.sby", "expect": "PASS",
        "tops": ["search_lane", "search_lane_mutant"],
        "files": LANE_FILES + ["@mutant"],
        "miter": ["--gated", "gclk=busy", "--spacing", "seed_valid"],
    },
    "lane_predict_time_free": {
        "mutant": "predict_time", "prep": "prep.tcl", "sby": "miter.sby", "expect": "FAIL",
        "tops": ["search_lane", "search_lane_mutant"],
        "files": LANE_FILES + ["@mutant"],
        "miter": ["--gated", "gclk=busy"],
    },
    "lane_late_time": {
        "mutant": "late_time", "prep": "prep.tcl", "sby": "miter.sby", "expect": "FAIL",
        "tops": ["search_lane", "search_lane_mutant"],
        "files": LANE_FILES + ["@mutant"],
        "miter": ["--gated", "gclk=busy", "--spacing", "seed_valid"],
    },
}


def run(command, log, cwd, seconds):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", default=str(ROOT))
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()

    spec = PROOFS[args.proof]
    root = pathlib.Path(args.root).resolve()
    work = pathlib.Path(args.out).resolve() / args.proof
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()

    def fail(text):
        print(f"prove: {args.proof} FAIL {text}")
        return 1

    # ------------------------------------------------------------------
    # Mutated copy
    # ------------------------------------------------------------------

    mutant_file = None
    if "mutant" in spec:
        code = run([sys.executable, str(HERE / "mutate.py"), spec["mutant"], "--root", str(root), "--out", str(work)],
                   work / "mutate.log", work, 60)
        print((work / "mutate.log").read_text().strip())
        if code != 0:
            return fail("the mutated copy could not be built")
        mutant_file = next(work.glob("*_mutant.sv"))

    # ------------------------------------------------------------------
    # Modules, cut points and miter
    # ------------------------------------------------------------------

    if "prep" in spec:
        files = []
        for name in spec["files"]:
            if name == "@mutant":
                files.append(str(mutant_file))
            elif name == "@design":
                with open(root / "design.json") as handle:
                    files += [str(root / path) for path in json.load(handle)["files"]]
            else:
                files.append(str(root / name))
        environment = {"PREP_FILES": " ".join(files), "PREP_OUT": "design",
                       "PREP_TOPS": " ".join(spec.get("tops", []))}
        code = run(["env", *[f"{key}={value}" for key, value in environment.items()],
                    "yosys", "-c", str(HERE / spec["prep"])], work / "prep.log", work, 600)
        if code != 0:
            return fail(f"model build ended with {code}, see {work / 'prep.log'}")

    if "miter" in spec:
        tops = spec["tops"] * 2 if spec.get("same") else spec["tops"]
        code = run([sys.executable, str(HERE / "miter.py"), "--json", "design.json", "--original", tops[0],
                    "--mutant", tops[1], "--out", "miter.sv", *spec["miter"]], work / "miter.log", work, 60)
        print((work / "miter.log").read_text().strip())
        if code != 0:
            return fail("the miter could not be built")

    # ------------------------------------------------------------------
    # Proof
    # ------------------------------------------------------------------

    shutil.copy(HERE / spec["sby"], work)
    shutil.copy(HERE / "cell_models.sv", work)
    if spec["sby"] == "count_check.sby":
        shutil.copy(HERE / "count_check.sv", work)
    command = ["sby", "-f", spec["sby"]] + ([spec["task"]] if "task" in spec else [])
    code = run(command, work / "sby.log", work, args.seconds)
    if code is None:
        return fail(f"no verdict within {args.seconds} s")
    text = (work / "sby.log").read_text()
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    verdict = done.group(1) if done else "ERROR"
    seconds = time.time() - start
    sources = {}
    for name, number in sorted(set(re.findall(r"failed assertion .* at (\S+?):(\d+)\.", text))):
        path = work / name if (work / name).is_file() else pathlib.Path(name)
        if path.is_file():
            sources.setdefault(path, path.read_text().splitlines())
            line = sources[path][int(number) - 1].strip()
        else:
            line = "(source not found)"
        print(f"prove: {args.proof} counterexample against {name}:{number} {line}")

    if verdict != spec["expect"]:
        return fail(f"SBY says {verdict}, wanted {spec['expect']} ({seconds:.0f} s, see {work / 'sby.log'})")
    if verdict == "FAIL" and "failed assertion" not in text:
        return fail("SBY failed without a counterexample")
    print(f"prove: {args.proof} {'PASS' if verdict == 'PASS' else 'PASS, counterexample found as wanted'}"
          f" ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
