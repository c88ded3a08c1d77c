#!/usr/bin/env python3
"""Signal wire length by layer in a routed DEF; fails on a wire above the top layer."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(.*)")


def layer_lengths(path):
    lengths = {}
    units = None
    in_nets = False
    with open(path) as stream:
        statement = ""
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
                continue
            elif text.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            for part in re.split(r"(?=\b(?:ROUTED|FIXED|COVER|NEW)\b)", statement):
                match = LAYER.match(part.strip())
                if not match:
                    continue
                layer = match.group(1)
                previous = None
                for x, y in POINT.findall(match.group(2)):
                    if previous is None:
                        point = (int(x), int(y))
                    else:
                        point = (previous[0] if x == "*" else int(x),
                                 previous[1] if y == "*" else int(y))
                        length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        lengths[layer] = lengths.get(layer, 0) + length
                    previous = point
                lengths.setdefault(layer, 0)
            statement = ""
    if units is None:
        raise SystemExit(f"routing_layers: {path} has no UNITS DISTANCE MICRONS")
    return {layer: value / units for layer, value in lengths.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--top-layer", default="M5")
    arguments = parser.parse_args()

    lengths = layer_lengths(arguments.def_file)
    if not lengths:
        print(f"routing_layers: no routed signal wire in {arguments.def_file}", file=sys.stderr)
        return 1
    top = int(arguments.top_layer.lstrip("M"))
    above = []
    for layer in sorted(lengths, key=lambda name: (len(name), name)):
        print(f"routing_layers: {layer} {lengths[layer]:.1f} um")
        number = re.fullmatch(r"M(\d+)", layer)
        if number and int(number.group(1)) > top:
            above.append(layer)
    print(f"routing_layers: total {sum(lengths.values()):.1f} um")
    if above:
        print(f"routing_layers: FAIL signal wires on {', '.join(above)}, above {arguments.top_layer}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
