#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# The spare cells that the grid stage listed must stand in the layout as listed: the same master,
# place and orientation, fixed, every input on its cluster's tie net and every output on no net,
# so that a later fix in the metal layers finds them as the integration notes give them.
parser = argparse.ArgumentParser(description="Holds a layout's spare cells to the list that placed them.")
parser.add_argument("spares", help="the list written by the grid stage: instance master x_um y_um orientation")
parser.add_argument("layout", help="DEF of the layout")
args = parser.parse_args()

ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}

listed = {}
with open(args.spares) as text:
    header = text.readline().split()
    if header != ["instance", "master", "x_um", "y_um", "orientation"]:
        sys.exit(f"SPARES FAIL: {args.spares} does not start with the list's header")
    for line in text:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"SPARES FAIL: unreadable line in {args.spares}: {line.strip()}")
        name, master, x, y, orientation = fields
        listed[name] = (master, float(x), float(y), ORIENTATIONS.get(orientation, orientation))
if not listed:
    sys.exit(f"SPARES FAIL: {args.spares} lists no spare cell")

design = open(args.layout).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design)[1])
components = {}
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", design, re.S | re.M)
for name, master, status, x, y, orientation in re.findall(
        r"^\s*- (spare_\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section[1], re.M):
    components[name] = (master, int(x) / units, int(y) / units, orientation, status)

# Pins of the spare cells on nets, by net.
pins_on = defaultdict(list)
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", design, re.S | re.M)
for net, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section[1], re.S | re.M):
    for instance, pin in re.findall(r"\( (spare_\S+) (\S+) \)", body):
        pins_on[instance].append((pin, net))

faults = []
clusters = set()
for name, (master, x, y, orientation) in sorted(listed.items()):
    cluster = name.split("_")[1]
    clusters.add(cluster)
    if name not in components:
        faults.append(f"{name}: missing from the layout")
        continue
    placed_master, placed_x, placed_y, placed_orientation, status = components[name]
    if placed_master != master or abs(placed_x - x) > 0.0005 or abs(placed_y - y) > 0.0005 or placed_orientation != orientation:
        faults.append(f"{name}: {placed_master} at ({placed_x:.3f}, {placed_y:.3f}) {placed_orientation}, "
                      f"listed {master} at ({x:.3f}, {y:.3f}) {orientation}")
    if status not in ("FIRM", "FIXED"):
        faults.append(f"{name}: {status}, not fixed")
    tie_net = f"spare_{cluster}_tie"
    is_tie = master.startswith("TIE")
    for pin, net in pins_on.get(name, []):
        output = pin in ("Y", "H", "L")
        if is_tie and output and net == tie_net:
            continue
        if not is_tie and not output and net == tie_net:
            continue
        faults.append(f"{name}/{pin}: on net {net}")
    connected = {pin for pin, _ in pins_on.get(name, [])}
    if is_tie and not connected & {"H", "L"}:
        faults.append(f"{name}: its output drives no tie net")
extra = sorted(set(components) - set(listed))
for name in extra:
    faults.append(f"{name}: in the layout but not in the list")

for fault in faults[:10]:
    print(fault)
if faults:
    print(f"SPARES FAIL: {len(faults)} faults in {len(listed)} listed spare cells")
    sys.exit(1)
print(f"SPARES PASS: {len(listed)} spare cells in {len(clusters)} clusters, fixed at their listed places, inputs tied, outputs open")
