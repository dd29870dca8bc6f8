"""Picture of an ECO's region of the routed layout, with the cells that it added outlined"""

import re
import sys

from klayout import db, lay


def progress(message):
    print(f"eco_picture: {message}", flush=True)


def added_boxes(def_path, cells_path):
    """Boxes (um) of the added cells, from the DEF's placement and each master's size in the GDS"""
    with open(cells_path) as handle:
        added = {line.split()[1].replace("\\", "") for line in handle if line.startswith("added ")}
    places = {}
    units = None
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if found and found.group(1).replace("\\", "") in added:
                    name, master, x, y, orient = found.groups()
                    places[name] = (master, int(x) / units, int(y) / units)
    if len(places) != len(added):
        raise SystemExit(f"eco_picture: {len(added) - len(places)} added cells are not placed in {def_path}")
    return places


def main():
    gds_path, lyp_path, def_path, cells_path, png_path = sys.argv[1:6]
    places = added_boxes(def_path, cells_path)
    progress(f"{len(places)} added cells in {def_path}")

    view = lay.LayoutView()
    index = view.load_layout(gds_path, True)
    view.load_layer_props(lyp_path)
    layout = view.cellview(index).layout()
    sizes = {}
    for master, _, _ in places.values():
        cell = layout.cell(master)
        sizes[master] = cell.dbbox() if cell else db.DBox(0, 0, 1, 1)

    # Outline every added cell on a layer of its own
    marker = layout.layer(1000, 0)
    top = layout.top_cell()
    region = None
    for master, x, y in places.values():
        size = sizes[master]
        box = db.DBox(x, y, x + size.width(), y + size.height())
        top.shapes(marker).insert(box)
        region = box if region is None else region + box
    view.add_missing_layers()
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current()
        if properties.source.startswith("1000/0"):
            properties.fill_color = 0xFFFF00FF
            properties.frame_color = 0xFFFF00FF
            properties.width = 2
            properties.dither_pattern = 1
            view.set_layer_properties(entry, properties)
        entry.next()

    region = region.enlarged(20, 20)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_box(region)
    width = 1800
    view.save_image(png_path, width, int(width * region.height() / region.width()) + 1)
    progress(f"wrote {png_path}, {region.width():.0f} x {region.height():.0f} um around the added cells")


if __name__ == "__main__":
    main()
