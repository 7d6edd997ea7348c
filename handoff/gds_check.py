# ----------------------------------------------------------------------------
# gds_check.py  Top cell and merged blocks of a GDS
# ----------------------------------------------------------------------------

import sys

import klayout.db as db


def main(arguments):
    if len(arguments) < 2:
        print("usage: gds_check.py LAYOUT.gds TOP [CELL=COUNT ...]", file=sys.stderr)
        return 2
    path, top_name = arguments[0], arguments[1]
    wanted = {}
    for item in arguments[2:]:
        name, count = item.split("=")
        wanted[name] = int(count)

    layout = db.Layout()
    layout.read(path)
    errors = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        shown = ", ".join(tops[:4]) + (f" and {len(tops) - 4} more" if len(tops) > 4 else "")
        errors.append(f"top cells are {shown}, expected only {top_name}")
    top = layout.cell(top_name)
    if top is None:
        for error in errors:
            print(f"FAIL {path}: {error}")
        return 1

    # Placements of every cell below the top, parents first
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()

    # A merged block has its own layout, not only an outline.
    for name, count in wanted.items():
        cell = layout.cell(name)
        if cell is None:
            errors.append(f"{name} is missing")
            continue
        found = placements.get(cell.cell_index(), 0)
        if found != count:
            errors.append(f"{name} is placed {found} times, expected {count}")
        if cell.bbox().empty() or cell.child_cells() == 0:
            errors.append(f"{name} has no layout of its own")

    # Empty cells are reported, because the chip must merge their layout.
    empty = sorted(
        (layout.cell(index).name, count)
        for index, count in placements.items()
        if layout.cell(index).bbox().empty()
    )
    for name, count in empty:
        print(f"note {path}: {name} is an empty cell, placed {count} times")

    for error in errors:
        print(f"FAIL {path}: {error}")
    if errors:
        return 1
    box = top.dbbox()
    merged = "".join(f", {name} x {count}" for name, count in wanted.items())
    print(f"{path}: {top_name}, {box.width():.3f} x {box.height():.3f} um{merged}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
