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
# of the votes and a third more than the next one. Where a dense column of
# shapes in the halo splits the vote (an SRAM's pin edge beside a window of
# the compact grade), the window is the cell that holds the middle of the
# span of the centres, if that span is no wider than a cell and its halo.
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


def span_cell(xs, ys, grid):
    columns, rows, width, height = grid
    if max(xs) - min(xs) > width + 2 * HALO_UM or max(ys) - min(ys) > height + 2 * HALO_UM:
        return None
    x = (max(xs) + min(xs)) / 2
    y = (max(ys) + min(ys)) / 2
    return min(int(x // width), columns - 1), min(int(y // height), rows - 1)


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
            cell = span_cell(xs, ys, grid)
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


# TARGET WINDOWS
# A window is a target when any part of a standard cell's outline lies in it,
# fill and taps included. Outlines come from the placed components of a DEF and
# the sizes of their macros in the LEF files; blocks (SRAMs, the sensor) are
# kept apart to say what covers the windows without cells.
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not path.is_file():
            fail(f"no LEF {path}")
        kind = name = None
        entry = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and kind is None:
                kind, name, entry = words[0], words[1], {"file": path}
            elif kind and words[0] == "CLASS" and "class" not in entry:
                entry["class"] = " ".join(words[1:words.index(";")] if ";" in words else words[1:])
            elif kind and words[0] == "SIZE" and "size" not in entry:
                try:
                    entry["size"] = (Fraction(words[1]), Fraction(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unparsed SIZE line {line.strip()!r}")
            elif kind and words[0] == "END" and words[1:2] == [name]:
                if kind == "MACRO" and ("class" not in entry or "size" not in entry):
                    fail(f"{path}:{number}: macro {name} has no CLASS or SIZE")
                table = macros if kind == "MACRO" else sites
                old = table.get(name)
                if old and (old.get("class"), old.get("size")) != (entry.get("class"), entry.get("size")):
                    fail(f"{path}:{number}: {name} differs from its copy in {old['file']}")
                table.setdefault(name, entry)
                kind = name = None
        if kind:
            fail(f"{path}: {kind} {name} has no END")
    return macros, sites


def statements(path, section):
    text = path.read_text()
    start = re.search(rf"^{section} (\d+) ;", text, re.M)
    end = re.search(rf"^END {section}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        fail(f"{path}: no {section} section")
    body = text[start.end():end.start()]
    items = [item.split() for item in body.split(";") if item.strip()]
    if len(items) != int(start.group(1)):
        fail(f"{path}: {section} says {start.group(1)} and holds {len(items)}")
    return text[:start.start()], items


def read_def(path, macros, sites):
    if not path.is_file():
        fail(f"no DEF {path}")
    head, components = statements(path, "COMPONENTS")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or rectangular DIEAREA before COMPONENTS")
    dbu = int(units.group(1))
    die = tuple(int(value) for value in die.groups())
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", head, re.M):
        site, x, y, _, nx, ny, sx, sy = match.groups()
        if site not in sites:
            fail(f"{path}: row site {site} is in no LEF")
        width, height = (int(value * dbu) for value in sites[site]["size"])
        x, y, nx, ny, sx, sy = map(int, (x, y, nx, ny, sx, sy))
        rows.append((x, y, x + (nx - 1) * sx + width, y + (ny - 1) * sy + height))
    if not rows:
        fail(f"{path}: no ROW before COMPONENTS")
    cells = []
    blocks = []
    for words in components:
        if words[:1] != ["-"] or len(words) < 3:
            fail(f"{path}: unparsed component {' '.join(words)!r}")
        name, macro = words[1], words[2]
        if macro not in macros:
            fail(f"{path}: component {name} is a {macro}, which is in no LEF")
        place = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not place or words[place[0] + 1] != "(" or words[place[0] + 4] != ")":
            fail(f"{path}: component {name} is not placed")
        x, y = int(words[place[0] + 2]), int(words[place[0] + 3])
        orient = words[place[0] + 5]
        width, height = (int(value * dbu) for value in macros[macro]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        elif orient not in ("N", "S", "FN", "FS"):
            fail(f"{path}: component {name} has orientation {orient}")
        box = (x, y, x + width, y + height)
        kind = macros[macro]["class"]
        if kind.startswith("CORE"):
            cells.append((name, box, kind in ("CORE SPACER", "CORE WELLTAP")))
        elif kind.startswith("BLOCK"):
            blocks.append((name, box))
        else:
            fail(f"{path}: component {name} is a {macro} of class {kind}")
    return dbu, die, rows, cells, blocks


def covered(boxes, window):
    # area of the union of the boxes inside the window
    x0, y0, x1, y1 = window
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (right - left) * (high - low)
                top = high
            elif high > top:
                area += (right - left) * (high - top)
                top = high
    return area


def targets_of(def_path, lef_paths):
    macros, sites = read_lefs(lef_paths)
    dbu, die, rows, cells, blocks = read_def(def_path, macros, sites)
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    columns = math.ceil(width / (WINDOW_UM * dbu) - 1e-6)
    grid_rows = math.ceil(height / (WINDOW_UM * dbu) - 1e-6)
    logic = {}
    filler = {}
    for name, (a, b, c, d), fill in cells:
        if a < x0 or b < y0 or c > x1 or d > y1:
            fail(f"{def_path}: cell {name} lies outside the die")
        # windows that the outline overlaps with a positive area, in exact integers
        for column in range((a - x0) * columns // width, ((c - x0) * columns - 1) // width + 1):
            for row in range((b - y0) * grid_rows // height, ((d - y0) * grid_rows - 1) // height + 1):
                counts = filler if fill else logic
                counts[(column, row)] = counts.get((column, row), 0) + 1
    grid = (columns, grid_rows, width / dbu / columns, height / dbu / grid_rows)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    empty = {}
    for column in range(columns):
        for row in range(grid_rows):
            if (column, row) in logic or (column, row) in filler:
                continue
            window = (x0 + Fraction(column * width, columns), y0 + Fraction(row * height, grid_rows),
                      x0 + Fraction((column + 1) * width, columns), y0 + Fraction((row + 1) * height, grid_rows))
            area = (window[2] - window[0]) * (window[3] - window[1])
            under = [name for name, box in blocks if covered([box], window)]
            share_blocks = covered([box for _, box in blocks], window) / area
            share_rows = covered(rows, window) / area
            share_margin = 1 - covered([core], window) / area
            empty[(column, row)] = (share_blocks, share_margin, share_rows, under)
    summary = {"cells": len(cells), "fill": sum(1 for cell in cells if cell[2]), "blocks": len(blocks)}
    return grid, logic, filler, empty, summary


def tile_list(tiles):
    return " ".join(f"{c},{r}" for c, r in sorted(tiles, key=lambda t: (t[1], t[0])))


def print_targets(def_path, lef_paths, targets):
    grid, logic, filler, empty, summary = targets
    columns, rows = grid[0], grid[1]
    found = set(logic) | set(filler)
    print(f"target windows of {def_path}: every window that any part of a standard-cell outline overlaps, "
          f"fill and taps included, with sizes from {len(lef_paths)} LEF files")
    print(f"  {summary['cells']} standard cells ({summary['fill']} fill, decap and tap cells), "
          f"{summary['blocks']} blocks")
    print(f"  {len(found)} of {columns * rows} windows hold standard cells: {len(logic)} logic cells, "
          f"{len(found - set(logic))} only fill and taps")
    print(f"  grid {columns} x {rows}, windows of {grid[2]:.4f} x {grid[3]:.4f} um, row 0 at the south edge")
    for row in reversed(range(rows)):
        print(f"    {row:2d} " + "".join("#" if (c, row) in found else "." for c in range(columns)))
    print(f"  targets ({len(found)}): {tile_list(found)}")
    if found - set(logic):
        print(f"  only fill and taps: {tile_list(found - set(logic))}")
    print(f"  windows without standard cells ({len(empty)}), with the shares of their area under blocks, "
          f"in the die margin outside the rows' bounding box, in rows, and in none of these (halos and channels):")
    for tile in sorted(empty, key=lambda t: (t[1], t[0])):
        blocks, margin, in_rows, under = empty[tile]
        print(f"    {tile[0]},{tile[1]}: {float(blocks):.0%} under blocks, {float(margin):.0%} die margin, "
              f"{float(in_rows):.0%} rows, {float(1 - blocks - margin - in_rows):.0%} neither; "
              f"blocks {' '.join(sorted(under)) or 'none'}")
    few = sorted((count, tile) for tile, count in logic.items() if count < 10)
    if few:
        print("  windows with fewer than 10 logic cells: "
              + " ".join(f"{t[0]},{t[1]} ({count})" for count, t in few))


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


USAGE = "usage: drc_windows.py [--def DEF --lef LEF...] RUN_FOLDER..."


def arguments(args):
    def_path = None
    lefs = []
    runs = []
    words = iter(args)
    for word in words:
        if word in ("--def", "--lef"):
            value = next(words, None)
            if value is None:
                fail(f"{word} needs a file; {USAGE}")
            if word == "--def":
                if def_path is not None:
                    fail(f"one --def only; {USAGE}")
                def_path = Path(value)
            else:
                lefs.append(Path(value))
        elif word.startswith("--"):
            fail(f"unknown option {word}; {USAGE}")
        else:
            runs.append(word)
    if (def_path is None) != (not lefs):
        fail(f"--def and --lef go together; {USAGE}")
    if not runs and def_path is None:
        fail(USAGE)
    return def_path, lefs, runs


def main(args):
    def_path, lefs, runs = arguments(args)
    found = None
    if def_path is not None:
        targets = targets_of(def_path, lefs)
        print_targets(def_path, lefs, targets)
        found = set(targets[1]) | set(targets[2])
        if not runs:
            return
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
        line = f"{run}: drc {status}, {drawn} windows, {len(new)} new, union {len(union)} of {total}"
        if found is not None:
            if grid[:2] != targets[0][:2] or abs(grid[2] - targets[0][2]) > 1e-3 or abs(grid[3] - targets[0][3]) > 1e-3:
                fail(f"{run}: its grid {grid} is not the DEF's {targets[0]}")
            line += f"; targets {len(new & found)} new, {len(union & found)} of {len(found)}"
        print(line)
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
    if found is not None:
        print(f"targets drawn {len(union & found)} of {len(found)}, {len(found - union)} never drawn")
        print("  # target drawn, o target never drawn, - drawn without standard cells, . neither")
        for row in reversed(range(rows)):
            print(f"  {row:2d} " + "".join("#o-."[((c, row) not in union) + 2 * ((c, row) not in found)]
                                          for c in range(columns)))
        print(f"  targets never drawn: {tile_list(found - union) or 'none'}")


if __name__ == "__main__":
    main(sys.argv[1:])
