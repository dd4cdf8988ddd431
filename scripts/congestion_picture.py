#!/usr/bin/env python3
# Congestion picture of the top

"""Draws the shapes that the top's global-route stage writes (reports/5_1_picture.txt): the die,
partitions and SRAMs, the registers of the main modules in colour, and the overflowed global
route edges in red on top.

    $PYTHON_EXE scripts/congestion_picture.py build/unimak_pcs/reports/5_1_picture.txt OUT.png
"""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": 0x808080,
    "partition": 0x505050,
    "sram": 0x8080ff,
    "u_compactor": 0x40c040,
    "u_csym_queue": 0xffc000,
    "u_output": 0x00c0c0,
    "u_pkt_buffer": 0xc080ff,
    "u_decoder": 0xffff40,
    "u_reader": 0xffff40,
    "u_crc32": 0xff80c0,
    "u_slots": 0xa0a0a0,
    "u_link_west": 0xa0a0a0,
    "u_link_east": 0xa0a0a0,
    "u_regs": 0x806040,
    "overflow": 0xff0000,
}


def main(source, output):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {}
    order = []
    counts = {}
    with open(source) as shapes:
        for line in shapes:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"congestion picture: unparsed line: {line.rstrip()}")
            kind = fields[0].split(":")[-1]
            if kind not in COLOURS:
                continue
            if kind not in layers:
                layers[kind] = layout.layer(len(layers) + 1, 0)
                order.append(kind)
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
            counts[kind] = counts.get(kind, 0) + 1
    if "die" not in layers:
        sys.exit("congestion picture: no die outline in " + source)

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for kind in ["die", "partition", "sram"] + [k for k in order if k not in ("die", "partition", "sram", "overflow")] + ["overflow"]:
        if kind not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
        properties.fill_color = COLOURS[kind]
        properties.frame_color = COLOURS[kind]
        properties.dither_pattern = 1 if kind in ("die", "partition") else 0
        properties.name = kind
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    view.save_image(output, 1600, 300)
    print(f"congestion picture: {output}: " + ", ".join(f"{kind} {counts[kind]}" for kind in order))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
