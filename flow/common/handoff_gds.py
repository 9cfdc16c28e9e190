"""Read a hand-off GDS back with KLayout and check its top cell and the cells merged into it."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--merged", action="append", default=[], help="cell whose layout must be in the file")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL {args.gds}: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"FAIL {args.gds}: top cells {tops}, expected {args.top}")
    top = layout.cell(args.top)
    box = top.dbbox()
    if box.empty():
        sys.exit(f"FAIL {args.gds}: {args.top} holds no shapes")

    for name in args.merged:
        cell = layout.cell(name)
        if cell is None or cell.dbbox().empty():
            sys.exit(f"FAIL {args.gds}: {name} is not merged")
        instances = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        print(f"{name} merged, {instances} instances in {args.top}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.dbbox().empty())
    print(f"read back {args.gds}: top cell {args.top}, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, {len(list(layout.layer_indexes()))} layers, "
          f"cells without shapes: {', '.join(empty) if empty else 'none'}")


if __name__ == "__main__":
    main()
