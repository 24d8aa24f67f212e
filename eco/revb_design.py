#!/usr/bin/env python3
# ------------------------------------------------------------------
# revb_design.py    Revision B design description from design.json
# ------------------------------------------------------------------

import argparse
import json
import os
import sys

# bench runs of revision B, in place of revision A's
CASES      = "tests/cases/revb"
EXTRA_RUNS = ["+test=revision_b"]


def main():
    parser = argparse.ArgumentParser(description="Writes revision B's design description")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            sys.exit(f"revb_design: FAIL {name} is not under rtl/")
        patched = os.path.join(args.rtl, name[len("rtl/"):])
        if not os.path.isfile(patched):
            sys.exit(f"revb_design: FAIL no patched copy {patched}")
        files.append(patched)
    design["files"] = files

    bench = design["bench"]
    if not os.path.isdir(CASES):
        sys.exit(f"revb_design: FAIL no case folder {CASES}")
    runs = bench["plusargs"] + EXTRA_RUNS
    bench["plusargs"] = [f"{run} +cases={CASES}" for run in runs]
    bench["data"] = [CASES]
    for run in runs:
        test = run.split("=", 1)[1]
        if not os.path.isdir(os.path.join(CASES, test)):
            sys.exit(f"revb_design: FAIL no case {test} in {CASES}")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"revb_design: {args.out}, {len(files)} files, {len(runs)} bench runs")


if __name__ == "__main__":
    main()
