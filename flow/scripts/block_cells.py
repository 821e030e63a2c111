import sys

import klayout.db as db


# merged layer by layer, since the merge draws library cells twice
def drawing(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            info = layout.get_info(index)
            region = db.Region(shapes).merged()
            layers[(info.layer, info.datatype)] = sorted(str(polygon) for polygon in region.each())
    return layers


def main(merged_path, block_path, block_name, prefix, output_path):
    merged = db.Layout()
    merged.read(merged_path)
    block = db.Layout()
    block.read(block_path)
    block_top = block.cell(block_name)
    merged_top = merged.cell(block_name)

    # Both levels name the vias of their DEF after their shape, so the top and the block
    # can each hold a via cell of one name and another size, and the merge keeps only the
    # top's. The top's copy is renamed and the block's put back under the block.
    restored = 0
    for child_index in list(block_top.each_child_cell()):
        child = block.cell(child_index)
        own = merged.cell(child.name)
        if own is None or drawing(block, child) == drawing(merged, own):
            continue
        # the top's copy keeps its instances under a new name
        own_name = child.name
        own.name = prefix + own_name
        copy = merged.create_cell(own_name)
        for index in block.layer_indexes():
            target = merged.layer(block.get_info(index))
            copy.shapes(target).insert(child.shapes(index))
        for instance in merged_top.each_inst():
            if instance.cell_index == own.cell_index():
                instance.cell_index = copy.cell_index()
        restored += 1

    merged.write(output_path)
    print(f"block cells: {restored} cells of {block_name} restored")


if __name__ == "__main__":
    main(*sys.argv[1:6])
