#!/usr/bin/env python3
# ============================================================================
# ir_hierarchy.py
# Sums tile and top IR drop, names hot spots
# ============================================================================

import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# ----------------------------------------------------------------------------
# Limits and solver constants
# ----------------------------------------------------------------------------

MARGIN = 1.25
LIMIT_PCT = 3.0

# OpenROAD's solver joins every pin shape of an instance to the instance's
# one sink node through a fixed 1 mOhm link, so a tile copy's pins sit
# within that link's drop of the node that the voltage map reports.
TERMINAL_OHMS = 0.001

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
                  "Node1 Layer,Node1 X location,Node1 Y location,Current")
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
RAILS = ("VDD", "VSS")
REGIONS = ("lower arm", "over notch", "upper west")
NEAR_UM = 1.0
SPOTS = 5
SEPARATION_UM = {"tile": 2.0, "top": 6.0}


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    match = re.match(r"(g_\w+\[\d+\]\.u_\w+)(?:[./]|$)", name) or re.match(r"(u_\w+)[./]", name)
    return match.group(1) if match else "top"


# ----------------------------------------------------------------------------
# Sign-off's files
# ----------------------------------------------------------------------------

def read_text(path):
    if not path.is_file():
        fail(f"{path}: missing")
    text = path.read_text()
    if not text.strip():
        fail(f"{path}: empty")
    return text


def read_script(path):
    text = read_text(path)
    found = {}
    for key in ("net", "volts"):
        match = re.search(rf'^set ::so::{key} "([^"]+)"$', text, re.M)
        if not match:
            fail(f"{path}: no ::so::{key} line")
        found[key] = match.group(1)
    match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path}: no ::so::watts line")
    tokens = re.findall(r'"([^"]*)"', match.group(1))
    if not tokens or len(tokens) % 2:
        fail(f"{path}: unparsed ::so::watts list")
    try:
        watts = {unescape(name): float(value) for name, value in zip(tokens[0::2], tokens[1::2])}
        volts = float(found["volts"])
    except ValueError:
        fail(f"{path}: unparsed power or supply value")
    return found["net"], volts, watts


def read_log(path):
    text = read_text(path)
    if "SCRIPT FINISHED" not in text:
        fail(f"{path}: the solver did not finish")
    found = {}
    for key, unit in (("Total power", "W"), ("Supply voltage", "V"), ("Worstcase IR drop", "V")):
        match = re.search(rf"^{key}\s*:\s*(\S+)\s*{unit}\s*$", text, re.M)
        if not match:
            fail(f"{path}: no '{key}' line")
        try:
            found[key] = float(match.group(1))
        except ValueError:
            fail(f"{path}: unparsed '{key}' value")
    return found


def read_map(path, nominal):
    if not path.is_file():
        fail(f"{path}: missing")
    rows = []
    with path.open() as source:
        header = source.readline().rstrip("\n")
        if header != VOLTAGE_HEADER:
            fail(f"{path}: header is not the solver's voltage map ({header[:40]!r})")
        for number, line in enumerate(source, 2):
            fields = line.split(",")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path}:{number}: unparsed row {line.strip()[:60]!r}")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed row {line.strip()[:60]!r}")
            rows.append((unescape(fields[0]), x, y, abs(volts - nominal)))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_nodes(path, layer):
    if not path.is_file():
        fail(f"{path}: missing")
    rows = {}
    prefix = layer + ","
    with path.open() as source:
        if source.readline().rstrip("\n") != CURRENT_HEADER:
            fail(f"{path}: header is not the solver's current map")
        for number, line in enumerate(source, 2):
            if not line.startswith(prefix):
                continue
            fields = line.split(",")
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed row")
            try:
                for first in (0, 3):
                    if fields[first] == layer:
                        x, y = round(float(fields[first + 1]) * 1000), round(float(fields[first + 2]) * 1000)
                        rows.setdefault(y, set()).add(x)
            except ValueError:
                fail(f"{path}:{number}: unparsed row")
    if not rows:
        fail(f"{path}: no {layer} node")
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path))
        power = report["checks"]["power"]
        figure = power["figures"]["power_mw"]["value"]
        total = next(item["text"] for item in power["items"] if item["name"] == "total")
        window = next(note for note in power["notes"] if note.startswith("activity is counted"))
    except (ValueError, KeyError, TypeError, StopIteration):
        fail(f"{path}: no power figure, total item or activity window")
    if power["status"] != "pass":
        fail(f"{path}: the power check did not pass, so its figure is no power-virus power")
    databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    if len(databases) != 1:
        fail(f"{path}: expected one database among the run's inputs")
    return {"power_w": figure / 1000.0, "total": total, "window": window,
            "database": databases[0], "digest": report["inputs"][databases[0]]}


