#!/usr/bin/env python3
"""Clock trees over the placement: each net from its driver to its sinks, the core clock's top level last."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from render import Canvas  # noqa: E402

# Core local trees light blue, its top level dark navy; the other trees in one colour each.
CORE_LOCAL = 0x9ecae1
CORE_TOP = 0x14143c
DOMAINS = {"rx_clk": 0xe6550d, "apb_pclk": 0x31a354}
SHADES = [0xf4f4f4, 0xe4e4e4, 0xd4d4d4, 0xc4c4c4, 0xb4b4b4]
TOP_WIDTH = 2.8

# Record kinds, word counts and fields
RECORDS = {
    "DIE": (5, [float] * 4),
    "BIN": (6, [float] * 5),
    "MACRO": (6, [str] + [float] * 4),
    "EDGE": (7, [str, int] + [float] * 4),
    "TOP_EDGE": (7, [str, int] + [float] * 4),
    "BUFFER": (7, [str, int, float, float, str, str]),
    "TOP_BUFFER": (7, [str, int, float, float, str, str]),
}
CLOCK_RECORDS = {"EDGE", "TOP_EDGE", "BUFFER", "TOP_BUFFER"}


def read_data(path):
    data = {kind: [] for kind in RECORDS}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        count, types = RECORDS.get(words[0], (0, []))
        try:
            if len(words) != count:
                raise ValueError
            if words[0] in CLOCK_RECORDS and words[1] not in ["clk_core", *DOMAINS]:
                raise ValueError
            data[words[0]].append(tuple(read(word) for read, word in zip(types, words[1:])))
        except ValueError:
            sys.exit(f"picture_clock: line not understood: {line.strip()}")
    if len(data["DIE"]) != 1 or not data["EDGE"]:
        sys.exit(f"picture_clock: {path} gives no die or no clock net")
    if not any(edge[0] == "clk_core" for edge in data["TOP_EDGE"]):
        sys.exit(f"picture_clock: {path} gives no top level edge for clk_core")
    data["DIE"] = data["DIE"][0]
    return data


def top_role(name, master):
    if name.startswith("clkbuf_tap_"):
        return "tap"
    if name.startswith("clkbuf_top_"):
        return "branch"
    if name.startswith("clkbuf_balance_"):
        return "balance"
    if master.startswith("ICG"):
        return "gate"
    return "sram"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="clock data from picture_data.tcl")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--database", default="6_final.odb", help="database named in the caption")
    arguments = parser.parse_args()
    data = read_data(arguments.data)

    canvas = Canvas()
    shades = [canvas.layer(shade, name=f"density {index}") for index, shade in enumerate(SHADES)]
    macros = canvas.layer(0x909090, fill=False, width=1, name="macros")
    local_nets = canvas.layer(CORE_LOCAL, name="clk_core local")
    other_nets = {domain: canvas.layer(colour, name=domain) for domain, colour in DOMAINS.items()}
    leaves = canvas.layer(0xf0a0a0, name="local tree cells")
    buffers = canvas.layer(0xc00000, name="other tree cells")
    top_nets = canvas.layer(CORE_TOP, name="clk_core top level")
    markers = {"sram": canvas.layer(CORE_TOP, fill=False, width=2, name="SRAM clock buffers"),
               "gate": canvas.layer(0x7a0177, name="clock gates"),
               "branch": canvas.layer(0xe00000, name="branch buffers"),
               "halo": canvas.layer(0xffffff, name="tap halos"),
               "tap": canvas.layer(CORE_TOP, name="tap buffers")}
    labels = canvas.layer(0x000000, name="labels")

    for x0, y0, x1, y1, density in data["BIN"]:
        canvas.box(shades[min(len(SHADES) - 1, int(density * len(SHADES)))], x0, y0, x1, y1)
    for name, x0, y0, x1, y1 in data["MACRO"]:
        canvas.outline(macros, x0, y0, x1, y1, 0.25)

    # Sinks first, so that the upper levels stay on top.
    for domain, level, x0, y0, x1, y1 in sorted(data["EDGE"], key=lambda edge: -edge[1]):
        if domain == "clk_core":
            canvas.line(local_nets, [(x0, y0), (x1, y1)], 0.12)
        else:
            width = 1.5 if level < 3 else 0.6 if level < 6 else 0.12
            canvas.line(other_nets[domain], [(x0, y0), (x1, y1)], width)
    for domain, level, x, y, master, name in data["BUFFER"]:
        if domain != "clk_core" and level < 6:
            canvas.box(buffers, x - 1.2, y - 1.2, x + 1.2, y + 1.2)
        else:
            canvas.box(leaves, x - 0.4, y - 0.4, x + 0.4, y + 0.4)

    # Core top level last
    for domain, level, x0, y0, x1, y1 in data["TOP_EDGE"]:
        canvas.line(top_nets, [(x0, y0), (x1, y1)], TOP_WIDTH)

    # Balance buffers stand at their tap or gate and are counted, not drawn.
    sizes = {"sram": 2.6, "gate": 1.6, "branch": 2.2, "tap": 3.2}
    roles = {role: 0 for role in ["balance", *sizes]}
    for domain, level, x, y, master, name in data["TOP_BUFFER"]:
        role = top_role(name, master)
        roles[role] += 1
        if role == "balance":
            continue
        size = sizes[role]
        canvas.box(markers[role], x - size, y - size, x + size, y + size)

        # Each tap gets a white rim, or it merges with the navy branch lines that end on it.
        if role == "tap":
            canvas.box(markers["halo"], x - size - 0.7, y - size - 0.7, x + size + 0.7, y + size + 0.7)

    dx0, dy0, dx1, dy1 = data["DIE"]
    canvas.outline(labels, dx0, dy0, dx1, dy1, 0.3)
    first = (f"{arguments.database} clock trees: clk_core top level navy, with {roles['balance']} balance buffers; "
             f"{roles['tap']} taps navy squares, {roles['branch']} trunk and branch buffers red, "
             f"{roles['gate']} gates purple, {roles['sram']} SRAM clock buffers hollow;")
    canvas.text(labels, first, dx0 + 1, dy0 - 5, 3.0)
    canvas.text(labels, "clk_core local trees light blue, cells pink; rx_clk orange, apb_pclk green, "
                "their cells red; grey = cell density; outlines = macros", dx0 + 1, dy0 - 9, 3.0)
    canvas.save(arguments.png, (dx0 - 2, dy0 - 13, dx1 + 2, dy1 + 2), arguments.width,
                Path(arguments.png).parent / "scratch")
    counts = {domain: sum(1 for entry in data["BUFFER"] + data["TOP_BUFFER"] if entry[0] == domain)
              for domain in ["clk_core", *DOMAINS]}
    connections = len(data["EDGE"]) + len(data["TOP_EDGE"])
    print(f"picture_clock: wrote {arguments.png}, {connections} connections, "
          f"{len(data['TOP_EDGE'])} of the top level, tree cells {counts}, top level cells {roles}")


if __name__ == "__main__":
    main()
