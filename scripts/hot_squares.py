#!/usr/bin/env python3
# ============================================================================
# hot_squares.py
# Cells, units and route use of the top by square
# ============================================================================

import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import route_markers  # noqa: E402

BANDS = ["west end", "west pocket", "middle", "east pocket", "east end"]


def rows_of(path):
    if not os.path.exists(path):
        raise SystemExit(f"{path}: missing; run the attribution first")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise SystemExit(f"{path}:{number}: wrong number of columns")
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows


def square_of(x, y, size):
    return (int(x // size), int(y // size))


def slices_of(sources):
    return {source for source in sources.split("+") if source.startswith("slice_")}


class Square:
    def __init__(self):
        self.cells = 0
        self.cell_area = 0.0
        self.row_area = 0.0
        self.pins = 0
        self.holds = 0
        self.cone = 0
        self.markers = 0
        self.units = collections.Counter()
        self.capacity = {}
        self.usage = {}

    def density(self):
        return 100.0 * self.cell_area / self.row_area if self.row_area else float("nan")


def load(stem, markers_path):
    cells = rows_of(stem + "_cells.csv")
    square_rows = rows_of(stem + "_squares.csv")
    areas = collections.defaultdict(list)
    for row in rows_of(stem + "_areas.csv"):
        areas[row["area"]].append(tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")))

    xs = sorted({float(row["x0"]) for row in square_rows})
    if len(xs) < 2:
        raise SystemExit(f"{stem}_squares.csv: fewer than two columns of squares")
    size = xs[1] - xs[0]
    layers = [key[: -len("_capacity")] for key in square_rows[0] if key.endswith("_capacity")]

    squares = collections.defaultdict(Square)
    routed = False
    for row in square_rows:
        square = squares[square_of(float(row["x0"]) + size / 2, float(row["y0"]) + size / 2, size)]
        square.row_area = float(row["row_area"])
        for layer in layers:
            if row[layer + "_capacity"] != "":
                square.capacity[layer] = float(row[layer + "_capacity"])
                square.usage[layer] = float(row[layer + "_usage"])
                routed = True
    layers = [layer for layer in layers if any(square.capacity.get(layer) for square in squares.values())]
    if not any(square.row_area for square in squares.values()):
        raise SystemExit(f"{stem}_squares.csv: no row area in any square")

    for cell in cells:
        x, y = float(cell["x"]), float(cell["y"])
        width, height = float(cell["width"]), float(cell["height"])
        # Area is clipped to each square it covers, counts go by centre.
        x0, y0, x1, y1 = x - width / 2, y - height / 2, x + width / 2, y + height / 2
        for column in range(int(x0 // size), int(x1 // size) + 1):
            for line in range(int(y0 // size), int(y1 // size) + 1):
                overlap_x = min(x1, (column + 1) * size) - max(x0, column * size)
                overlap_y = min(y1, (line + 1) * size) - max(y0, line * size)
                if overlap_x > 0 and overlap_y > 0:
                    squares[(column, line)].cell_area += overlap_x * overlap_y
        if cell["class"] == "physical":
            continue
        square = squares[square_of(x, y, size)]
        square.cells += 1
        square.pins += int(cell["pins"])
        square.units[cell["unit"]] += 1
        if cell["class"] == "hold buffer":
            square.holds += 1
        if len(slices_of(cell["cone_sources"])) >= 2:
            square.cone += 1

    markers = []
    if markers_path:
        markers = route_markers.read(markers_path)
        if not markers:
            raise SystemExit(f"{markers_path}: no markers to rank the squares by; leave the report out to rank by density")
        for marker in markers:
            squares[square_of(marker["x"], marker["y"], size)].markers += 1
    return cells, squares, areas, size, layers if routed else [], markers


def band_edges(areas):
    west = areas.get("west_pocket")
    east = areas.get("east_pocket")
    if not west or not east:
        raise SystemExit("the areas file has no west_pocket or east_pocket")
    return [west[0][0], west[0][2], east[0][0], east[0][2]]


def band_of(x, edges):
    for index, edge in enumerate(edges):
        if x < edge:
            return BANDS[index]
    return BANDS[-1]


def inside(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def square_table(title, keys, squares, size, layers, out):
    out.append(title)
    header = f"{'Square um':>13} {'Markers':>7} {'Cells':>6} {'Density':>7} {'Pins':>6} {'Holds':>5} {'Cone':>5}  {'Top units by cells':<44}"
    for layer in layers:
        header += f" {layer:>5}"
    out.append(header)
    for key in keys:
        square = squares[key]
        units = ", ".join(f"{unit} {count}" for unit, count in square.units.most_common(3))
        text = (f"{key[0] * size:>6.0f},{key[1] * size:>6.0f} {square.markers:>7d} {square.cells:>6d} "
                f"{square.density():>6.1f}% {square.pins:>6d} {square.holds:>5d} {square.cone:>5d}  {units:<44}")
        for layer in layers:
            capacity = square.capacity.get(layer, 0.0)
            text += f" {100.0 * square.usage.get(layer, 0.0) / capacity:>4.0f}%" if capacity else f" {'-':>5}"
        out.append(text)
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="Hot squares of an attributed top database")
    parser.add_argument("stem", help="path and stem of the attribution's files, e.g. build/tess/reports/attribute_7_place")
    parser.add_argument("--markers", help="the detailed route's marker report, which ranks the squares")
    parser.add_argument("--focus", default="200,100,240,160", help="x0,y0,x1,y1 in um of squares to list")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, squares, areas, size, layers, markers = load(args.stem, args.markers)
    edges = band_edges(areas)
    spine = areas.get("spine")
    if not spine:
        raise SystemExit("the areas file has no spine")
    spine_y0, spine_y1 = spine[0][1], spine[0][3]

    out = [f"Hot squares of {args.stem}", f"{size:g} um squares, {len(cells)} cells"]
    if markers:
        out.append(f"ranked by the {len(markers)} markers of {args.markers}")
    else:
        out.append("ranked by density, then pins; no marker report given")
    out.append("Density is cell area, taps included, over row area. Cone counts cells fed from two slices or more")
    out.append("through the lane input cones.")
    if layers:
        # The router saves each gcell's nominal tracks as its capacity, and its
        # routed use plus the tracks that blockages and the layer adjustments
        # take away as its usage.
        out.append("Route use is the global router's saved usage over its nominal tracks, by layer, with the")
        out.append("tracks that blockages and layer adjustments take away counted as used.")
    else:
        out.append("No global-route data in this database.")
    out.append("")

    occupied = [key for key, square in squares.items() if square.row_area > 0]
    if markers:
        ranked = sorted(occupied, key=lambda key: (-squares[key].markers, -squares[key].density(), key))
    else:
        ranked = sorted(occupied, key=lambda key: (-squares[key].density(), -squares[key].pins, key))
    square_table(f"Hottest {args.top} squares", ranked[: args.top], squares, size, layers, out)
    if markers:
        densest = sorted(occupied, key=lambda key: (-squares[key].density(), -squares[key].pins, key))
        square_table(f"Densest {args.top} squares", densest[: args.top], squares, size, layers, out)

    fx0, fy0, fx1, fy1 = (float(value) for value in args.focus.split(","))
    focus = sorted((key for key in squares if fx0 <= key[0] * size < fx1 and fy0 <= key[1] * size < fy1),
                   key=lambda key: (key[1], key[0]))
    if not focus:
        raise SystemExit(f"no square lies in the focus {args.focus}")
    square_table(f"Squares in x {fx0:g} to {fx1:g} um, y {fy0:g} to {fy1:g} um", focus, squares, size, layers, out)
    focus_total = Square()
    for key in focus:
        focus_total.cells += squares[key].cells
        focus_total.markers += squares[key].markers
        focus_total.holds += squares[key].holds
        focus_total.cone += squares[key].cone
        focus_total.units.update(squares[key].units)
    out.append(f"focus squares together: {focus_total.cells} cells, {focus_total.markers} markers, "
               f"{focus_total.holds} hold buffers, {focus_total.cone} cone cells")
    out.append("  units: " + ", ".join(f"{unit} {count}" for unit, count in focus_total.units.most_common(8)))
    focus_cone = collections.Counter(cell["unit"] for cell in cells
                                     if len(slices_of(cell["cone_sources"])) >= 2
                                     and square_of(float(cell["x"]), float(cell["y"]), size) in focus)
    out.append("  cone cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in focus_cone.most_common(8)))
    out.append("")

    # Medians of the squares with rows, for scale
    def median(values):
        values = sorted(values)
        return values[len(values) // 2] if values else float("nan")
    # Squares mostly over a tile or bank would pull the medians down.
    full = [key for key in occupied if squares[key].row_area >= 0.5 * size * size]
    text = (f"median of the {len(full)} squares at least half in rows: {median([squares[k].cells for k in full])} cells, "
            f"{median([squares[k].density() for k in full]):.1f}% density, {median([squares[k].pins for k in full])} pins")
    for layer in layers:
        uses = [100.0 * squares[k].usage.get(layer, 0.0) / squares[k].capacity[layer] for k in full if squares[k].capacity.get(layer)]
        text += f", {layer} {median(uses):.0f}%"
    out.append(text)
    out.append("")

    # Units by band of x
    by_unit = collections.defaultdict(collections.Counter)
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for cell in cells:
        if cell["class"] == "physical":
            continue
        x, y = float(cell["x"]), float(cell["y"])
        by_unit[cell["unit"]][band_of(x, edges)] += 1
        sums[cell["unit"]][0] += x
        sums[cell["unit"]][1] += y
        sums[cell["unit"]][2] += 1
    out.append("Cells of each unit by band of x (edges at " + ", ".join(f"{edge:.1f}" for edge in edges) + " um)")
    out.append(f"{'Unit':<14} " + " ".join(f"{band:>12}" for band in BANDS) + f" {'Centroid um':>16}")
    for unit in sorted(by_unit, key=lambda name: (name.split("_")[0], name)):
        sx, sy, count = sums[unit]
        out.append(f"{unit:<14} " + " ".join(f"{by_unit[unit][band]:>12d}" for band in BANDS)
                   + f" {f'({sx / count:.1f},{sy / count:.1f})':>16}")
    out.append("")

    # Hold buffers
    holds = [cell for cell in cells if cell["class"] == "hold buffer"]
    out.append("Hold buffers")
    if not holds:
        out.append("  none in this database")
    else:
        in_spine = [cell for cell in holds if spine_y0 <= float(cell["y"]) <= spine_y1]
        loads = collections.Counter(cell["hold_load"] for cell in holds)
        spine_loads = collections.Counter(cell["hold_load"] for cell in in_spine)
        notches = [box for name, boxes in areas.items() if name.startswith("notch_") for box in boxes]
        in_notch = sum(1 for cell in holds if inside(notches, float(cell["x"]), float(cell["y"])))
        out.append(f"  {len(holds)} in all, {len(in_spine)} in the spine (y {spine_y0:.2f} to {spine_y1:.2f} um), "
                   f"{in_notch} in the notches")
        out.append("  by load, all:      " + ", ".join(f"{kind} {count}" for kind, count in loads.most_common()))
        out.append("  by load, in spine: " + ", ".join(f"{kind} {count}" for kind, count in spine_loads.most_common()))
        out.append("  by unit: " + ", ".join(f"{unit} {count}" for unit, count in
                                              collections.Counter(cell["unit"] for cell in holds).most_common(8)))
        out.append("  by band: " + ", ".join(f"{band} {count}" for band, count in
                                              collections.Counter(band_of(float(cell["x"]), edges) for cell in holds).most_common()))
        most = sorted(occupied, key=lambda key: -squares[key].holds)[:5]
        out.append("  squares with most: " + ", ".join(f"({key[0] * size:.0f},{key[1] * size:.0f}) {squares[key].holds}" for key in most))
    out.append("")

    # Lane input cones
    cone = [cell for cell in cells if len(slices_of(cell["cone_sources"])) >= 2]
    out.append("Lane input cones, cells fed from two slices or more")
    if not cone:
        out.append("  none found")
    else:
        in_focus = sum(1 for cell in cone if square_of(float(cell["x"]), float(cell["y"]), size) in focus)
        out.append(f"  {len(cone)} cells, {in_focus} in the focus squares, "
                   f"centroid ({sum(float(c['x']) for c in cone) / len(cone):.1f},{sum(float(c['y']) for c in cone) / len(cone):.1f}) um")
        out.append("  by band: " + ", ".join(f"{band} {count}" for band, count in
                                              collections.Counter(band_of(float(cell["x"]), edges) for cell in cone).most_common()))
        out.append("  by unit: " + ", ".join(f"{unit} {count}" for unit, count in
                                              collections.Counter(cell["unit"] for cell in cone).most_common(8)))
        most = sorted(occupied, key=lambda key: -squares[key].cone)[:6]
        out.append("  squares with most: " + ", ".join(f"({key[0] * size:.0f},{key[1] * size:.0f}) {squares[key].cone}" for key in most))
    out.append("")

    # Slices in their own notch
    out.append("Slice cells in their own tile's notch")
    out.append(f"{'Slice':<9} {'Named':>7} {'In notch':>9} {'All':>7} {'In notch':>9}")
    totals = [0, 0, 0, 0]
    for index in range(8):
        unit = f"slice_{index}"
        notch = areas.get(f"notch_{index}")
        if not notch:
            raise SystemExit(f"the areas file has no notch_{index}")
        own = [cell for cell in cells if cell["unit"] == unit]
        named = [cell for cell in own if cell["class"] == "named"]
        named_in = sum(1 for cell in named if inside(notch, float(cell["x"]), float(cell["y"])))
        all_in = sum(1 for cell in own if inside(notch, float(cell["x"]), float(cell["y"])))
        out.append(f"{unit:<9} {len(named):>7d} {named_in:>9d} {len(own):>7d} {all_in:>9d}")
        for position, value in enumerate((len(named), named_in, len(own), all_in)):
            totals[position] += value
    out.append(f"{'total':<9} {totals[0]:>7d} {totals[1]:>9d} {totals[2]:>7d} {totals[3]:>9d}")

    with open(args.out, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