def read_cells(path, report):
    lines = read_text(path).splitlines()
    match = re.match(r"# database\t(.+)$", lines[0])
    if not match:
        fail(f"{path}: no database line")
    if not Path(match.group(1)).is_file():
        fail(f"{path}: its database {match.group(1)} is missing")
    digest = hashlib.sha256()
    with open(match.group(1), "rb") as source:
        for block in iter(lambda: source.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() != report["digest"]:
        fail(f"{path}: {match.group(1)} is not the database of sign-off's run ({report['database']})")
    cells = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        try:
            cells[unescape(fields[0])] = (fields[1], fields[2], fields[3], *map(float, fields[4:10]))
        except (ValueError, IndexError, TypeError):
            fail(f"{path}:{number}: unparsed row")
    if not cells:
        fail(f"{path}: no instances")
    return cells


# ----------------------------------------------------------------------------
# Tile abstract and placement
# ----------------------------------------------------------------------------

def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def read_abstract(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for net in RAILS:
        block = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", text, re.M | re.S)
        if not block:
            fail(f"{path}: no PIN {net}")
        pins[net] = shapes(block.group(1))
        layers = {layer for layer, _ in pins[net]}
        if len(layers) != 1:
            fail(f"{path}: {net} pins lie on {sorted(layers)}, not on one layer")

    # The L is two OVERLAP rectangles, the full-height west column and the
    # north bar, which leave the notch at the south-east corner.
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    overlap = [box for layer, box in shapes(block.group(1) if block else "") if layer == "OVERLAP"]
    column = [box for box in overlap if box[1] == 0.0 and box[3] == height]
    bar = [box for box in overlap if box[1] > 0.0 and box[2] == width]
    if len(overlap) != 2 or len(column) != 1 or len(bar) != 1:
        fail(f"{path}: the OVERLAP obstructions are not the two rectangles of the L")
    return (width, height), pins, (column[0][2], bar[0][1])


def placed(point, orient, origin, size):
    (px, py), (x, y), (width, height) = point, origin, size
    if orient == "R0":
        return x + px, y + py
    if orient == "MY":
        return x + width - px, y + py
    if orient == "MX":
        return x + px, y + height - py
    if orient == "R180":
        return x + width - px, y + height - py
    fail(f"orientation {orient} is not handled")


def placed_box(box, orient, origin, size):
    (ax, ay), (bx, by) = placed(box[:2], orient, origin, size), placed(box[2:], orient, origin, size)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def touches(nodes, box):
    x0, y0, x1, y1 = (round(value * 1000) for value in box)
    return any(x0 <= x <= x1 for y in range(y0, y1 + 1) for x in nodes.get(y, ()))


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def physical(cell):
    return cell[1].startswith(PHYSICAL)


class Level:
    def __init__(self, label, folder, cells_path):
        self.label = label
        self.folder = folder
        self.report = read_report(folder / "report.json")
        self.cells = read_cells(cells_path, self.report)
        self.logic = [(name, cell) for name, cell in self.cells.items() if not physical(cell)]
        self.rails = {}
        for net in RAILS:
            name, volts, watts = read_script(folder / "ir" / f"{net}.tcl")
            if name != net:
                fail(f"{folder}/ir/{net}.tcl: solves net {name}")
            log = read_log(folder / "ir" / f"{net}.log")
            used = sum(watts.values())
            if f"{used:.2e}" != f"{log['Total power']:.2e}":
                fail(f"{folder}/ir/{net}.log: total power {log['Total power']:.2e} W is not its script's {used:.3e} W")
            nominal = 0.0 if log["Supply voltage"] == 0.0 else volts
            self.rails[net] = {"volts": volts, "nominal": nominal, "watts": watts,
                               "used_w": used, "log_drop": log["Worstcase IR drop"]}
        if abs(self.rails["VDD"]["used_w"] - self.rails["VSS"]["used_w"]) > 1e-12:
            fail(f"{folder}/ir: VDD and VSS were solved at different power")
        self.used_w = self.rails["VDD"]["used_w"]
        self.virus_w = self.report["power_w"]
        self.factor = MARGIN * self.virus_w / self.used_w

    def drop_map(self, net):
        rail = self.rails[net]
        path = self.folder / "ir" / f"{net}.voltage.csv"
        rows = read_map(path, rail["nominal"])
        if len(rows) != len(self.cells):
            fail(f"{path}: {len(rows)} rows for the {len(self.cells)} instances of the database, "
                 f"so the map is cut or belongs to another layout")
        worst = max(row[3] for row in rows)
        printed = rail["log_drop"]
        rounding = 0.5 * 10 ** (math.floor(math.log10(printed)) - 2) if printed > 0 else 0.0
        if worst > printed + rounding + 1e-6:
            fail(f"{path}: worst drop {worst * 1e3:.3f} mV exceeds its log's {printed * 1e3:.3f} mV")
        return rows


# ----------------------------------------------------------------------------
# Hot spots
# ----------------------------------------------------------------------------

def holds(cell, x, y, margin=0.001):
    return cell[5] - margin <= x <= cell[7] + margin and cell[6] - margin <= y <= cell[8] + margin


def distance(cell, x, y):
    return math.hypot(max(cell[5] - x, 0.0, x - cell[7]), max(cell[6] - y, 0.0, y - cell[8]))


def name_spot(level, instance, x, y):
    cell = level.cells.get(instance)
    if cell is None or not holds(cell, x, y):
        fail(f"{level.label}: node of {instance} at ({x:.3f}, {y:.3f}) lies in no box of that name in the database")
    if not physical(cell):
        return instance, ""

    # A filler or tap draws nothing, so the spot goes to the logic cell
    # nearest its node.
    near = []
    for name, other in level.logic:
        gap = distance(other, x, y)
        if gap <= NEAR_UM:
            centre = math.hypot((other[5] + other[7]) / 2 - x, (other[6] + other[8]) / 2 - y)
            near.append((gap, centre, name))
    if not near:
        return instance, f"no logic cell within {NEAR_UM:g} um"
    return min(near)[2], f"node on {instance}"


def region_of(x, y, notch):
    if y < notch[1]:
        return "lower arm"
    return "over notch" if x >= notch[0] else "upper west"


def spots(rows, separation):
    chosen = []
    for row in sorted(rows, key=lambda row: -row[3]):
        if all(math.hypot(row[1] - other[1], row[2] - other[2]) >= separation for other in chosen):
            chosen.append(row)
            if len(chosen) == SPOTS:
                break
    return chosen


def spot_table(level, net, rows, supply, notch):
    separation = SEPARATION_UM[level.label]
    lines = [f"\n{level.label} {net}, worst spots at least {separation:g} um apart\n",
             f"  {'run mV':>7} {'virus mV':>8} {'x1.25 mV':>8} {'%':>6} {'x':>8} {'y':>8}  "
             f"{'cell':40} {'unit':20} note\n"]
    for instance, x, y, drop in spots(rows, separation):
        cell, note = name_spot(level, instance, x, y)
        if level.label == "tile":
            note = "; ".join(filter(None, (region_of(x, y, notch), note)))
        lines.append(f"  {drop * 1e3:7.3f} {drop * level.factor / MARGIN * 1e3:8.3f} "
                     f"{drop * level.factor * 1e3:8.3f} {100 * drop * level.factor / supply:6.3f} "
                     f"{x:8.3f} {y:8.3f}  {cell:40} {unit_of(cell):20} {note}\n")
    return lines


def region_table(tile, net, rows, notch):
    lines = [f"\ntile {net} by region, notch from x {notch[0]:g} um and below y {notch[1]:g} um\n"]
    for region in REGIONS:
        instance, x, y, drop = max((row for row in rows if region_of(row[1], row[2], notch) == region),
                                   key=lambda row: row[3])
        cell, _ = name_spot(tile, instance, x, y)
        lines.append(f"  {region:11} {drop * tile.factor * 1e3:6.3f} mV at x1.25, ({x:.2f}, {y:.2f}) {cell}\n")
    return lines


def unit_table(tile, notch):
    units = {}
    for name, cell in tile.logic:
        region = region_of((cell[5] + cell[7]) / 2, (cell[6] + cell[8]) / 2, notch)
        units.setdefault(unit_of(name), dict.fromkeys(REGIONS, 0))[region] += 1
    lines = [f"\ntile logic cells by unit and region\n  {'unit':15} {'cells':>6}"
             + "".join(f" {region:>11}" for region in REGIONS) + "\n"]
    for unit, counts in sorted(units.items()):
        total = sum(counts.values())
        lines.append(f"  {unit:15} {total:6d}"
                     + "".join(f" {100 * counts[region] / total:10.1f}%" for region in REGIONS) + "\n")
    return lines


# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

def check_copies(tile, top, size):
    copies = sorted(name for name, cell in top.cells.items() if cell[0] == "tess_tile")
    if not copies:
        fail("the top's database holds no tess_tile instance")
    for name in copies:
        cell = top.cells[name]
        if abs(cell[7] - cell[5] - size[0]) > 0.001 or abs(cell[8] - cell[6] - size[1]) > 0.001:
            fail(f"{name}: box {cell[7] - cell[5]:.3f} x {cell[8] - cell[6]:.3f} um is not the abstract's")
        counted = top.rails["VDD"]["watts"].get(name)
        if counted is None or abs(counted - tile.virus_w) > 1e-9:
            fail(f"{name}: counted at {counted} W in the top's IR run, not at the tile's {tile.virus_w} W")
    return copies


def copy_drops(top, net, rows, copies, pins, size, tile_worst):
    by_name = {row[0]: row for row in rows}
    nodes = read_nodes(top.folder / "ir" / f"{net}.current.csv", pins[0][0])
    drops = {}
    for name in copies:
        cell = top.cells[name]
        origin, orient = (cell[5], cell[6]), cell[2]
        boxes = [placed_box(box, orient, origin, size) for _, box in pins]
        row = by_name.get(name)
        if row is None:
            fail(f"{top.folder}/ir/{net}.voltage.csv: no row for {name}")
        mean_x = sum(box[0] + box[2] for box in boxes) / 2 / len(boxes)
        mean_y = sum(box[1] + box[3] for box in boxes) / 2 / len(boxes)
        if abs(mean_x - row[1]) > 0.002 or abs(mean_y - row[2]) > 0.002:
            fail(f"{name} {net}: pins mapped to a mean of ({mean_x:.3f}, {mean_y:.3f}), "
                 f"but the solver's node is at ({row[1]:.3f}, {row[2]:.3f})")

        # The solver may merge a pin's own node into a via node nearby, so
        # a pin counts as found when any grid node lies on it.
        missing = [box for box in boxes if not touches(nodes, box)]
        if missing:
            fail(f"{name} {net}: {len(missing)} of {len(boxes)} mapped pins hold no node of the top's grid, "
                 f"first ({missing[0][0]:.3f}, {missing[0][1]:.3f}) to ({missing[0][2]:.3f}, {missing[0][3]:.3f})")
        spot = placed(tile_worst[1:3], orient, origin, size)
        drops[name] = (row[3], tile_worst[3], tile_worst[0], spot, orient)
    return drops


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def power_table(tile, top, copies, macro_mw, args):
    watts = top.rails["VDD"]["watts"]
    tiles_mw = sum(watts[name] for name in copies) * 1e3
    banks = [name for name, cell in top.cells.items() if cell[0] in macro_mw]
    banks_mw = sum(watts.get(name, 0.0) for name in banks) * 1e3
    extra_mw = sum(macro_mw[top.cells[name][0]] for name in banks)
    own_mw = top.used_w * 1e3 - tiles_mw - banks_mw
    return [
        "# Generated by scripts/ir_hierarchy.py from the sign-off IR results of both levels\n",
        f"# tile  {args.tile}  {tile.report['total']}, {tile.report['window']}\n",
        f"# top   {args.top}  {top.report['total']}, {top.report['window']}\n\n",
        "Scale factors, 1.25 x virus power / power of the IR run\n",
        f"  {'level':6} {'IR run mW':>10} {'virus mW':>10} {'factor':>7}  power of the IR run\n",
        f"  {'tile':6} {tile.used_w * 1e3:10.3f} {tile.virus_w * 1e3:10.3f} {tile.factor:7.4f}  one tile's cells\n",
        f"  {'top':6} {top.used_w * 1e3:10.3f} {top.virus_w * 1e3:10.3f} {top.factor:7.4f}  "
        f"{len(copies)} tiles {tiles_mw:.3f}, {len(banks)} banks {banks_mw:.3f} "
        f"(Liberty {banks_mw - extra_mw:.3f} + macro_mw {extra_mw:.3f}), own cells {own_mw:.3f}\n\n"]


def run(args):
    tile = Level("tile", args.tile, args.tile_cells)
    top = Level("top", args.top, args.top_cells)
    size, pins, notch = read_abstract(args.abstract)
    try:
        with args.limits.open("rb") as source:
            macro_mw = tomllib.load(source)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError):
        fail(f"{args.limits}: no [power] macro_mw table")
    supply = tile.rails["VDD"]["volts"]
    if top.rails["VDD"]["volts"] != supply:
        fail("the two levels were solved at different supplies")
    limit_v = LIMIT_PCT / 100 * supply
    copies = check_copies(tile, top, size)

    pieces = {}
    hot = ["# Generated by scripts/ir_hierarchy.py: drops of the IR run, at power-virus power and at 1.25 times\n"]
    for net in RAILS:
        tile_rows = tile.drop_map(net)
        top_rows = top.drop_map(net)
        tile_worst = max(tile_rows, key=lambda row: row[3])
        for name, piece in copy_drops(top, net, top_rows, copies, pins[net], size, tile_worst).items():
            pieces[(name, net)] = piece
        own = max((row for row in top_rows if row[0] not in copies), key=lambda row: row[3])
        pieces[("top cells", net)] = (own[3], 0.0, own[0], own[1:3], "")
        hot += spot_table(tile, net, tile_rows, supply, notch)
        hot += region_table(tile, net, tile_rows, notch)
        hot += spot_table(top, net, top_rows, supply, notch)
        del tile_rows, top_rows
    hot += unit_table(tile, notch)

    out = power_table(tile, top, copies, macro_mw, args)
    out.append(f"Drop at 1.25 x power-virus power, limit {LIMIT_PCT:g}% of {supply:g} V = {limit_v * 1e3:.1f} mV\n")
    out.append(f"  {'where':18} {'orient':6} {'net':4} {'top mV':>7} {'tile mV':>7} {'virus mV':>8} "
               f"{'x1.25 mV':>8} {'%':>6}  {'':5} worst cell, place in the top\n")
    over = False
    for name in copies + ["top cells"]:
        for net in RAILS:
            top_drop, tile_drop, cell, (x, y), orient = pieces[(name, net)]
            virus = (top_drop * top.factor + tile_drop * tile.factor) / MARGIN
            total = virus * MARGIN
            over |= total > limit_v
            out.append(f"  {name:18} {orient:6} {net:4} {top_drop * 1e3:7.3f} {tile_drop * 1e3:7.3f} "
                       f"{virus * 1e3:8.3f} {total * 1e3:8.3f} {100 * total / supply:6.3f}  "
                       f"{'OVER' if total > limit_v else 'ok':5} {cell} ({x:.2f}, {y:.2f})\n")
    bound_uv = tile.virus_w / supply * TERMINAL_OHMS * 1e6
    out.append(f"\nA copy's top drop is the solver's node, joined to each of its {len(pins['VDD'])} pins per net; "
               f"no pin differs from it by more than {bound_uv:.0f} uV.\n")
    out.append(f"FAIL: a figure is over {LIMIT_PCT:g}%\n" if over else f"PASS: every copy and the top within {LIMIT_PCT:g}%\n")
    factors = f"tile {tile.factor:.6f}\ntop {top.factor:.6f}\n"
    return over, "".join(out), "".join(hot), factors


def main():
    parser = argparse.ArgumentParser(description="IR drop of every tile copy across both levels")
    parser.add_argument("--tile", type=Path, required=True, help="tile's sign-off folder")
    parser.add_argument("--top", type=Path, required=True, help="top's sign-off folder")
    parser.add_argument("--tile-cells", type=Path, required=True, help="ir_cells.tcl report of the tile")
    parser.add_argument("--top-cells", type=Path, required=True, help="ir_cells.tcl report of the top")
    parser.add_argument("--abstract", type=Path, required=True, help="tile LEF that the top used")
    parser.add_argument("--limits", type=Path, required=True, help="top's limits file, for the macro power")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        over, table, hot, factors = run(args)
    except InputError as error:
        print(f"ir_hierarchy: ERROR: {error}", file=sys.stderr)
        return 2
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "ir_hierarchy.txt").write_text(table)
    (args.out / "ir_hotspots.txt").write_text(hot)
    (args.out / "factors.txt").write_text(factors)
    print(table + hot, end="")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
