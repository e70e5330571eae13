"""Layout picture of the area of a functional ECO, its new cells marked.

Usage: eco_image.py FINAL_DEF FUNCTION_CELLS PNG

FUNCTION_CELLS is the netlist change's list (8_function_cells.txt): each
line "cell NAME MASTER" names a cell that the change added. The picture is
the final layout with the kit's colours, zoomed to the box of those cells
with a margin of 3 um, and each added cell filled in red.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"eco_image: error: {message}")


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_image.py FINAL_DEF FUNCTION_CELLS PNG")
    def_path, cells_path, png_path = sys.argv[1:]
    platform = os.environ["PLATFORM_DIR"]

    added = {}
    with open(cells_path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "cell":
                if len(fields) != 3:
                    fail(f"{cells_path}: unparsed line: {line.strip()}")
                added[fields[1]] = fields[2]
    if not added:
        fail(f"{cells_path} lists no cell")

    # Places of the added cells from the DEF's components
    units = None
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = component.match(line)
            if match and match.group(1).replace("\\", "") in added:
                name = match.group(1).replace("\\", "")
                if match.group(2) != added[name]:
                    # The timing ECO may resize an added cell in place
                    print(f"eco_image: {name} is {match.group(2)} in {def_path}, {added[name]} in {cells_path}")
                    added[name] = match.group(2)
                places[name] = (int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None:
        fail(f"no UNITS line in {def_path}")
    missing = sorted(set(added) - set(places))
    if missing:
        fail(f"{len(missing)} added cells not placed in {def_path}: {' '.join(missing[:5])}")

    # Read the DEF with the kit's layer map and LEFs
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + [os.environ["RAM_LEF"]]
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"eco_image: read {def_path}, top cell {top.name}, {len(added)} added cells")

    # Frame each added cell on a layer of its own
    scale = layout.dbu * units
    mark = layout.layer(1000, 0)
    window = db.Box()
    for name, (x, y, orient) in places.items():
        master = layout.cell(added[name])
        if master is None:
            fail(f"master {added[name]} of {name} is not in the layout")
        size = master.bbox()
        width, height = size.width(), size.height()
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = round(x / scale), round(y / scale)
        box = db.Box(left, bottom, left + width, bottom + height)
        top.shapes(mark).insert(box)
        window += box
    margin = round(3.0 / layout.dbu)
    window = window.enlarged(margin, margin)
    print(f"eco_image: window {window.to_dtype(layout.dbu)} um")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    properties = lay.LayerProperties()
    properties.source = "1000/0@1"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(window.to_dtype(layout.dbu))
    height = round(1500 * window.height() / window.width())
    view.save_image(png_path, 1500, height)
    print(f"eco_image: wrote {png_path}, 1500 x {height} pixels")


if __name__ == "__main__":
    main()
