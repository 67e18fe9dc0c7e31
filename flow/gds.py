#!/usr/bin/env python3
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: gds.py DEF OUT.gds LAYER_MAP 'LEF ...' 'GDS ...' TOP")
    def_path, out_path, map_path, lefs, libraries, top = sys.argv[1:]

    # LAYOUT FROM THE ROUTED DEF
    # Cells and SRAMs take their drawn layout from the kit's GDS, never the
    # LEF abstract, so an instance without a drawn cell shows up as empty.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.map_file = map_path
    config.macro_resolution_mode = 2
    config.macro_layout_files = libraries.split()
    config.paths_relative_to_cwd = True
    layout = db.Layout()
    layout.read(def_path, options)

    # CHECKS
    cells = [cell for cell in layout.each_cell() if cell.name == top]
    if len(cells) != 1:
        sys.exit(f"gds: no single top cell {top}")
    top_cell = cells[0]
    empty = set()
    instances = 0
    for instance in top_cell.each_inst():
        instances += 1
        child = instance.cell
        if child.bbox().empty():
            empty.add(child.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no drawn layout, e.g. {sorted(empty)[:5]}")
    if instances == 0:
        sys.exit("gds: the top cell has no instances")

    # Only the design's own cells are written, with the top cell named as the DEF.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top_cell.cell_index())
    layout.write(out_path, save)
    print(f"gds: {instances} instances in {top}, written to {out_path}")


if __name__ == "__main__":
    main()
