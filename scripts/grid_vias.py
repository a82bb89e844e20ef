#!/usr/bin/env python3
# Top grid vias on the partitions' supply straps

import argparse
import bisect
import sys
from collections import defaultdict

PIN_LAYER = "M6"
STRAP_LAYER = "M7"
CUT_LAYER = "V6"
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
LISTED_MISSES = 20


class Failure(Exception):
    pass


def say(text):
    print(f"grid-vias: {text}", flush=True)


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise Failure(f"{where}: '{token}' is not a number")


def transform(rect, orient, width, height):
    """Map a rectangle in the macro's frame to its placed frame, before the offset."""
    x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (x, y), "S": (width - x, height - y),
            "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x),
            "FE": (height - y, width - x), "FW": (y, x),
        }[orient])
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def merge(rects):
    """Join rectangles that abut along one axis with the same span on the other."""
    for axis in (0, 1):
        low, high = axis, axis + 2
        groups = defaultdict(list)
        for rect in rects:
            groups[(rect[1 - axis], rect[3 - axis])].append(rect)
        joined = []
        for group in groups.values():
            group.sort(key=lambda rect: rect[low])
            current = list(group[0])
            for rect in group[1:]:
                if rect[low] <= current[high]:
                    current[high] = max(current[high], rect[high])
                else:
                    joined.append(tuple(current))
                    current = list(rect)
            joined.append(tuple(current))
        rects = joined
    return sorted(rects)


