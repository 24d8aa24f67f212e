#!/usr/bin/env python3
# ------------------------------------------------------------------
# break_checks.py    Revision B case checks on wrong plans
# ------------------------------------------------------------------

# Deliberate test faults: each check of the revision B case generator is
# given a plan that the model does not bear out, and must raise.

import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "model"))

import longbill_model as lm  # noqa: E402
import make_cases as mc      # noqa: E402


def must_fail(name, action):
    try:
        action()
    except ValueError as error:
        print(f"break_checks: {name}: caught: {error}")
        return 0
    print(f"break_checks: FAIL {name}: the check passed a wrong plan")
    return 1


def main():
    failures = 0

    # a single track labelled as a close pair, which both revisions keep alike
    first, _ = mc.close_pair_plane1(400, 500, 100)
    lone = [("close pair on plane 1", mc.frame_of([first]), True)]
    failures += must_fail("close pair", lambda: mc.check_close_pairs(lone))

    # the generated case with one drop planned a cycle late and one flag
    # planned at the other value
    mc.REVISION = "B"
    case = mc.case_revision_b()
    plane, cycle = case.planned_drops[0]
    case.planned_drops = [(plane, cycle + 1)]
    failures += must_fail("drop cycle", lambda: mc.check_drops(case))
    failures += must_fail("flag value", lambda: mc.check_flags(case, [(0, 0, 0)]))

    if failures:
        sys.exit(1)
    print("break_checks: every wrong plan was caught")


if __name__ == "__main__":
    main()
