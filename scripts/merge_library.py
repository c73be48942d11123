#!/usr/bin/env python3
"""Two-block GDS library"""

import argparse
import sys

import klayout.db as db

SHOWN = 5


class MergeError(Exception):
    pass


def say(message):
    print(f"library: {message}", flush=True)


def read_layout(path, options=None, into=None):
    layout = into if into is not None else db.Layout()
    try:
        if options is None:
            layout.read(path)
        else:
            layout.read(path, options)
    except RuntimeError as error:
        raise MergeError(f"cannot read {path}: {error}")
    return layout


def cell_content(layout, cell):
    """Shapes by layer and placed children of one cell, in a fixed order."""
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            properties = sorted(shape.properties().items(), key=str) if shape.has_prop_id() else []
            shapes.append((info.layer, info.datatype, str(shape), str(properties)))
    children = []
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        children.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans), str(array)))
    return sorted(shapes), sorted(children)


def count_cells(layout):
    # Count the live cells: a cell skipped on reading leaves a free index
    # behind, which the layout's own count still includes.
    return sum(1 for _ in layout.each_cell())


def tree_names(layout, top):
    cell = layout.cell(top)
    return {layout.cell(index).name for index in cell.called_cells()} | {top}


def main():
    parser = argparse.ArgumentParser(description="Write two blocks' GDS into one library")
    parser.add_argument("first", help="GDS of the first block")
    parser.add_argument("second", help="GDS of the second block")
    parser.add_argument("-o", "--output", required=True, help="library GDS to write")
    parser.add_argument("--top", action="append", required=True,
                        help="top cell expected in the library, once for each block")
    args = parser.parse_args()

    try:
        expected = set(args.top)
        if len(args.top) != 2 or len(expected) != 2:
            raise MergeError(f"give two distinct top cells, not {', '.join(args.top)}")

        # Read both blocks on their own
        sources = {}
        for path in (args.first, args.second):
            layout = read_layout(path)
            tops = sorted(cell.name for cell in layout.top_cells())
            say(f"{path}: {count_cells(layout)} cells, top {', '.join(tops) or 'none'}, database unit {layout.dbu} um")
            sources[path] = layout
        first, second = sources[args.first], sources[args.second]
        if first.dbu != second.dbu:
            raise MergeError(f"database units differ: {first.dbu} um in {args.first}, {second.dbu} um in {args.second}")

        # Compare every cell that both blocks name
        shared = sorted({cell.name for cell in first.each_cell()} & {cell.name for cell in second.each_cell()})
        differing = [name for name in shared
                     if cell_content(first, first.cell(name)) != cell_content(second, second.cell(name))]
        say(f"{len(shared)} cell names in both blocks, {len(differing)} of them with other contents")
        if differing:
            more = f" and {len(differing) - SHOWN} more" if len(differing) > SHOWN else ""
            raise MergeError(f"cells of the same name differ between the blocks: {', '.join(differing[:SHOWN])}{more}")

        # Merge, keeping the first block's copy of each shared cell
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        library = read_layout(args.first)
        read_layout(args.second, options, into=library)
        tops = sorted(cell.name for cell in library.top_cells())
        say(f"merged: {count_cells(library)} cells, top {', '.join(tops)}")
        if set(tops) != expected or len(tops) != 2:
            raise MergeError(f"the library's top cells are {', '.join(tops) or 'none'}, "
                             f"not exactly {' and '.join(sorted(expected))}")

        # Write the library and read it back
        save = db.SaveLayoutOptions()
        save.gds2_write_timestamps = False
        library.write(args.output, save)
        written = read_layout(args.output)
        tops = sorted(cell.name for cell in written.top_cells())
        if set(tops) != expected or len(tops) != 2:
            raise MergeError(f"{args.output} reads back with top cells {', '.join(tops) or 'none'}")

        # Check each block's tree in the library against its own file
        for top in sorted(expected):
            source = first if first.has_cell(top) else second
            names = tree_names(source, top)
            if tree_names(written, top) != names:
                raise MergeError(f"{top} calls other cells in the library than in its own file")
            changed = [name for name in sorted(names)
                       if cell_content(written, written.cell(name)) != cell_content(source, source.cell(name))]
            if changed:
                raise MergeError(f"{top} changed in the library in {', '.join(changed[:SHOWN])}")
            say(f"{top}: {len(names)} cells, each as in its own file")
    except MergeError as error:
        say(f"FAIL {error}")
        return 1

    say(f"PASS wrote {args.output} with {' and '.join(sorted(expected))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
