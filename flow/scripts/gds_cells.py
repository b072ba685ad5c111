"""Draws the cells of a block's GDS in the top's GDS as the block's GDS does.

The flow's GDS merge reads the block's GDS into the top's layout, and a cell
of the same name in both (the standard cells, and the routers' via cells
such as VIA_VIA45) takes the shapes of both copies: each shape of a via cell
stands twice, a standard cell holds the kit's shapes twice, and the block's
cell is no longer drawn as in its own GDS (sign-off's lvs: "not drawn as in
its library"). Each cell that the block's GDS holds has its own shapes
replaced by that GDS's shapes; instances are left as they are, since the
merge does not double them.

usage: $PYTHON_EXE flow/scripts/gds_cells.py TOP.gds BLOCK.gds... (TOP.gds is rewritten)
"""
import sys

import klayout.db as db


def main(top_path, block_paths):
    top = db.Layout()
    top.read(top_path)
    replaced = 0
    for block_path in block_paths:
        block = db.Layout()
        block.read(block_path)
        for block_cell in block.each_cell():
            cell = top.cell(block_cell.name)
            if cell is None:
                sys.exit(f"gds_cells: {top_path} has no cell {block_cell.name} of {block_path}")
            for layer in top.layer_indexes():
                cell.shapes(layer).clear()
            for layer in block.layer_indexes():
                shapes = block_cell.shapes(layer)
                if shapes.is_empty():
                    continue
                cell.shapes(top.layer(block.get_info(layer))).insert(shapes)
            replaced += 1
    top.write(top_path)
    print(f"gds_cells: {replaced} cells of {top_path} drawn as in {' '.join(block_paths)}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2:])
