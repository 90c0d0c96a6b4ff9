import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and blocks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cells and memories")
    parser.add_argument("--block", nargs="*", default=[], metavar="NAME=GDS", help="hardened block and its GDS")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(options):
    technology = db.Technology()
    technology.load(options.lyt)
    layout_options = technology.load_layout_options
    # the technology file names its LEF relative to the DEF's folder, so the LEFs are given whole
    layout_options.lefdef_config.lef_files = [os.path.abspath(path) for path in options.lef]
    layout_options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(options.def_file, layout_options)
    return layout


def block_stream(layout, name, path, library_cells):
    """A copy of the block's GDS whose own cells carry the block's name, so that its vias
    cannot merge with the top's cells of the same name, and whose library cells are empty,
    since the top already holds their layout."""
    block = db.Layout()
    block.read(path)
    top = block.cell(name)
    if top is None:
        sys.exit(f"merge_gds: {path} has no cell {name}")
    for cell in list(block.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in library_cells:
            cell.clear()
        elif cell.is_empty():
            # a memory with no layout keeps its name, so that --allow-empty still names it
            continue
        else:
            block.rename_cell(cell.cell_index(), f"{name}_{cell.name}")
    handle, copy = tempfile.mkstemp(suffix=".gds")
    os.close(handle)
    block.write(copy)
    return copy


def main():
    options = arguments()
    layout = read_def(options)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {options.top}")

    # the DEF's cells hold only LEF shapes: empty them, keeping the vias that the DEF drew.
    # a cell that stays empty after the merge is an error unless --allow-empty names it
    blocks = dict(item.split("=", 1) for item in options.block)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    for path in options.gds:
        layout.read(path)
    library_cells = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
    for name, path in blocks.items():
        copy = block_stream(layout, name, path, library_cells)
        layout.read(copy)
        os.remove(copy)

    # only the design's own tree goes out
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(options.top).copy_tree(top)

    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    empty = [cell.name for cell in result.each_cell()
             if cell.is_empty() and cell.name != options.top and not (allowed and allowed.fullmatch(cell.name))]
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout: {', '.join(sorted(empty)[:20])}")

    # no time of day in the stream, so that a merge of the same inputs repeats byte for byte
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    result.write(options.out, save)
    print(f"merge_gds: wrote {options.out}, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
