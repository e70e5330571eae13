"""GDS of the routed block."""

import os
import sys

import klayout.db as db


def main():
    def_path, gds_path = sys.argv[1], sys.argv[2]
    platform = os.environ["PLATFORM_DIR"]

    # Read the DEF with the kit's layer map. The .lyt names its LEF relative
    # to the DEF's folder, so the LEFs are given here with their full paths
    # to keep the vias wherever the DEF lies.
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
    print(f"gds: read {def_path}, top cell {top.name}, {layout.cells()} cells")

    # Replace the LEF views of the standard cells by their GDS
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    library = db.Layout()
    for path in cell_gds:
        library.read(path)
    library_names = {cell.name for cell in library.each_cell()}
    replaced = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in library_names:
            cell.clear()
            replaced += 1
    for path in cell_gds:
        layout.read(path)
    print(f"gds: {replaced} cells taken from the kit's GDS")

    # Report the cells that keep their LEF view
    used = {layout.cell(index).name for index in top.called_cells()}
    kept = sorted(name for name in used if name not in library_names and not name.startswith("VIA"))
    print(f"gds: cells without GDS, kept from LEF: {' '.join(kept) if kept else 'none'}")

    # Write the top and everything below it
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(top.name)
    output_top.copy_tree(top)
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    output.write(gds_path, save_options)
    print(f"gds: wrote {gds_path}")


if __name__ == "__main__":
    main()
