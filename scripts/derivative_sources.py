#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

# The derivative's sources: a copy of the project's sources, with the derivative's own patches on
# top, in which the design's top and the bench top take the derivative's tracker size as their
# default. Sign-off elaborates the top with its default parameters, and the bench may not override
# them, so the size must be the default in both.
parser = argparse.ArgumentParser(description="Writes the derivative's copy of the sources and its design.json.")
parser.add_argument("sources", help="the project's root, which holds rtl, tb, tests/unit and design.json")
parser.add_argument("out", help="folder of the derivative's sources")
parser.add_argument("design", help="design.json to write, with paths from the project's root")
parser.add_argument("--entries", type=int, required=True)
parser.add_argument("--settings", required=True, help="the derivative's flow settings")
parser.add_argument("--patch", action="append", default=[], help="a patch of the derivative, applied in order")
args = parser.parse_args()

if os.path.exists(args.out):
    shutil.rmtree(args.out)
for folder in ["rtl", "tb", "tests/unit"]:
    shutil.copytree(os.path.join(args.sources, folder), os.path.join(args.out, folder))
shutil.copy(os.path.join(args.sources, "design.json"), os.path.join(args.out, "design.json"))

# DERIVATIVE PATCHES
for patch in args.patch:
    with open(patch) as text:
        result = subprocess.run(["patch", "-d", args.out, "-p1", "--no-backup-if-mismatch", "--quiet"],
                                stdin=text, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"derivative_sources: {patch} does not apply: {result.stdout}{result.stderr}")

# TRACKER SIZE
for name in ["rtl/kyoton_spa.sv", "tb/kyoton_spa_tb.sv"]:
    path = os.path.join(args.out, name)
    text = open(path).read()
    text, count = re.subn(r"(parameter int TRACKER_ENTRIES = )\d+", rf"\g<1>{args.entries}", text)
    if count != 1:
        sys.exit(f"derivative_sources: {count} defaults of TRACKER_ENTRIES in {name}, not one")
    open(path, "w").write(text)

# DESIGN FILE
# design.json names its files from the copy's root, and sign-off reads it from the project's root.
design = json.load(open(os.path.join(args.out, "design.json")))


def moved(path):
    copied = os.path.join(args.out, path)
    if not os.path.exists(copied):
        sys.exit(f"derivative_sources: {path} is not in {args.out}")
    return copied


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["config"] = args.settings
with open(args.design, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"{args.out}: TRACKER_ENTRIES {args.entries}, {len(args.patch)} derivative patches")
