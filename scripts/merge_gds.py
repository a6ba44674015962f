"""GDS of a routed level from its DEF and the kit's cell layouts."""

import os
import sys

import klayout.db as db

KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram7_64x28.lef"]

# The SRAMs have no layout in the kit and stay empty cells.
EMPTY_ALLOWED = ("fakeram7_",)


def same_layout(first, second):
    """Whether two cells of two layouts hold the same shapes on every layer."""
    if first.bbox() != second.bbox():
        return False
    layers = {}
    for cell in (first, second):
        for index in cell.layout().layer_indexes():
            layers[str(cell.layout().get_info(index))] = cell.layout().get_info(index)
    for info in layers.values():
        regions = []
        for cell in (first, second):
            index = cell.layout().find_layer(info)
            regions.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


def merge_block(layout, gds):
    """Fill a hardened block's empty cell from its own GDS, and return the
    number of cells that the block holds in a form other than the design's."""
    block = db.Layout()
    block.read(gds)
    if block.dbu != layout.dbu:
        sys.exit(f"merge_gds: {gds} has a database unit of {block.dbu}, the design {layout.dbu}")
    (block_top,) = block.top_cells()
    if not layout.has_cell(block_top.name):
        sys.exit(f"merge_gds: the design places no cell {block_top.name} for {gds}")

    # Cells of the kit and vias that both hold are taken from the design, so
    # they must match exactly
    faults = 0
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index() or not layout.has_cell(cell.name):
            continue
        if not same_layout(layout.cell(cell.name), cell):
            print(f"merge_gds: {cell.name} differs between {gds} and the design")
            faults += 1

    # Read the block into its placeholder, keeping the design's own cells
    layout.cell(block_top.name).ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(gds, options)
    print(f"merge_gds: read {gds} into {block_top.name}, {block.cells()} cells")
    return faults


def main():
    design, def_file, gds_files, out_file = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4]
    extra_lefs = [os.path.abspath(path) for path in sys.argv[5].split()] if len(sys.argv) > 5 else []
    block_gds = sys.argv[6].split() if len(sys.argv) > 6 else []

    # Read the DEF with the technology's layer map and every LEF named
    # in full, since the technology file finds its LEFs from the DEF's folder
    technology = db.Technology()
    technology.load(os.path.join(KIT, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(KIT, "lef", name) for name in CELL_LEFS] + extra_lefs
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    print(f"merge_gds: read {def_file}")

    # Empty the cells that the DEF made from the LEFs, keeping its vias
    top = layout.cell(design)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill them from the cell layouts
    for gds in gds_files:
        layout.read(gds)
        print(f"merge_gds: read {gds}")

    # Fill the hardened blocks from their own GDS
    faults = 0
    for gds in block_gds:
        faults += merge_block(layout, gds)

    # Keep only the design's own tree
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)

    for cell in merged.each_cell():
        if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED):
            print(f"merge_gds: cell {cell.name} has no layout")
            faults += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is not placed")
            faults += 1
    if faults:
        sys.exit(f"merge_gds: {faults} faults, nothing written")

    merged.write(out_file)
    print(f"merge_gds: wrote {out_file}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
