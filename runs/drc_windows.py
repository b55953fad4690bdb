#!/usr/bin/env python3
import json
import math
import re
import sys
from fractions import Fraction
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0
HALO_UM = 1.5
SMALL_UM = 2.0
BOUNDARY = (235, 0)


def fail(message):
    sys.exit(f"drc_windows: FAIL: {message}")


def read_note(run):
    report = run / "report.json"
    if not report.is_file():
        fail(f"no report {report}")
    try:
        drc = json.loads(report.read_text())["checks"]["drc"]
    except (ValueError, KeyError) as error:
        fail(f"{report}: no drc check ({error})")
    for note in drc.get("notes", []):
        match = re.fullmatch(r"the deck ran on (\d+) of the die's (\d+) windows; --seed draws others", note)
        if match:
            return drc["status"], int(match.group(1)), int(match.group(2))
    fail(f"{report}: no note of the windows the deck ran on")


# WINDOW PLACEMENT
# A window's GDS holds every shape that touches the window, so long straps and
# whole cells on its edges reach beyond it. Each small shape votes for the cell
# of the grid that holds its centre; the window is the cell with more than half
# of the votes and a third more than the next one.
def extent(layout):
    top = layout.top_cell()
    die = None
    xs = []
    ys = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if (info.layer, info.datatype) == BOUNDARY:
                die = box if die is None else die + box
            elif box.width() < SMALL_UM and box.height() < SMALL_UM:
                xs.append(box.center().x)
                ys.append(box.center().y)
    return die, xs, ys


def vote(xs, ys, grid):
    columns, rows, width, height = grid
    votes = {}
    for x, y in zip(xs, ys):
        cell = (min(int(x // width), columns - 1), min(int(y // height), rows - 1))
        votes[cell] = votes.get(cell, 0) + 1
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    best, count = ranked[0]
    second = ranked[1][1] if len(ranked) > 1 else 0
    if count * 2 <= len(xs) or count * 3 < 4 * second:
        return None, ranked[:3]
    return best, ranked[:3]


def windows_of(run):
    status, drawn, total = read_note(run)
    folder = run / "drc"
    files = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if len(files) != drawn:
        fail(f"{folder}: {len(files)} window GDS files, the report says {drawn}")
    tiles = {}
    grid = None
    for path in files:
        log = path.with_suffix(".log")
        if not log.is_file() or "DECK FINISHED" not in log.read_text():
            fail(f"{log}: missing, or the deck did not finish")
        if not path.with_suffix(".lyrdb").is_file():
            fail(f"{path.with_suffix('.lyrdb')}: missing")
        layout = kdb.Layout()
        layout.read(str(path))
        die, xs, ys = extent(layout)
        if die is None or len(xs) < 10:
            fail(f"{path}: no die boundary or too few shapes to place the window")
        columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
        if columns * rows != total:
            fail(f"{path}: a {columns} x {rows} grid of the die is not the report's {total} windows")
        grid = (columns, rows, die.width() / columns, die.height() / rows)
        cell, ranked = vote(xs, ys, grid)
        if cell is None:
            fail(f"{path}: no window holds most of its {len(xs)} small shapes: {ranked}")
        column, row = cell
        if (column, row) in tiles.values():
            fail(f"{path}: window ({column}, {row}) drawn twice")
        tiles[path.stem] = (column, row)
    check_markers(folder / "violations.txt", set(tiles.values()), grid)
    return status, total, grid, tiles


# every marker of the run must lie in one of the windows found
def check_markers(path, tiles, grid):
    if not path.is_file():
        fail(f"no report {path}")
    columns, rows, width, height = grid
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line {line!r}")
        x = (float(match.group(2)) + float(match.group(4))) / 2
        y = (float(match.group(3)) + float(match.group(5))) / 2
        near = {(c, r) for c in range(columns) for r in range(rows)
                if c * width - HALO_UM <= x <= (c + 1) * width + HALO_UM
                and r * height - HALO_UM <= y <= (r + 1) * height + HALO_UM}
        if not near & tiles:
            fail(f"{path}:{number}: marker at ({x:.3f}, {y:.3f}) um lies in no window found for this run")


# DRAWS TO COVER THE REST
# Expected number of further draws of `drawn` windows out of `total`, each
# uniform and independent, until every one of `left` windows is covered.
def expected_draws(left, drawn, total):
    expected = Fraction(0)
    for j in range(1, left + 1):
        missed = Fraction(math.comb(total - j, drawn), math.comb(total, drawn))
        expected += (-1) ** (j + 1) * math.comb(left, j) / (1 - missed)
    return float(expected)


def covered_within(left, drawn, total, draws):
    chance = Fraction(0)
    for j in range(left + 1):
        missed = Fraction(math.comb(total - j, drawn), math.comb(total, drawn))
        chance += (-1) ** j * math.comb(left, j) * missed ** draws
    return float(chance)


def main(runs):
    if not runs:
        fail("usage: drc_windows.py RUN_FOLDER...")
    union = set()
    times = {}
    grid = None
    for run in map(Path, runs):
        status, total, grid, tiles = windows_of(run)
        drawn = len(tiles)
        new = set(tiles.values()) - union
        union |= set(tiles.values())
        for tile in tiles.values():
            times[tile] = times.get(tile, 0) + 1
        print(f"{run}: drc {status}, {drawn} windows, {len(new)} new, union {len(union)} of {total}")
        print("  " + " ".join(f"{c},{r}" for c, r in sorted(tiles.values(), key=lambda t: (t[1], t[0]))))
    columns, rows = grid[0], grid[1]
    print(f"union {len(union)} of {total} windows, {total - len(union)} never drawn")
    print(f"grid {columns} x {rows}, windows of {grid[2]:.4f} x {grid[3]:.4f} um, row 0 at the south edge")
    for row in reversed(range(rows)):
        print(f"  {row:2d} " + "".join("#" if (c, row) in union else "." for c in range(columns)))
    # how often each window was drawn, against draws uniform over the die
    draws = len(runs)
    share = drawn / total
    print(f"windows drawn k times in {draws} draws, and as many as uniform draws would give:")
    for k in range(draws + 1):
        count = sum(1 for c in range(columns) for r in range(rows) if times.get((c, r), 0) == k)
        uniform = total * math.comb(draws, k) * share ** k * (1 - share) ** (draws - k)
        print(f"  {k}: {count:3d}  uniform {uniform:6.1f}")
    never = [c for c in range(columns) if not any((c, r) in union for r in range(rows))]
    if never:
        print(f"columns never drawn: {never}")
    left = total - len(union)
    print(f"if draws were uniform, expected further draws to cover the rest: {expected_draws(left, drawn, total):.1f}")
    for chance in (0.5, 0.9, 0.99):
        draws = next(k for k in range(1, 1000) if covered_within(left, drawn, total, k) >= chance)
        print(f"  {draws} further draws cover the rest with {chance:.0%} chance")
    print(f"expected draws to cover all from none: {expected_draws(total, drawn, total):.1f}")


if __name__ == "__main__":
    main(sys.argv[1:])
