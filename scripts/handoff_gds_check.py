#!/usr/bin/env python3
# ============================================================================
# handoff_gds_check.py  Read-back of the assembled top GDS in KLayout
# ============================================================================

# Failure seen once on a bad input: with the GDS cut to its first 30 MB, it
# printed "FAIL hand-off GDS: KLayout cannot read damaged.gds: Unexpected
# end-of-file (position=29999960, record number=3059637, cell=vvp) ...", and
# with the layout of the partition cell cleared, "FAIL hand-off GDS: top
# cells are ['vvp', 'RM_IHPSG13_2P_512x32_c2_bm_bist', ...], not vvp".

import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

TOP = "vvp"
DIE_UM = (4080.0, 2041.2)
PLACED = {"vvp_lane": 4, "vvp_pll": 1, "RM_IHPSG13_1P_256x64_c2_bm_bist": 1}
BELOW = {"RM_IHPSG13_2P_512x32_c2_bm_bist": 16}
NAME = "hand-off GDS"


def placements(layout, cell, target, memo):
    if cell.cell_index() == target:
        return 1
    if cell.cell_index() not in memo:
        total = 0
        for instance in cell.each_inst():
            count = instance.na * instance.nb if instance.is_regular_array() else 1
            total += count * placements(layout, layout.cell(instance.cell_index), target, memo)
        memo[cell.cell_index()] = total
    return memo[cell.cell_index()]


def fail(message):
    print(f"FAIL {NAME}: {message}")
    return 1


def main():
    if len(sys.argv) != 3:
        return fail("arguments are GDS EMPTY_LIST")
    gds, empty_list = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (gds, empty_list):
        if not path.is_file() or path.stat().st_size == 0:
            return fail(f"missing or empty input {path}")

    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as problem:
        return fail(f"KLayout cannot read {gds}: {str(problem).splitlines()[0]}")
    problems = []

    # Top cell and outline
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [TOP]:
        return fail(f"top cells are {[cell.name for cell in tops]}, not {TOP}")
    top = tops[0]
    outline = top.dbbox()
    if (round(outline.width(), 3), round(outline.height(), 3)) != DIE_UM:
        problems.append(f"outline {outline.width():.3f} x {outline.height():.3f} um, not {DIE_UM[0]} x {DIE_UM[1]}")

    # Instances of the top and macros below it
    placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    instances = sum(placed.values())
    for name, count in PLACED.items():
        if placed.get(name, 0) != count:
            problems.append(f"{placed.get(name, 0)} instances of {name} in {TOP}, not {count}")
    for name, count in BELOW.items():
        cell = layout.cell(name)
        found = placements(layout, top, cell.cell_index(), {}) if cell is not None else 0
        if found != count:
            problems.append(f"{found} placements of {name} below {TOP}, not {count}")

    # Empty cells against the list
    listed = set()
    # The first block of the list, up to its first blank line
    for line in empty_list.read_text().splitlines():
        if not line.strip():
            break
        if not line.startswith("#"):
            listed.add(line.split()[0])
    called = [layout.cell(index) for index in top.called_cells()]
    empty = {cell.name for cell in called if cell.is_empty()}
    for name in sorted(empty - listed):
        problems.append(f"cell {name} is empty and not listed")
    for name in sorted(listed - empty):
        problems.append(f"listed cell {name} is not an empty cell of {TOP}")
    for name in PLACED:
        cell = layout.cell(name)
        if cell is not None and cell.is_empty():
            problems.append(f"{name} has no layout")

    print(f"hand-off GDS: {gds}, top {TOP}, {instances} instances, {len(placed)} cells placed in it")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        return fail(problems[0])
    macros = ", ".join(f"{count} {name}" for name, count in {**PLACED, **BELOW}.items())
    print(f"PASS {NAME}: {instances} instances in {TOP}, {macros}, {len(empty)} empty cells as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
