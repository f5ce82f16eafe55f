"""Routed wire length per layer of a DEF, for clock nets (USE CLOCK) and for
the other signal nets, in um and as a share of each kind."""
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def add_net(lines, totals):
    text = " ".join(lines)
    kind = "clock" if "+ USE CLOCK" in text else "signal"
    for segment in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
        layer = segment.split()[0]
        points = POINT.findall(segment)
        if len(points) < 2 or segment.split()[1] == "RECT":
            continue
        (x1, y1), (x2, y2) = points[0], points[1]
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        totals[kind][layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))


totals = collections.defaultdict(collections.Counter)
units = None
in_nets = False
lines = []
with open(sys.argv[1]) as deffile:
    for line in deffile:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            add_net(lines, totals)
            break
        elif in_nets:
            if line.lstrip().startswith("- "):
                add_net(lines, totals)
                lines = []
            lines.append(line.strip())
if units is None or not totals:
    sys.exit(f"{sys.argv[1]}: no units or no routed nets")
for kind, layers in sorted(totals.items()):
    total = sum(layers.values())
    shares = "  ".join(f"{layer} {100 * length / total:.1f}%" for layer, length in sorted(layers.items()))
    print(f"{kind:7} {total / units:12.0f} um  {shares}")
