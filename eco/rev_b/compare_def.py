#!/usr/bin/env python3
"""Compares the macros and the supply grid of two DEF files.

Macros are the components of the SRAM masters, compared by name, place and orientation. The grid
is every wire and via of the supply nets in SPECIALNETS (straps, followpin rails, their vias and
the grid's fill), compared as a multiset of paths: layer, width, shape, points and via names. The
flow adds no special wiring after the floorplan, so a final DEF must hold exactly the floorplan's
grid. Exit 0: equal; 1: a difference; 2: a file that cannot be read, a missing section or net, or
a statement in the two sections that does not parse.
"""
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from def_sections import DefError, Section  # noqa: E402

MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")
SUPPLY_NETS = ("VDD", "VSS")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SHOWN = 10


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{where}: '{token}' is not a number") from None


def closing(tokens, index, where):
    try:
        return tokens.index(")", index)
    except ValueError:
        raise DefError(f"{where}: '(' without ')'") from None


def read_point(tokens, index, last, where):
    """Reads '( x y [ext] )' at index, with '*' for the last point's value."""
    if tokens[index] != "(":
        raise DefError(f"{where}: expected '(' at '{tokens[index]}'")
    close = closing(tokens, index, where)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"{where}: bad point {' '.join(tokens[index:index + 5])}")
    point = []
    for axis, token in enumerate(values[:2]):
        if token == "*":
            if last is None:
                raise DefError(f"{where}: '*' in a first point")
            point.append(last[axis])
        else:
            point.append(integer(token, where))
    if len(values) == 3:
        point.append(integer(values[2], where))
    return tuple(point), close + 1


def macros(path, masters):
    placed = {}
    for number, tokens in Section(path, "COMPONENTS"):
        where = f"{path}:{number}"
        if len(tokens) < 3 or tokens[0] != "-":
            raise DefError(f"{where}: bad component {' '.join(tokens[:4])}")
        name, master = tokens[1], tokens[2]
        place = None
        index = 3
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise DefError(f"{where}: unexpected '{tokens[index]}' in component {name}")
            keyword = tokens[index + 1]
            index += 2
            if keyword in PLACEMENTS:
                point, index = read_point(tokens, index, None, where)
                if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                    raise DefError(f"{where}: component {name} has no orientation")
                place = (point[0], point[1], tokens[index])
                index += 1
            elif keyword in ("SOURCE", "WEIGHT", "REGION"):
                index += 1
            elif keyword != "UNPLACED":
                raise DefError(f"{where}: component keyword {keyword} is not read")
        if master in masters:
            if name in placed:
                raise DefError(f"{where}: macro {name} twice")
            placed[name] = (master,) + (place or ("unplaced",))
    return placed


def supply_paths(path, nets):
    """Returns a Counter of (net, layer, width, shape, elements) for each routed path of the nets."""
    paths = Counter()
    seen = set()
    for number, tokens in Section(path, "SPECIALNETS"):
        where = f"{path}:{number}"
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"{where}: bad special net {' '.join(tokens[:4])}")
        net = tokens[1]
        seen.add(net)
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            index = closing(tokens, index, where) + 1
        routed = []
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise DefError(f"{where}: unexpected '{tokens[index]}' in special net {net}")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("USE", "SOURCE", "WEIGHT"):
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                end = index
                while end < len(tokens) and not (tokens[end] == "+" and end + 1 < len(tokens)
                                                 and tokens[end + 1] in ("USE", "SOURCE", "WEIGHT", "ROUTED",
                                                                         "FIXED", "COVER")):
                    end += 1
                routed.append(tokens[index:end])
                index = end
            else:
                raise DefError(f"{where}: special net keyword {keyword} is not read")
        for wiring in routed:
            for item in split_paths(wiring, where):
                if net in nets:
                    paths[(net,) + item] += 1
    missing = [net for net in nets if net not in seen]
    if missing:
        raise DefError(f"{path}: no special net {', '.join(missing)}")
    return paths