# Read the macro's size and supply pin shapes from the LEF
def read_lef(path, macro, rails):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    tokens = []
    for line in text.splitlines():
        tokens.extend(line.split("#", 1)[0].split())

    try:
        start = next(i for i in range(len(tokens) - 1) if tokens[i] == "MACRO" and tokens[i + 1] == macro)
    except StopIteration:
        raise Failure(f"{path} has no macro {macro}")

    size = None
    origin = (0.0, 0.0)
    shapes = {rail: [] for rail in rails}
    i = start + 2
    while i < len(tokens):
        word = tokens[i]
        if word == "END" and tokens[i + 1] == macro:
            break
        if word == "SIZE":
            size = (number(tokens[i + 1], path), number(tokens[i + 3], path))
        elif word == "ORIGIN":
            origin = (number(tokens[i + 1], path), number(tokens[i + 2], path))
        elif word in ("OBS", "PIN") and not (word == "PIN" and tokens[i + 1] in rails):
            name = tokens[i + 1] if word == "PIN" else None
            while not (tokens[i] == "END" and (name is None or tokens[i + 1] == name)):
                i += 1
            i += 1 if name is None else 2
            continue
        elif word == "PIN":
            i = read_rail_pin(tokens, i, path, shapes[tokens[i + 1]])
            continue
        while tokens[i] != ";":
            i += 1
        i += 1
    else:
        raise Failure(f"{path}: macro {macro} has no END")

    if size is None:
        raise Failure(f"{path}: macro {macro} has no SIZE")
    for rail, rects in shapes.items():
        if not rects:
            raise Failure(f"{path}: pin {rail} of {macro} has no {PIN_LAYER} shape")
    placed = {rail: [(x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                     for x0, y0, x1, y1 in rects] for rail, rects in shapes.items()}
    return size, placed


def read_rail_pin(tokens, i, path, rects):
    """Collect a supply pin's rectangles on the pin layer and return the index after its END."""
    name = tokens[i + 1]
    i += 2
    layer = None
    while True:
        word = tokens[i]
        if word == "END" and tokens[i + 1] == name:
            return i + 2
        if word in ("PORT", "END"):
            i += 1
            continue
        statement = []
        while tokens[i] != ";":
            statement.append(tokens[i])
            i += 1
        i += 1
        if word == "LAYER":
            layer = statement[1]
        elif word == "RECT":
            corners = [t for t in statement[1:] if t != "MASK"]
            if statement[1] == "MASK":
                corners = corners[1:]
            if len(corners) != 4:
                raise Failure(f"{path}: pin {name} has a RECT that cannot be read: {' '.join(statement)}")
            if layer == PIN_LAYER:
                x0, y0, x1, y1 = (number(t, path) for t in corners)
                rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word in ("POLYGON", "VIA"):
            raise Failure(f"{path}: pin {name} has a {word}, which this check does not read")
        elif word not in ("DIRECTION", "USE", "SHAPE", "CLASS"):
            raise Failure(f"{path}: pin {name} has an unknown statement {word}")


# Read the copies, via definitions and supply wiring from the DEF
def def_statements(path, sections):
    """Yield (section, tokens) for every statement in the given sections."""
    section = None
    pending = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words and words[0] in sections:
                    section = words[0]
                elif words[:2] == ["UNITS", "DISTANCE"]:
                    yield "UNITS", words
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section and not pending:
                section = None
                continue
            pending.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(pending).split()
                pending = []
    if section is not None:
        raise Failure(f"{path}: section {section} has no END")


def via_cut_box(tokens, path):
    """Return the name, cut layer and cut bounding box of a via definition, centred on its origin."""
    name = tokens[1]
    fields = defaultdict(list)
    key = None
    for token in tokens[2:]:
        if token == "+":
            key = None
        elif key is None:
            key = token
            fields[key].append([])
        elif token != ";":
            fields[key][-1].append(token)
    if "VIARULE" in fields:
        try:
            layers = fields["LAYERS"][0]
            width, height = (number(t, path) for t in fields["CUTSIZE"][0])
            space_x, space_y = (number(t, path) for t in fields["CUTSPACING"][0])
            rows, cols = (int(t) for t in fields["ROWCOL"][0]) if "ROWCOL" in fields else (1, 1)
        except (IndexError, ValueError):
            raise Failure(f"{path}: cannot read via {name}")
        shift_x, shift_y = (number(t, path) for t in fields["ORIGIN"][0]) if "ORIGIN" in fields else (0, 0)
        half_x = (cols * width + (cols - 1) * space_x) / 2
        half_y = (rows * height + (rows - 1) * space_y) / 2
        box = (shift_x - half_x, shift_y - half_y, shift_x + half_x, shift_y + half_y)
        return name, layers[1], box
    cuts = []
    for rect in fields.get("RECT", []):
        coords = [t for t in rect if t not in ("(", ")")]
        if len(coords) != 5:
            raise Failure(f"{path}: cannot read a RECT of via {name}")
        if coords[0] == CUT_LAYER:
            cuts.append(tuple(number(t, path) for t in coords[1:]))
    if fields.get("POLYGON"):
        raise Failure(f"{path}: via {name} has polygons, which this check does not read")
    if not cuts:
        return name, None, None
    return name, CUT_LAYER, (min(c[0] for c in cuts), min(c[1] for c in cuts),
                             max(c[2] for c in cuts), max(c[3] for c in cuts))


def read_special_net(tokens, path, vias, strap_rects, cut_boxes):
    """Collect a net's wires on the strap layer and the cut boxes of its vias on the cut layer."""
    net = tokens[1]
    i = 2
    while i < len(tokens) and tokens[i] != "+":
        i += 1
    while i < len(tokens) and tokens[i] != ";":
        if tokens[i] != "+":
            raise Failure(f"{path}: net {net}: unexpected '{tokens[i]}'")
        key = tokens[i + 1]
        if key in ("ROUTED", "FIXED", "COVER"):
            i = read_path(tokens, i + 2, path, net, vias, strap_rects, cut_boxes)
        elif key == "SHIELD":
            i = read_path(tokens, i + 3, path, net, vias, {}, {})
        elif key in ("RECT", "POLYGON"):
            end = i + 2
            while tokens[end] not in ("+", ";"):
                end += 1
            if tokens[i + 2] in (STRAP_LAYER, CUT_LAYER):
                raise Failure(f"{path}: net {net} has a {key} on {tokens[i + 2]}, which this check does not read")
            i = end
        else:
            end = i + 2
            while tokens[end] not in ("+", ";"):
                end += 1
            i = end
    return net


def read_path(tokens, i, path, net, vias, strap_rects, cut_boxes):
    """Read one routed path and its NEW branches, and return the index of the next '+' or ';'."""
    while True:
        layer, width = tokens[i], number(tokens[i + 1], path)
        i += 2
        while tokens[i] == "+":
            if tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                i += 3
            else:
                break
        previous = None
        while i < len(tokens):
            word = tokens[i]
            if word == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                if len(values) not in (2, 3):
                    raise Failure(f"{path}: net {net}: cannot read point {' '.join(tokens[i:close + 1])}")
                x = previous[0] if values[0] == "*" else number(values[0], path)
                y = previous[1] if values[1] == "*" else number(values[1], path)
                if previous is not None and layer == STRAP_LAYER:
                    half = width / 2
                    if x == previous[0]:
                        rect = (x - half, min(y, previous[1]), x + half, max(y, previous[1]))
                    elif y == previous[1]:
                        rect = (min(x, previous[0]), y - half, max(x, previous[0]), y + half)
                    else:
                        raise Failure(f"{path}: net {net} has a diagonal wire on {layer}")
                    strap_rects.setdefault(net, []).append(rect)
                previous = (x, y)
                i = close + 1
            elif word == "MASK":
                i += 2
            elif word in ("NEW", "+", ";"):
                break
            else:
                if previous is None:
                    raise Failure(f"{path}: net {net}: via {word} has no location")
                if word not in vias:
                    raise Failure(f"{path}: net {net} uses via {word}, which is not defined")
                i += 1
                orient = "N"
                if i < len(tokens) and tokens[i] in ORIENTS:
                    orient = tokens[i]
                    i += 1
                repeat = (1, 1, 0, 0)
                if i < len(tokens) and tokens[i] == "DO":
                    repeat = (int(tokens[i + 1]), int(tokens[i + 3]),
                              number(tokens[i + 5], path), number(tokens[i + 6], path))
                    i += 7
                cut_layer, box = vias[word]
                if cut_layer == CUT_LAYER:
                    local = transform(box, orient, 0, 0)
                    for column in range(repeat[0]):
                        for row in range(repeat[1]):
                            x = previous[0] + column * repeat[2]
                            y = previous[1] + row * repeat[3]
                            cut_boxes.setdefault(net, []).append(
                                (x + local[0], y + local[1], x + local[2], y + local[3]))
        if i >= len(tokens):
            raise Failure(f"{path}: net {net} ends without ';'")
        if tokens[i] != "NEW":
            return i
        i += 1


def read_def(path, macro, rails):
    scale = None
    vias = {}
    copies = {}
    strap_rects = {}
    cut_boxes = {}
    seen = set()
    for section, tokens in def_statements(path, ("VIAS", "COMPONENTS", "SPECIALNETS")):
        if section == "UNITS":
            scale = number(tokens[3], path)
        elif tokens[0] != "-":
            raise Failure(f"{path}: cannot read a {section} statement: {' '.join(tokens[:8])}")
        elif section == "VIAS":
            name, cut_layer, box = via_cut_box(tokens, path)
            vias[name] = (cut_layer, box)
        elif section == "COMPONENTS":
            if len(tokens) > 2 and tokens[2] == macro:
                copies[tokens[1]] = placement(tokens, path)
        elif tokens[1] in rails:
            seen.add(read_special_net(tokens, path, vias, strap_rects, cut_boxes))

    if scale is None:
        raise Failure(f"{path} has no UNITS DISTANCE MICRONS")
    if not copies:
        raise Failure(f"{path} places no {macro}")
    for rail in rails:
        if rail not in seen:
            raise Failure(f"{path} has no special net {rail}")
        if not strap_rects.get(rail):
            raise Failure(f"{path}: special net {rail} has no wire on {STRAP_LAYER}")
        if not cut_boxes.get(rail):
            raise Failure(f"{path}: special net {rail} has no via with a {CUT_LAYER} cut")
    return scale, copies, strap_rects, cut_boxes


def placement(tokens, path):
    for key in ("FIXED", "PLACED", "COVER"):
        if key in tokens:
            at = tokens.index(key)
            if tokens[at + 1] != "(" or tokens[at + 4] != ")" or tokens[at + 5] not in ORIENTS:
                break
            return number(tokens[at + 2], path), number(tokens[at + 3], path), tokens[at + 5]
    raise Failure(f"{path}: {tokens[1]} is not placed")


def overlap(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def count(copy_straps, top_straps, cuts):
    """Return the crossings of a copy's straps by the top's straps and those with no via inside."""
    cuts = sorted(cuts)
    lefts = [cut[0] for cut in cuts]
    crossings = []
    missing = []
    for strap in copy_straps:
        for top in top_straps:
            crossing = overlap(strap, top)
            if crossing is None:
                continue
            crossings.append(crossing)
            start = bisect.bisect_left(lefts, crossing[0])
            stop = bisect.bisect_right(lefts, crossing[2])
            if not any(inside(cut, crossing) for cut in cuts[start:stop]):
                missing.append(crossing)
    return crossings, missing


def main():
    parser = argparse.ArgumentParser(description="Count the top grid's via stacks on every partition copy's supply straps.")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the partition's LEF")
    parser.add_argument("--macro", default="bpd_partition")
    parser.add_argument("--rails", default="VDD,VSS")
    args = parser.parse_args()
    rails = args.rails.split(",")

    try:
        (width, height), pins = read_lef(args.lef, args.macro, rails)
        say(f"{args.lef}: {args.macro} {width} x {height} um, "
            + ", ".join(f"{rail} {len(merge(pins[rail]))} {PIN_LAYER} straps" for rail in rails))

        say(f"reading {args.def_path}")
        scale, copies, strap_rects, cut_boxes = read_def(args.def_path, args.macro, rails)
        top_straps = {rail: merge(strap_rects[rail]) for rail in rails}
        say(f"{len(copies)} copies of {args.macro}; "
            + ", ".join(f"{rail} {len(top_straps[rail])} {STRAP_LAYER} straps, "
                        f"{len(cut_boxes[rail])} {CUT_LAYER} arrays" for rail in rails))
    except Failure as error:
        say(f"FAIL: {error}")
        return 1
    except (IndexError, ValueError) as error:
        say(f"FAIL: cannot parse the inputs ({error})")
        return 1

    totals = defaultdict(int)
    misses = []
    for name in sorted(copies):
        x, y, orient = copies[name]
        for rail in rails:
            straps = []
            for rect in merge(pins[rail]):
                x0, y0, x1, y1 = transform(tuple(v * scale for v in rect), orient, width * scale, height * scale)
                straps.append((round(x0 + x), round(y0 + y), round(x1 + x), round(y1 + y)))
            crossings, missing = count(straps, top_straps[rail], cut_boxes[rail])
            totals["crossings"] += len(crossings)
            totals["vias"] += len(crossings) - len(missing)
            print(f"{name} {orient:2} {rail}: {len(crossings):4d} crossings, "
                  f"{len(crossings) - len(missing):4d} with a via, {len(missing):4d} without", flush=True)
            if not crossings:
                misses.append(f"{name} {rail}: no {STRAP_LAYER} strap crosses its {PIN_LAYER} straps")
            for box in missing:
                misses.append(f"{name} {rail}: no {CUT_LAYER} via at "
                              f"({box[0] / scale:.3f} {box[1] / scale:.3f}) ({box[2] / scale:.3f} {box[3] / scale:.3f})")
    print(f"total: {totals['crossings']} crossings, {totals['vias']} with a via, "
          f"{totals['crossings'] - totals['vias']} without", flush=True)

    for line in misses[:LISTED_MISSES]:
        say(line)
    if len(misses) > LISTED_MISSES:
        say(f"... and {len(misses) - LISTED_MISSES} more")
    if misses:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
