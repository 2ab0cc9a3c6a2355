#!/usr/bin/env python3
import argparse
import json
import os

# The patched copy's design.json names its files from the copy's root; sign-off reads it from the
# project's root, so every source, bench file and the model get the copy's folder in front.
parser = argparse.ArgumentParser(description="Writes the patched design's design.json with paths from the project's root.")
parser.add_argument("design")
parser.add_argument("folder")
parser.add_argument("out")
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    copied = os.path.join(args.folder, path)
    if not os.path.exists(copied):
        raise SystemExit(f"eco_design: {path} is not in {args.folder}")
    return copied


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
