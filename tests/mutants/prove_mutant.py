#!/usr/bin/env python3
"""Prove a mutant of the RTL equal to the RTL, or show that it differs, with the register-pairing proof of the
clock gating."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PROOF = os.path.join(ROOT, "checks", "gating", "gating_proof.py")


def copy_sources(target):
    os.makedirs(target)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(target, "rtl"))
    shutil.copy(os.path.join(ROOT, "design.json"), target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="the mutant as a patch on rtl/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", choices=("equal", "different"), default="equal")
    parser.add_argument("--signal", default="", help="with --expect different, a comparison that must fail")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)

    # SOURCES
    reference = os.path.join(out, "reference")
    design = os.path.join(out, "design")
    copy_sources(reference)
    copy_sources(design)
    with open(args.patch) as handle:
        subprocess.run(["patch", "-s", "-p1", "-d", design], stdin=handle, check=True)

    # PROOF
    log = os.path.join(out, "proof.log")
    with open(log, "w") as handle:
        status = subprocess.run([sys.executable, PROOF, "--reference", reference, "--design", design,
                                 "--out", os.path.join(out, "proof")],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    verdict = lines[-1] if lines else "no output"
    name = os.path.basename(args.patch)
    print(f"MUTANT PROOF {name}: {verdict}")

    # VERDICT
    # The proof exits with 0 when every comparison holds and 1 when one differs; anything else is undecided.
    if args.expect == "equal" and status == 0 and "PASS" in verdict:
        print(f"MUTANT PROOF PASS {name} equals the RTL at the block's ports")
        return 0
    if args.expect == "different" and status == 1 and re.search(re.escape(args.signal), verdict):
        print(f"MUTANT PROOF PASS {name} differs from the RTL, as it must")
        return 0
    print(f"MUTANT PROOF FAIL {name}: expected {args.expect}, see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
