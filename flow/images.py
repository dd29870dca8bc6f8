"""Pictures of the routed layout and of the global-route congestion"""

import os
import sys

from klayout import db, lay

# Share of a gcell's Metal2 to Metal5 tracks in use, with the colour of each band
BANDS = [
    (0.50, 0x2c7bb6),
    (0.70, 0x00a6ca),
    (0.80, 0x90eb9d),
    (0.90, 0xf9d057),
    (1.00, 0xf29e2e),
    (float("inf"), 0xd7191c),
]


def progress(message):
    print(f"images: {message}", flush=True)


def render(view, png_path, width, box):
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_box(box)
    height = int(width * box.height() / box.width()) + 1
    view.save_image(png_path, width, height)
    progress(f"wrote {png_path}")


def routed(gds_path, lyp_path, png_path):
    progress(f"reading {gds_path}")
    view = lay.LayoutView()
    view.load_layout(gds_path, True)
    view.load_layer_props(lyp_path)
    box = view.active_cellview().layout().top_cell().dbbox()
    render(view, png_path, 2000, box)


def congestion(usage_path, png_path):
    progress(f"reading {usage_path}")
    picture = db.Layout()
    canvas = picture.create_cell("congestion")
    layers = [picture.layer(index + 1, 0) for index in range(len(BANDS))]
    counts = [0] * len(BANDS)
    with open(usage_path) as usage:
        picture.dbu = 1.0 / int(usage.readline().split()[1])
        for line in usage:
            x0, y0, x1, y1, used, tracks = (int(value) for value in line.split())
            share = used / tracks if tracks else (0.0 if used == 0 else float("inf"))
            band = next(index for index, (limit, _) in enumerate(BANDS) if share <= limit)
            canvas.shapes(layers[band]).insert(db.Box(x0, y0, x1, y1))
            counts[band] += 1
    for (limit, _), count in zip(BANDS, counts):
        share = f"up to {limit:.0%}" if limit != float("inf") else "over 100%"
        progress(f"{count} gcells {share} of their tracks")

    drawing = os.path.splitext(png_path)[0] + ".gds"
    picture.write(drawing)
    view = lay.LayoutView()
    view.load_layout(drawing, True)
    view.add_missing_layers()
    colours = {f"{index + 1}/0": 0xFF000000 | colour for index, (_, colour) in enumerate(BANDS)}
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current()
        colour = colours.get(properties.source.split("@")[0], 0xFF000000)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.set_layer_properties(entry, properties)
        entry.next()
    render(view, png_path, 1600, canvas.dbbox())
    os.remove(drawing)


if __name__ == "__main__":
    gds_path, lyp_path, usage_path, routed_png, congestion_png = sys.argv[1:6]
    congestion(usage_path, congestion_png)
    routed(gds_path, lyp_path, routed_png)
