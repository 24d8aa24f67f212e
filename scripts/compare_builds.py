#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_builds.py    Stage outputs of two builds compared
# ------------------------------------------------------------------
# python3 scripts/compare_builds.py BUILD BUILD|DIGESTS [STAGE ...]
# python3 scripts/compare_builds.py --digests BUILD [STAGE ...]

import hashlib
import os
import sys

STAGES = {
    "synth":     ["synth.v", "synth_stat.rpt", "synth_units.rpt"],
    "floorplan": ["floorplan.odb", "floorplan.v"],
    "pdn":       ["pdn.odb"],
    "place":     ["place_global.odb", "scan_domains.rpt"],
    "repair":    ["place.odb", "place.v"],
    "cts":       ["cts.odb", "cts_tree.rpt", "cts_builder.rpt", "cts_timing.rpt"],
    "groute":    ["groute.odb", "groute_timing.rpt", "groute_clocks.rpt", "groute_spares.rpt"],
    "route":     ["route.odb"],
    "postroute": ["postroute.odb", "postroute_timing.rpt"],
    "final":     ["final.odb", "final.def", "final.v", "final.gds"],
    "views":     ["views/longbill_tf.lef", "views/longbill_tf.v",
                  "views/longbill_tf_func.sdc", "views/longbill_tf_shift.sdc",
                  "views/longbill_tf_slow.lib", "views/longbill_tf_fast.lib", "views/longbill_tf_typ.lib",
                  "views/longbill_tf_slow.spef", "views/longbill_tf_fast.spef", "views/longbill_tf_typ.spef"],
}

# SPEF headers carry the date of writing
VOLATILE = {".spef": (b"*DATE ",)}


def lines(path):
    skip = VOLATILE.get(os.path.splitext(path)[1], ())
    with open(path, "rb") as handle:
        for line in handle:
            if skip and line.startswith(skip):
                continue
            yield line


def digest(path):
    sha = hashlib.sha256()
    if os.path.splitext(path)[1] in VOLATILE:
        for line in lines(path):
            sha.update(line)
    else:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def first_difference(path_a, path_b):
    if path_a.endswith((".odb", ".gds")):
        return "binary"
    for number, (line_a, line_b) in enumerate(zip(lines(path_a), lines(path_b)), 1):
        if line_a != line_b:
            return "line %d: %r against %r" % (number, line_a[:80], line_b[:80])
    return "one file is longer"


def write_digests(build, stages):
    for stage in stages:
        for name in STAGES[stage]:
            path = os.path.join(build, name)
            if not os.path.isfile(path):
                print("compare_builds: FAIL %s is missing" % path, file=sys.stderr)
                return 1
            print("%s %s %s" % (stage, name, digest(path)))
    return 0


# A digest list stands for a build that is no longer on the machine.
def read_digests(path):
    digests = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in STAGES or len(fields[2]) != 64:
                raise ValueError("%s line %d unread: %r" % (path, number, line[:80]))
            digests[fields[1]] = fields[2]
    return digests


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "--digests":
        stages = sys.argv[3:] or list(STAGES)
        if [stage for stage in stages if stage not in STAGES]:
            print("compare_builds: FAIL unknown stage", file=sys.stderr)
            return 1
        return write_digests(sys.argv[2], stages)
    if len(sys.argv) < 3:
        print("usage: compare_builds.py BUILD BUILD|DIGESTS [STAGE ...]")
        return 2
    build_a, build_b = sys.argv[1:3]
    stages = sys.argv[3:] or list(STAGES)
    unknown = [stage for stage in stages if stage not in STAGES]
    if unknown:
        print("compare_builds: FAIL unknown stage %s" % " ".join(unknown))
        return 1

    listed = None
    if os.path.isfile(build_b):
        try:
            listed = read_digests(build_b)
        except ValueError as error:
            print("compare_builds: FAIL %s" % error)
            return 1

    same = differ = missing = 0
    for stage in stages:
        for name in STAGES[stage]:
            path_a = os.path.join(build_a, name)
            if listed is not None:
                absent = [path for path, there in ((path_a, os.path.isfile(path_a)),
                                                   (build_b + ":" + name, name in listed)) if not there]
            else:
                path_b = os.path.join(build_b, name)
                absent = [path for path in (path_a, path_b) if not os.path.isfile(path)]
            if absent:
                print("%-10s %-30s MISSING %s" % (stage, name, " ".join(absent)))
                missing += 1
            elif listed is not None and digest(path_a) == listed[name]:
                print("%-10s %-30s same" % (stage, name))
                same += 1
            elif listed is not None:
                print("%-10s %-30s DIFFERS from the listed digest" % (stage, name))
                differ += 1
            elif digest(path_a) == digest(path_b):
                print("%-10s %-30s same" % (stage, name))
                same += 1
            else:
                print("%-10s %-30s DIFFERS, %s" % (stage, name, first_difference(path_a, path_b)))
                differ += 1

    verdict = "PASS" if differ + missing == 0 else "FAIL"
    print("compare_builds: %s, %d same, %d differ, %d missing" % (verdict, same, differ, missing))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
