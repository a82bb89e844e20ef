#!/usr/bin/env python3
"""Spare cell plan of one level."""

import argparse
import bisect
import math
import re
import sys

# One spare group, in placement order: name, cell, inputs tied low
GROUP = [
    ("dff_0", "SDFHx1_ASAP7_75t_R", ["D", "SI", "SE", "CLK"]),
    ("tielo_0", "TIELOx1_ASAP7_75t_R", []),
    ("nand2_0", "NAND2xp5_ASAP7_75t_R", ["A", "B"]),
    ("nand2_1", "NAND2xp5_ASAP7_75t_R", ["A", "B"]),
    ("nor2_0", "NOR2xp33_ASAP7_75t_R", ["A", "B"]),
    ("nor2_1", "NOR2xp33_ASAP7_75t_R", ["A", "B"]),
    ("inv_0", "INVx1_ASAP7_75t_R", ["A"]),
    ("aoi22_0", "AOI22xp5_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    ("oai21_0", "OAI21xp5_ASAP7_75t_R", ["A1", "A2", "B"]),
    ("xor2_0", "XOR2xp5_ASAP7_75t_R", ["A", "B"]),
    ("buf_0", "BUFx6f_ASAP7_75t_R", ["A"]),
]
TIE_PIN = "L"
ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
FLOP_CELLS = ("SDFH", "DFFHQN", "DFFLQN", "ASYNC_DFF")


def log(message):
    print(f"spares: {message}", flush=True)


def fail(message):
    print(f"spares: FAIL, {message}", flush=True)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        name, site, x, y, orient, count, step = match.groups()
        rows.append({"name": name, "x": int(x), "y": int(y), "orient": orient, "count": int(count),
                     "step": int(step)})
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in pattern.finditer(text, start, end):
        name, master, status, x, y, orient = match.groups()
        cells.append((name, master, int(x), int(y), orient))
    blockages = []
    if "\nBLOCKAGES" in text:
        block = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for match in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            blockages.append(tuple(int(v) for v in match.groups()))
    return units, rows, cells, blockages


def kmeans(points, count):
    """Centres of count clusters, seeded by farthest points from the middle."""
    mean_x = sum(p[0] for p in points) / len(points)
    mean_y = sum(p[1] for p in points) / len(points)
    first = min(points, key=lambda p: (p[0] - mean_x) ** 2 + (p[1] - mean_y) ** 2)
    centres = [first]
    nearest = [(p[0] - first[0]) ** 2 + (p[1] - first[1]) ** 2 for p in points]
    while len(centres) < count:
        index = max(range(len(points)), key=lambda i: nearest[i])
        centre = points[index]
        centres.append(centre)
        nearest = [min(d, (p[0] - centre[0]) ** 2 + (p[1] - centre[1]) ** 2) for d, p in zip(nearest, points)]
    for _ in range(40):
        sums = [[0.0, 0.0, 0] for _ in centres]
        for p in points:
            best = min(range(len(centres)), key=lambda k: (p[0] - centres[k][0]) ** 2 + (p[1] - centres[k][1]) ** 2)
            sums[best][0] += p[0]
            sums[best][1] += p[1]
            sums[best][2] += 1
        moved = [(s[0] / s[2], s[1] / s[2]) if s[2] else c for s, c in zip(sums, centres)]
        if moved == centres:
            break
        centres = moved
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--radius", type=float, required=True, help="largest register distance, um")
    parser.add_argument("--near-logic", type=float, default=0.0,
                        help="only rows that hold a logic cell within this many um of the group")
    parser.add_argument("--window", type=float, default=6.0, help="half width of a group's box, um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lefs)
    units, rows, cells, blockages = read_def(args.def_file)
    for _, master, _ in GROUP:
        if master not in sizes:
            fail(f"no LEF size for {master}")
    if any(name.startswith(args.prefix + "_") for name, *_ in cells):
        fail(f"the layout already holds cells named {args.prefix}_*")
    log(f"{args.def_file}: {len(rows)} rows, {len(cells)} cells")

    # Index the rows by height
    if not rows:
        fail("no rows")
    step = rows[0]["step"]
    height = round(min(sizes[m][1] for _, m, _ in GROUP) * units)
    by_y = {}
    for row in rows:
        by_y.setdefault(row["y"], []).append(row)

    # Mark the sites that a cell other than filler holds
    occupied = {y: [] for y in by_y}
    fillers = {y: [] for y in by_y}
    logic = {y: [] for y in by_y}
    registers = []
    placed = 0
    for name, master, x, y, orient in cells:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width = round(sizes[master][0] * units)
        tall = round(sizes[master][1] * units)
        if master.startswith("FILLER"):
            fillers.setdefault(y, []).append((x, x + width, name))
            continue
        if not master.startswith("TAPCELL"):
            placed += 1
            if tall == height:
                logic.setdefault(y, []).append(x + width // 2)
        if master.startswith(FLOP_CELLS):
            registers.append(((x + width / 2) / units, (y + tall / 2) / units, name))
        for row_y in by_y:
            if row_y < y + tall and row_y + height > y:
                occupied[row_y].append((x, x + width))
    for x0, y0, x1, y1 in blockages:
        for row_y in by_y:
            if row_y < y1 and row_y + height > y0:
                occupied[row_y].append((x0, x1))
    log(f"{placed} placed cells without filler and taps, {len(registers)} registers")
    if not registers:
        fail("no registers")

    # Free runs of each row, as site intervals in database units
    free = {}
    for y, row_list in by_y.items():
        spans = sorted(occupied[y])
        runs = []
        for row in row_list:
            left = row["x"]
            right = row["x"] + row["count"] * step
            cursor = left
            for x0, x1 in spans:
                if x1 <= cursor or x0 >= right:
                    continue
                if x0 > cursor:
                    runs.append([cursor, min(x0, right)])
                cursor = max(cursor, x1)
            if cursor < right:
                runs.append([cursor, right])
        free[y] = sorted(runs)
    for y in logic:
        logic[y].sort()
    orient_at = {y: ORIENTS[row_list[0]["orient"]] for y, row_list in by_y.items()}
    row_ys = sorted(by_y)

    def near_logic(x, y):
        if args.near_logic <= 0:
            return True
        reach = args.near_logic * units
        xs = logic.get(y, [])
        index = bisect.bisect_left(xs, x - reach)
        return index < len(xs) and xs[index] <= x + reach

    def take(y, x0, width):
        for run in free[y]:
            if run[0] <= x0 and x0 + width <= run[1]:
                free[y].remove(run)
                if run[0] < x0:
                    free[y].append([run[0], x0])
                if x0 + width < run[1]:
                    free[y].append([x0 + width, run[1]])
                free[y].sort()
                return
        raise AssertionError("taking a site that is not free")

    def nearest_spot(cx, cy, width, box):
        """Nearest legal place of a cell's centre to (cx, cy), within box um."""
        best = None
        reach = box * units
        low = bisect.bisect_left(row_ys, cy - reach - height)
        high = bisect.bisect_right(row_ys, cy + reach)
        for y in row_ys[low:high]:
            dy = abs(y + height / 2 - cy)
            if dy > reach:
                continue
            for x0, x1 in free[y]:
                if x1 - x0 < width:
                    continue
                x = min(max(cx - width / 2, x0), x1 - width)
                x = int(x0 + ((x - x0) // step) * step)
                if x + width > x1:
                    x -= step
                dx = abs(x + width / 2 - cx)
                if dx > reach:
                    continue
                if not near_logic(x, y):
                    continue
                cost = dx + dy
                if best is None or cost < best[0]:
                    best = (cost, x, y)
        return best

    # Centres of the groups among the registers
    points = [(x * units, y * units) for x, y, _ in registers]
    centres = kmeans(points, args.groups)

    # Place each group's cells around its centre
    groups = []
    for index, (cx, cy) in enumerate(sorted(centres, key=lambda c: (round(c[1] / (20 * units)), c[0]))):
        members = []
        anchor = None
        for box in (args.window, 2 * args.window, 4 * args.window, 8 * args.window):
            members = []
            saved = {y: [list(r) for r in runs] for y, runs in free.items()}
            ok = True
            for suffix, master, pins in GROUP:
                width = round(sizes[master][0] * units)
                ax, ay = (cx, cy) if anchor is None else anchor
                spot = nearest_spot(ax, ay, width, box)
                if spot is None:
                    ok = False
                    break
                _, x, y = spot
                take(y, x, width)
                if anchor is None:
                    anchor = (x + width / 2, y + height / 2)
                members.append((f"{args.prefix}_g{index}_{suffix}", master, x, y, orient_at[y], pins))
            if ok:
                break
            free = saved
            anchor = None
        if len(members) != len(GROUP):
            fail(f"group {index} at ({cx / units:.1f}, {cy / units:.1f}) finds no room")
        groups.append(members)

    # Check the spread against the registers
    flops = [((m[2] + sizes[m[1]][0] * units / 2) / units, (m[3] + height / 2) / units)
             for members in groups for m in members if m[1].startswith("SDFH")]
    worst = (0.0, None)
    for x, y, name in registers:
        distance = min(math.hypot(x - fx, y - fy) for fx, fy in flops)
        if distance > worst[0]:
            worst = (distance, name)
    spares = sum(len(members) for members in groups)
    log(f"{len(groups)} groups, {spares} cells, {100.0 * spares / placed:.2f}% of {placed} placed cells")
    log(f"farthest register {worst[1]} at {worst[0]:.1f} um from a spare flop, limit {args.radius} um")
    spans = []
    for members in groups:
        xs = [m[2] / units for m in members] + [(m[2] + sizes[m[1]][0] * units) / units for m in members]
        ys = [m[3] / units for m in members]
        spans.append(max(max(xs) - min(xs), max(ys) - min(ys) + height / units))
    log(f"largest group box side {max(spans):.2f} um")
    if worst[0] > args.radius:
        fail(f"register {worst[1]} is {worst[0]:.1f} um from the nearest spare flop")

    # Fillers under the new cells
    removed = []
    for members in groups:
        for name, master, x, y, orient, pins in members:
            right = x + round(sizes[master][0] * units)
            for x0, x1, filler in fillers.get(y, []):
                if x0 < right and x1 > x:
                    removed.append(filler)
    removed = sorted(set(removed))

    # Write the plan
    with open(args.tcl, "w") as out:
        out.write("# Spare groups, written by scripts/spare_plan.py\n")
        out.write(f"set spare_fillers {{{' '.join(removed)}}}\n")
        out.write("set spare_groups {\n")
        for index, members in enumerate(groups):
            out.write(f"    {{{args.prefix}_g{index}_tie {TIE_PIN} {{\n")
            for name, master, x, y, orient, pins in members:
                out.write(f"        {{{name} {master} {x} {y} {orient} {{{' '.join(pins)}}}}}\n")
            out.write("    }}\n")
        out.write("}\n")
    with open(args.table, "w") as out:
        out.write("group\tcell\tmaster\tx_um\ty_um\n")
        for index, members in enumerate(groups):
            for name, master, x, y, orient, pins in members:
                out.write(f"g{index}\t{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}\n")
    log(f"{len(removed)} fillers give way; plan in {args.tcl}")


if __name__ == "__main__":
    main()
