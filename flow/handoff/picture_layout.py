#!/usr/bin/env python3
"""The whole routed layout from its GDS, every layer, metals on top in their own colours."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))

from render import shrink  # noqa: E402

# GDS layer of each metal and via of the kit, bottom to top, with a colour.
# Layers that are not listed (wells, fins, gates, diffusion, markers) are
# drawn first in grey.
METALS = [
    (19, "M1", 0x7f7f7f), (21, "V1", 0x404040),
    (20, "M2", 0x5dade2), (25, "V2", 0x404040),
    (30, "M3", 0x48c9b0), (35, "V3", 0x404040),
    (40, "M4", 0xf4d03f), (45, "V4", 0x404040),
    (50, "M5", 0x9b59b6), (55, "V5", 0x404040),
    (60, "M6", 0x2e86c1), (65, "V6", 0x404040),
    (70, "M7", 0xd35400), (75, "V7", 0x404040),
    (80, "M8", 0x7f8c8d), (85, "V8", 0x404040),
    (90, "M9", 0x34495e),
]


def properties(source, colour, name, dither=2):
    layer = lay.LayerProperties()
    layer.source = source
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = dither
    layer.name = name
    return layer


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    layout = view.active_cellview().layout()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()

    listed = {number for number, _, _ in METALS}
    others = sorted({(info.layer, info.datatype) for info in layout.layer_infos()} - {(n, 0) for n in listed})
    for number, datatype in others:
        view.insert_layer(view.end_layers(), properties(f"{number}/{datatype}@1", 0xe0e0e0, f"{number}/{datatype}"))
    # M8 and M9 straps drawn hollow, since filled they hide every layer below
    for number, name, colour in METALS:
        dither = 1 if name in ("M8", "M9") else 0
        view.insert_layer(view.end_layers(), properties(f"{number}/0@1", colour, name, dither))
    view.max_hier()
    view.zoom_fit()

    box = view.active_cellview().cell.dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, box, False)
    shrink(arguments.png)
    missing = [name for number, name, _ in METALS if layout.find_layer(number, 0) is None]
    print(f"picture_layout: wrote {arguments.png}, {len(others)} base layers in grey"
          + (f", no shapes on {', '.join(missing)}" if missing else ""))


if __name__ == "__main__":
    main()
