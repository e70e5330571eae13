"""Layout picture of a placed block."""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    platform = os.environ["PLATFORM_DIR"]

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
    print(f"image: read {def_path}, top cell {layout.top_cell().name}")

    # Draw cells, macros and the supply straps with the kit's colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1500, 1000)
    print(f"image: wrote {png_path} from cell view {index}")


if __name__ == "__main__":
    main()
