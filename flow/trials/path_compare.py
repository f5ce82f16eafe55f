"""Compares the clk_core setup paths of two or more path_study.tcl reports:
slack, launch and capture clock arrival, data delay, and the load and wire
delay of every net that the reports share."""
import re
import statistics
import sys

ROW = re.compile(r"^\s+(?:(\d+\.\d)\s+)?(\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+[\^v] (\S+) \((\S+)\)$")
OUTPUT_PIN = re.compile(r"/(Y|QN|Q|GCLK|CON|SN)$")


def read_paths(name):
    paths = {}
    with open(name) as report:
        blocks = report.read().split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"{name}: no paths")
    for block in blocks:
        if "Path Group: clk_core" not in block:
            continue
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"(-?\d+\.\d)\s+slack", block).group(1))
        rows = [m.groups() for m in map(ROW.match, block.splitlines()) if m]
        launch = [float(r[3]) for r in rows if r[4].startswith(start + "/")]
        capture = [float(r[3]) for r in rows if r[4].startswith(end + "/")]
        if not launch or len(capture) < 2:
            sys.exit(f"{name}: path to {end} has no launch or capture clock pin")
        paths[rows and [r[4] for r in rows if r[4].startswith(end + "/")][0]] = {
            "start": start, "slack": slack, "launch": launch[0],
            "capture": capture[-1], "data": capture[0] - launch[0], "rows": rows}
    return paths


def nets(paths):
    loads, wires = {}, {}
    for path in paths.values():
        for cap, slew, delay, time, pin, cell in path["rows"]:
            if "clk" in pin.lower():
                continue
            if OUTPUT_PIN.search(pin) and cap:
                loads[pin] = float(cap)
            elif not OUTPUT_PIN.search(pin):
                wires[pin] = float(delay)
    return loads, wires


reports = {name: read_paths(name) for name in sys.argv[1:]}
names = list(reports)
common = set.intersection(*(set(p) for p in reports.values()))
print(f"{len(common)} endpoints in every report")
for key in ("slack", "launch", "capture", "data"):
    print(f"{key:8}", "  ".join(f"{n}: {statistics.mean(reports[n][e][key] for e in common):.1f}" for n in names))
base_loads, base_wires = nets(reports[names[0]])
for name in names[1:]:
    loads, wires = nets(reports[name])
    shared = [p for p in base_loads if p in loads and base_loads[p] > 2]
    large = [p for p in shared if base_loads[p] > 10]
    print(f"{name} / {names[0]}: load median {statistics.median(loads[p] / base_loads[p] for p in shared):.2f}"
          f" ({len(shared)} nets), over 10 fF {statistics.median(loads[p] / base_loads[p] for p in large):.2f} ({len(large)})")
    shared = [p for p in base_wires if p in wires and base_wires[p] > 3]
    print(f"{name} / {names[0]}: wire delay median {statistics.median(wires[p] / base_wires[p] for p in shared):.2f}"
          f", sum {sum(wires[p] for p in shared) / sum(base_wires[p] for p in shared):.2f} ({len(shared)} nets)")
