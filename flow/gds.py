"""Merge a routed DEF with the cells' GDS into one stream file.

The DEF is read with the technology's layer map, every LEF-derived cell is
emptied, and the library GDS fills them again, so that the stream carries the
drawn cells and not their abstracts. Cells named in ALLOW_EMPTY may stay empty
(the kit's SRAM stand-ins ship no layout).
"""

import os
import re
import sys

import klayout.db as db


def main():
    def_path = os.environ["GDS_DEF"]
    out_path = os.environ["GDS_OUT"]
    tech_path = os.environ["GDS_TECH"]
    lefs = os.environ["GDS_LEFS"].split()
    gds_files = os.environ["GDS_CELLS"].split()
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

    tech = db.Technology()
    tech.load(tech_path)
    options = tech.load_layout_options
    config = options.lefdef_config
    # LEF paths in the technology file count from the DEF's folder, so they are
    # given here in full.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # A library's cells are read only where the stream does not hold them
    # yet, so that a hardened block, which brings the kit's cells and vias
    # again, adds none of them twice.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    scratch = out_path + ".part.gds"
    for gds in gds_files:
        library = db.Layout()
        library.read(gds)
        for cell in library.each_cell():
            held = layout.cell(cell.name)
            if held is not None and not held.is_empty():
                cell.clear()
        library.write(scratch)
        layout.read(scratch, merge)
    os.remove(scratch)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.is_empty() and not allow_empty.match(cell.name):
            missing.append(cell.name)
    if missing:
        print("ERROR: no layout for cells: " + " ".join(sorted(missing)[:20]))
        sys.exit(1)

    # Reading the libraries brings their other cells in as extra top cells.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # No time stamps, so that the same layout always gives the same bytes: the
    # top's sign-off judges a slice run on the same stream file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out_path, options)
    print(f"GDS written: {out_path} ({top.name}, {layout.cells()} cells)")


if __name__ == "__main__":
    main()
