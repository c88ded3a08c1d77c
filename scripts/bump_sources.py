"""Supply source points for sign-off's drop analysis at the top.

Each rail is fed at bumps of PAD um on a PITCH um grid, the two rails offset
by half a pitch in both directions, and the whole array centred on the die.
A bump feeds the rail's top-layer straps where they run under its pad, at
points STEP um apart along each strap's centre line.

Run with openroad -python: bump_sources.py --odb TOP.odb --out FILE.toml
"""

import argparse
import math
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--layer", default="M9")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--step", type=float, default=2.0)
parser.add_argument("--rails", default="VDD,VSS")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.xMax() / unit
die_height = die.yMax() / unit

# bump array
# Both rails together span (n - 1) pitches plus half a pitch in each
# direction, with every pad inside the die.
half_pad = args.pad / 2
rails = args.rails.split(",")


def count(extent):
    return int(math.floor((extent - args.pad - args.pitch / 2) / args.pitch)) + 1


columns = count(die_width)
rows = count(die_height)
span_x = (columns - 1) * args.pitch + args.pitch / 2
span_y = (rows - 1) * args.pitch + args.pitch / 2
origin_x = (die_width - span_x) / 2
origin_y = (die_height - span_y) / 2
if columns < 1 or rows < 1 or origin_x < half_pad or origin_y < half_pad:
    sys.exit("bump_sources: no bump array fits the die")

# straps of each rail on the layer
straps = {rail: [] for rail in rails}
for net in block.getNets():
    if net.getName() not in straps:
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if box.isVia() or layer is None or layer.getName() != args.layer:
                continue
            straps[net.getName()].append(
                (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit))
for rail in rails:
    if not straps[rail]:
        sys.exit(f"bump_sources: {rail} has no straps on {args.layer}")

# alignment to the straps
# A pad over the gap between two straps feeds one of them where a pad over a
# strap's edge feeds two. Centred on the die, each VDD pad covered two M9
# straps and each VSS pad one, and VSS dropped 2.98% against VDD's 2.4%
# ("Top: detailed route, final stage and sign-off, run 1"). The array is
# therefore moved from the centre by the smallest step (0.1 um, within half
# a pitch, each pad staying inside the die) at which the fewest straps under
# any pad of any rail is the largest.


def covered(rail, centre_x, centre_y):
    pad = (centre_x - half_pad, centre_y - half_pad, centre_x + half_pad, centre_y + half_pad)
    boxes = []
    for x0, y0, x1, y1 in straps[rail]:
        left, bottom = max(x0, pad[0]), max(y0, pad[1])
        right, top = min(x1, pad[2]), min(y1, pad[3])
        if left < right and bottom < top:
            boxes.append((x0, y0, x1, y1, left, bottom, right, top))
    return boxes


def pad_centres(index, shift_x, shift_y):
    offset = index * args.pitch / 2
    for column in range(columns):
        for row in range(rows):
            yield (origin_x + shift_x + offset + column * args.pitch,
                   origin_y + shift_y + offset + row * args.pitch)


def fewest(shift_x, shift_y):
    least = None
    for index, rail in enumerate(rails):
        for centre_x, centre_y in pad_centres(index, shift_x, shift_y):
            if not (half_pad <= centre_x <= die_width - half_pad
                    and half_pad <= centre_y <= die_height - half_pad):
                return -1
            found = len(covered(rail, centre_x, centre_y))
            least = found if least is None else min(least, found)
    return least


steps = [k / 10 for k in range(0, int(args.pitch / 2 * 10) + 1)]
shifts = sorted({s for k in steps for s in (k, -k)}, key=lambda s: (abs(s), s))
shift_x = max(shifts, key=lambda s: (fewest(s, 0.0), -abs(s), s))
shift_y = max(shifts, key=lambda s: (fewest(shift_x, s), -abs(s), s))
if fewest(shift_x, shift_y) < 1:
    sys.exit("bump_sources: no shift of the array gives every pad a strap")

# source points under each pad
points = {rail: [] for rail in rails}
bumps = {rail: 0 for rail in rails}
for index, rail in enumerate(rails):
    for centre_x, centre_y in pad_centres(index, shift_x, shift_y):
        boxes = covered(rail, centre_x, centre_y)
        if not boxes:
            sys.exit(f"bump_sources: the {rail} pad at ({centre_x:.1f}, {centre_y:.1f}) "
                     f"covers no {rail} strap")
        for x0, y0, x1, y1, left, bottom, right, top in boxes:
            vertical = (y1 - y0) > (x1 - x0)
            if vertical:
                along = [bottom + args.step / 2 + k * args.step
                         for k in range(max(1, int((top - bottom) / args.step)))]
                spots = [((left + right) / 2, y) for y in along]
            else:
                along = [left + args.step / 2 + k * args.step
                         for k in range(max(1, int((right - left) / args.step)))]
                spots = [(x, (bottom + top) / 2) for x in along]
            points[rail].extend(spots)
        bumps[rail] += 1

with open(args.out, "w") as output:
    output.write("# Supply sources at the top's bumps, generated by scripts/bump_sources.py\n")
    output.write(f"# from the top's power grid ({args.pad:g} um pads, {args.pitch:g} um per rail, "
                 f"{columns} x {rows} a rail, moved {shift_x:+.1f} um in x and {shift_y:+.1f} um in y "
                 f"from the die's centre). Do not edit; rebuild with make bump-sources.\n")
    output.write("[power]\n")
    for rail in rails:
        entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[rail])
        output.write(f"sources.{rail} = [{entries}]\n")

for rail in rails:
    print(f"bump_sources: {rail} {bumps[rail]} bumps, {len(points[rail])} source points on {args.layer}")
print(f"bump_sources: array moved {shift_x:+.1f} um in x and {shift_y:+.1f} um in y, "
      f"at least {fewest(shift_x, shift_y)} straps under each pad")
