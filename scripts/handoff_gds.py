#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py  Assembled GDS of the top with its sub-layouts
# ============================================================================

# A cell that the top GDS leaves empty is filled from its source. A cell
# that is already filled must equal the source's cell by cell, or the merge
# stops, since the flow merges by name and a stale source would go unseen.
#
# Failure seen once on a bad input: given a top GDS whose partition cell had
# been emptied, and no partition source, it printed "FAIL handoff_gds:
# .../RM_IHPSG13_2P_512x32_c2_bm_bist.gds: the top instantiates no cell
# RM_IHPSG13_2P_512x32_c2_bm_bist" after listing "cell vvp_lane is empty and
# matches no allowed name". With the partition's GDS added to the sources it
# filled the cell, and the read-back found the 16 2P SRAMs again.

import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db


def shape_key(shape):
    # Label placement flags differ between the kit's SRAM files
    if shape.is_text():
        return f"text {shape.text.string} {shape.text.trans}"
    return str(shape)


def signature(layout, cell):
    # Distinct shapes only: the flow's merge adds a cell that two sources
    # share by name once from each, so the top GDS can hold it twice.
    shapes = []
    for index in layout.layer_indexes():
        distinct = {shape_key(shape) for shape in cell.shapes(index).each()}
        if distinct:
            shapes.append((str(layout.get_info(index)), len(distinct), hash(tuple(sorted(distinct)))))
    children = {(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb,
                 str(instance.a), str(instance.b)) for instance in cell.each_inst()}
    return (str(cell.bbox()), tuple(sorted(shapes)), len(children), hash(tuple(sorted(children))))


def doubled(layout, cell):
    return any(len({shape_key(shape) for shape in cell.shapes(index).each()}) < cell.shapes(index).size()
               for index in layout.layer_indexes())


def drawn(layout, cell):
    # Shapes on a drawing purpose (0), as opposed to pin, label and outline layers
    return any(layout.get_info(index).datatype == 0 and not cell.begin_shapes_rec(index).at_end()
               for index in layout.layer_indexes())


def tree(layout, cell):
    return [layout.cell(index) for index in cell.called_cells()] + [cell]


def main():
    if len(sys.argv) < 6:
        print("FAIL handoff_gds: arguments are TOP_GDS OUT_GDS EMPTY_LIST ALLOW_EMPTY SOURCE...")
        return 1
    top_gds, out_gds, empty_list, allow_empty = sys.argv[1:5]
    sources = sys.argv[5:]
    allowed = re.compile(f"^({allow_empty})$")
    problems = []

    for path in [top_gds] + sources:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            print(f"FAIL handoff_gds: missing or empty input {path}")
            return 1

    target = db.Layout()
    target.read(top_gds)
    tops = target.top_cells()
    if len(tops) != 1:
        print(f"FAIL handoff_gds: {top_gds} has {len(tops)} top cells")
        return 1
    top = tops[0]
    empty_in_source = {}
    filled = []

    for path in sources:
        source = db.Layout()
        source.read(path)
        if len(source.top_cells()) != 1:
            problems.append(f"{path} has {len(source.top_cells())} top cells")
            continue
        source_top = source.top_cells()[0]
        name = source_top.name
        for cell in tree(source, source_top):
            if cell.is_empty():
                empty_in_source.setdefault(cell.name, []).append(Path(path).name)
        if abs(source.dbu - target.dbu) > 1e-12:
            problems.append(f"{path}: database unit {source.dbu} against {target.dbu}")
            continue
        placed = target.cell(name)
        if placed is None:
            problems.append(f"{path}: the top instantiates no cell {name}")
            continue

        # A filled cell must be this source's, cell by cell
        shared = [cell for cell in tree(source, source_top) if target.cell(cell.name) is not None
                  and not target.cell(cell.name).is_empty()]
        differing = [cell.name for cell in shared
                     if signature(source, cell) != signature(target, target.cell(cell.name))]
        if differing:
            problems.append(f"{path}: {len(differing)} cells differ from the top GDS's, first {differing[:3]}")
            continue
        if not placed.is_empty():
            print(f"handoff_gds: {name} already in the top GDS, {len(shared)} cells equal to {Path(path).name}")
            continue

        # Fill: drop the cells the top already holds, then add the rest by name
        for cell in shared:
            if cell.cell_index() != source_top.cell_index():
                source.cell(cell.cell_index()).clear()
        with tempfile.TemporaryDirectory(dir=Path(out_gds).parent) as scratch:
            part = Path(scratch) / "part.gds"
            source.write(str(part))
            options = db.LoadLayoutOptions()
            options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
            target.read(str(part), options)
        filled.append((name, Path(path).name, drawn(target, target.cell(name))))
        print(f"handoff_gds: {name} filled from {Path(path).name}, {len(shared)} cells shared")

    # Cells left empty
    if len(target.top_cells()) != 1 or target.top_cells()[0].name != top.name:
        problems.append(f"top cells after the merge: {[cell.name for cell in target.top_cells()]}")
    empty = sorted(cell.name for cell in tree(target, top) if cell.is_empty())
    # The top's own wiring can repeat a shape, and is left out
    twice = sorted(cell.name for cell in tree(target, top) if cell.name != top.name and doubled(target, cell))
    for name in empty:
        if not allowed.match(name):
            problems.append(f"cell {name} is empty and matches no allowed name")
        elif name not in empty_in_source:
            problems.append(f"cell {name} is empty, and no source holds it empty")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL handoff_gds: {problems[0]}")
        return 1

    target.write(out_gds)
    with open(empty_list, "w") as listing:
        listing.write("# Cells of the assembled GDS without layout, and the source that leaves\n")
        listing.write("# each empty as well. Generated by scripts/handoff_gds.py.\n")
        for name in empty:
            listing.write(f"{name:44s} empty in {', '.join(empty_in_source[name])}\n")
        listing.write("\n# Cells filled by the merge, and from which file\n")
        for name, source, has_layout in filled:
            content = "layout" if has_layout else "stand-in, outline and pins only, no drawn layer"
            listing.write(f"{name:44s} {content}, from {source}\n")
        listing.write("\n# Cells that hold some shapes twice, as the flow's merge left them\n")
        for name in twice:
            listing.write(f"{name}\n")
    print(f"handoff_gds: {out_gds}, {len(empty)} empty cells, {len(twice)} with shapes twice, listed in {Path(empty_list).name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
