"""Placement picture of hpf"""

import os
import re
import sys

from klayout import db, lay

# Kinds of instance, with their fill colors and the master names that select them
KINDS = [
    ("SRAM", 0x5a7fb5, lambda name: name.startswith("RM_IHPSG13")),
    ("scan flop", 0xd9534f, lambda name: name.startswith("sg13g2_sdf")),
    ("clock gate", 0xf0ad4e, lambda name: name.startswith("sg13g2_slgcp")),
    ("buffer", 0x5cb85c, lambda name: name.startswith(("sg13g2_buf", "sg13g2_dlygate"))),
    ("tie", 0x9b59b6, lambda name: name.startswith("sg13g2_tie")),
    ("logic", 0x9a9a9a, lambda name: name.startswith("sg13g2_")),
]


def macro_sizes(paths):
    """Width and height of each LEF macro, in microns."""
    sizes = {}
    for path in paths:
        with open(path) as lef:
            name = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main(def_path, png_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.environ.get("SRAM", "RM_IHPSG13_1P_512x64_c2_bm_bist")
    sizes = macro_sizes([os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, f"{sram}.lef")])

    # Read the die and the placed components
    print(f"place_image: reading {def_path}")
    with open(def_path) as placed:
        text = placed.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.findall(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)

    # Draw one box per instance on the layer of its kind
    picture = db.Layout()
    picture.dbu = 1.0 / units
    canvas = picture.create_cell("hpf")
    layers = [picture.layer(index + 1, 0) for index in range(len(KINDS))]
    counts = [0] * len(KINDS)
    for _, master, x, y, _ in components:
        if master not in sizes:
            continue
        width, height = (round(size * units) for size in sizes[master])
        for index, (_, _, selects) in enumerate(KINDS):
            if selects(master):
                canvas.shapes(layers[index]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))
                counts[index] += 1
                break
    canvas.shapes(picture.layer(100, 0)).insert(db.Box(*die))
    for (label, _, _), count in zip(KINDS, counts):
        print(f"place_image: {count} {label}")

    # Render each kind as a solid fill and the die as a black frame
    drawing = os.path.splitext(png_path)[0] + ".gds"
    picture.write(drawing)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(drawing, True)
    view.add_missing_layers()
    colors = {f"{number + 1}/0": 0xff000000 | color for number, (_, color, _) in enumerate(KINDS)}
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current()
        layer = properties.source.split("@")[0]
        color = colors.get(layer, 0xff000000)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if layer in colors else 1
        view.set_layer_properties(entry, properties)
        entry.next()
    view.max_hier()
    view.zoom_fit()
    width = 1600
    height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 1
    view.save_image(png_path, width, height)
    print(f"place_image: wrote {png_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