def split_paths(tokens, where):
    """Parses 'LAYER WIDTH [+ SHAPE s] [+ MASK n] elements (NEW ...)*' into path tuples."""
    pieces = [[]]
    for token in tokens:
        if token == "NEW":
            pieces.append([])
        else:
            pieces[-1].append(token)
    for piece in pieces:
        if len(piece) < 3:
            raise DefError(f"{where}: short path {' '.join(piece)}")
        layer, width = piece[0], integer(piece[1], where)
        shape = ""
        index = 2
        while index < len(piece) and piece[index] == "+":
            if index + 2 >= len(piece) or piece[index + 1] not in ("SHAPE", "MASK", "STYLE"):
                raise DefError(f"{where}: path option {' '.join(piece[index:index + 2])} is not read")
            if piece[index + 1] == "SHAPE":
                shape = piece[index + 2]
            index += 3
        elements = []
        last = None
        while index < len(piece):
            token = piece[index]
            if token == "(":
                last, index = read_point(piece, index, last, where)
                elements.append(last)
            elif token in ("+", ")", "DO", "BY", "STEP") or token[0].isdigit() or last is None:
                raise DefError(f"{where}: path element {' '.join(piece[index:index + 3])} is not read")
            else:
                elements.append(token)
                index += 1
        if not elements:
            raise DefError(f"{where}: path on {layer} has no points")
        yield layer, width, shape, tuple(elements)


def describe(item):
    net, layer, width, shape, elements = item
    text = " ".join(f"({' '.join(map(str, element))})" if isinstance(element, tuple) else element
                    for element in elements)
    return f"{net} {layer} {width} {shape or '-'} {text}"


def compare_macros(first, second, names):
    differences = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            differences.append(f"macro {name} only in {names[0]}")
        elif name not in first:
            differences.append(f"macro {name} only in {names[1]}")
        elif first[name] != second[name]:
            differences.append(f"macro {name}: {' '.join(map(str, first[name]))} against "
                               f"{' '.join(map(str, second[name]))}")
    return differences


def compare_grid(first, second, names):
    differences = []
    for item, count in sorted((first - second).items(), key=lambda entry: describe(entry[0])):
        differences.append(f"{count} x only in {names[0]}: {describe(item)}")
    for item, count in sorted((second - first).items(), key=lambda entry: describe(entry[0])):
        differences.append(f"{count} x only in {names[1]}: {describe(item)}")
    return differences


def grid_counts(paths):
    counts = Counter()
    for (net, _, _, _, elements), count in paths.items():
        kind = "vias" if any(isinstance(element, str) for element in elements) else "wires"
        counts[f"{net} {kind}"] += count
    return ", ".join(f"{key} {value}" for key, value in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--masters", nargs="+", default=list(MACRO_MASTERS))
    parser.add_argument("--nets", nargs="+", default=list(SUPPLY_NETS))
    args = parser.parse_args()
    names = (args.first, args.second)

    try:
        placed = [macros(path, set(args.masters)) for path in names]
        grids = [supply_paths(path, args.nets) for path in names]
    except (OSError, DefError, UnicodeDecodeError) as error:
        print(f"compare_def: {error}")
        return 2

    for path, macro_places, grid in zip(names, placed, grids):
        print(f"{path}: {len(macro_places)} macros, {sum(grid.values())} supply paths ({grid_counts(grid)})")
    if not placed[0] or not placed[1]:
        print("compare_def: no macro of " + ", ".join(args.masters))
        return 2

    failed = False
    for title, differences in (("macros", compare_macros(*placed, names)),
                               ("supply grid", compare_grid(*grids, names))):
        if differences:
            failed = True
            print(f"{title}: {len(differences)} differences, the first {min(SHOWN, len(differences))}:")
            for line in differences[:SHOWN]:
                print(f"  {line}")
        else:
            print(f"{title}: equal")
    print("compare_def: " + ("DIFFERENT" if failed else "equal"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
