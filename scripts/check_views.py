#!/usr/bin/env python3
import argparse
import re
import struct
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation
from pathlib import Path

from def_sections import DefError, Section

TOLERANCE_PS = 5.0
CORNERS = ("slow", "fast")
SHOWN = 20  # failures printed of each kind


class Unreadable(Exception):
    pass


# LEF

LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
PIN_SKIPPED = {"SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
               "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL"}


def lef_tokens(path):
    tokens = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            tokens.extend((word, number) for word in line.split())
    return tokens


class TokenStream:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def next(self):
        if self.position >= len(self.tokens):
            raise Unreadable(f"{self.path}: ends early")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def fail(self, message):
        number = self.tokens[min(self.position, len(self.tokens)) - 1][1]
        raise Unreadable(f"{self.path}:{number}: {message}")

    def expect(self, word):
        found = self.next()
        if found != word:
            self.fail(f"'{word}' expected, found '{found}'")

    def until(self, end, skip=()):
        """The words up to the next `end`, which is read too, leaving out those in `skip`."""
        words = []
        while True:
            word = self.next()
            if word == end:
                return words
            if word not in skip:
                words.append(word)

    def statement(self):
        return self.until(";")


def microns(stream, text, units):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        stream.fail(f"number expected, found '{text}'")
    if value != value.to_integral_value():
        stream.fail(f"{text} is off the database grid")
    return int(value)


def read_lef(path, units):
    stream = TokenStream(path, lef_tokens(path))
    macros = {}
    while stream.peek() is not None:
        word = stream.next()
        if word in LEF_SKIPPED:
            stream.statement()
        elif word == "UNITS":
            while stream.peek() != "END":
                stream.statement()
            stream.expect("END")
            stream.expect("UNITS")
        elif word == "MACRO":
            name = stream.next()
            macros[name] = read_macro(stream, name, units)
        elif word == "END" and stream.peek() == "LIBRARY":
            stream.next()
            if stream.peek() is not None:
                stream.fail("text after END LIBRARY")
            break
        else:
            stream.fail(f"unexpected '{word}'")
    else:
        raise Unreadable(f"{path}: no END LIBRARY")
    return macros


def read_macro(stream, name, units):
    macro = {"size": None, "pins": {}, "obstructions": Counter()}
    while True:
        word = stream.next()
        if word in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            stream.statement()
        elif word == "ORIGIN":
            origin = stream.statement()
            if [microns(stream, value, units) for value in origin] != [0, 0]:
                stream.fail("the abstract has an origin other than 0 0")
        elif word == "SIZE":
            words = stream.statement()
            if len(words) != 3 or words[1] != "BY":
                stream.fail("SIZE w BY h expected")
            macro["size"] = (microns(stream, words[0], units), microns(stream, words[2], units))
        elif word == "PIN":
            pin = stream.next()
            if pin in macro["pins"]:
                stream.fail(f"pin {pin} twice")
            macro["pins"][pin] = read_lef_pin(stream, pin, units)
        elif word == "OBS":
            layer = None
            while stream.peek() != "END":
                words = stream.statement()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    macro["obstructions"][layer] += 1
                else:
                    stream.fail(f"unexpected '{words[0]}' in OBS")
            stream.expect("END")
        elif word == "END":
            stream.expect(name)
            if macro["size"] is None:
                stream.fail(f"macro {name} has no SIZE")
            return macro
        else:
            stream.fail(f"unexpected '{word}' in macro {name}")


def read_lef_pin(stream, name, units):
    pin = {"direction": None, "use": None, "shapes": []}
    while True:
        word = stream.next()
        if word == "DIRECTION":
            pin["direction"] = stream.statement()[0]
        elif word == "USE":
            pin["use"] = stream.statement()[0]
        elif word in PIN_SKIPPED:
            stream.statement()
        elif word == "PORT":
            layer = None
            while stream.peek() != "END":
                words = stream.statement()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    corners = words[1:]
                    if corners[:1] == ["MASK"]:
                        corners = corners[2:]
                    if len(corners) != 4:
                        stream.fail("RECT x1 y1 x2 y2 expected")
                    x1, y1, x2, y2 = (microns(stream, value, units) for value in corners)
                    pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    stream.fail(f"'{words[0]}' in a pin's port is not read")
            stream.expect("END")
        elif word == "END":
            stream.expect(name)
            pin["shapes"].sort()
            return pin
        else:
            stream.fail(f"unexpected '{word}' in pin {name}")


# DEF

# Orientations as (xx, xy, yx, yy) of the rotation that turns a pin's shape
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def read_def_header(path):
    """UNITS and DIEAREA, which stand before the first section."""
    header = {}
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                break
            if words[0] == "UNITS":
                header["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                header["die"] = [(int(x), int(y)) for x, y in points]
    for key in ("units", "die"):
        if key not in header:
            raise Unreadable(f"{path}: no {key.upper()} statement")
    return header


def read_def(path, black_box):
    header = read_def_header(path)
    memories = sum(1 for _, words in Section(path, "COMPONENTS")
                   if words[0] == "-" and len(words) > 2 and black_box.search(words[2]))
    section = Section(path, "PINS")
    pins = read_def_pins(path, section)
    if len(pins) != section.announced:
        raise Unreadable(f"{path}: PINS {section.announced} announced, {len(pins)} read")
    return header, pins, memories


def read_def_pins(path, statements):
    pins = {}
    for number, words in statements:
        where = f"{path}:{number}"
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{where}: pin statement expected, found '{' '.join(words[:6])}'")
        name = words[1]
        pin = {"direction": None, "use": None, "shapes": []}
        ports = [{"shapes": [], "place": None}]
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"{where}: pin {name}: '+' expected, found '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword == "NET":
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[index]
                index += 1
            elif keyword == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
            elif keyword == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corners = [word for word in words[index:index + 8] if word not in ("(", ")")]
                if words[index] != "(" or len(corners) != 4:
                    raise Unreadable(f"{where}: pin {name}: LAYER {layer} ( x y ) ( x y ) expected")
                ports[-1]["shapes"].append((layer, *map(int, corners)))
                index += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = words[index + 1], words[index + 2], words[index + 4]
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"{where}: pin {name}: orientation '{orientation}'")
                ports[-1]["place"] = (int(x), int(y), orientation)
                index += 5
            else:
                raise Unreadable(f"{where}: pin {name}: '+ {keyword}' is not read")
        for port in ports:
            if port["shapes"] and port["place"] is None:
                raise Unreadable(f"{where}: pin {name} has shapes but no place")
            for layer, x1, y1, x2, y2 in port["shapes"]:
                pin["shapes"].append((layer, *placed(port["place"], x1, y1, x2, y2)))
        pin["shapes"].sort()
        pins[name] = pin
    return pins


def placed(place, x1, y1, x2, y2):
    x, y, orientation = place
    xx, xy, yx, yy = ORIENTATIONS[orientation]
    corners = [(x + xx * px + xy * py, y + yx * px + yy * py) for px, py in ((x1, y1), (x2, y2))]
    xs, ys = zip(*corners)
    return min(xs), min(ys), max(xs), max(ys)


def compare_pins(lef_path, def_path, macro, header, def_pins, problems):
    xs, ys = zip(*header["die"])
    low_x, low_y = min(xs), min(ys)
    die = (max(xs) - low_x, max(ys) - low_y)
    failures = []
    if macro["size"] != die:
        failures.append(f"size: LEF {macro['size']} against the DEF die {die}, in database units")
    lef_pins = macro["pins"]
    shapes = 0
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in def_pins:
            failures.append(f"pin {name} is in the LEF only")
            continue
        if name not in lef_pins:
            failures.append(f"pin {name} is in the DEF only")
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        moved = [(layer, x1 - low_x, y1 - low_y, x2 - low_x, y2 - low_y)
                 for layer, x1, y1, x2, y2 in def_pin["shapes"]]
        shapes += len(moved)
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                failures.append(f"pin {name} {key}: LEF {lef_pin[key]}, DEF {def_pin[key]}")
        if lef_pin["shapes"] != sorted(moved):
            only_lef = sorted(set(lef_pin["shapes"]) - set(moved))
            only_def = sorted(set(moved) - set(lef_pin["shapes"]))
            failures.append(f"pin {name} shapes: LEF only {only_lef[:2]}, DEF only {only_def[:2]}")
    print(f"pins: {len(lef_pins)} in {lef_path}, {len(def_pins)} in {def_path}, {shapes} shapes")
    obstructed = ", ".join(f"{layer} {count}" for layer, count in sorted(macro["obstructions"].items()))
    print(f"  obstructions: {obstructed or 'none'}")
    report("pin", failures, problems)


def report(kind, failures, problems):
    for failure in failures[:SHOWN]:
        print(f"FAIL {failure}")
    if len(failures) > SHOWN:
        print(f"FAIL ... {len(failures) - SHOWN} more {kind} failures")
    problems.extend(failures)


# LIBERTY

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    text = Path(path).read_text()
    tokens = []
    line = 1
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"{path}:{line}: unreadable text '{text[position:match.start()][:20]}'")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            line += token.count("\n")
            continue
        tokens.append((token, line))
        line += token.count("\n")
    if position != len(text):
        raise Unreadable(f"{path}:{line}: unreadable text at the end")
    stream = TokenStream(path, tokens)
    kind = stream.next()
    stream.expect("(")
    library = read_group(stream, kind, read_arguments(stream))
    if library.kind != "library" or stream.peek() is not None:
        stream.fail("one library group expected")
    return library


def read_group(stream, kind, arguments):
    stream.expect("{")
    group = Group(kind, arguments)
    while True:
        word = stream.next()
        if word == "}":
            return group
        separator = stream.next()
        if separator == ":":
            value = stream.next()
            stream.expect(";")
            group.attributes[word] = unquote(value)
        elif separator == "(":
            values = read_arguments(stream)
            if stream.peek() == "{":
                group.groups.append(read_group(stream, word, values))
            else:
                stream.expect(";")
                group.complex[word].append(values)
        else:
            stream.fail(f"':' or '(' expected after '{word}'")


def read_arguments(stream):
    return [unquote(word) for word in stream.until(")", skip=(",",))]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, path):
        template = group.name()
        values = [numbers(row) for row in group.complex["values"][0]] if group.complex["values"] else []
        if not values:
            raise Unreadable(f"{path}: table {template} has no values")
        if template == "scalar":
            self.variables, self.indices = [], []
        elif template in templates:
            self.variables, self.indices = templates[template]
        else:
            raise Unreadable(f"{path}: table template {template} is not defined")
        self.indices = [numbers(group.complex[f"index_{axis}"][0][0]) if group.complex[f"index_{axis}"]
                        else index for axis, index in enumerate(self.indices, 1)]
        self.values = values
        shape = [len(index) for index in self.indices]
        if (len(shape) == 2 and (len(values) != shape[0] or any(len(row) != shape[1] for row in values))) \
                or (len(shape) < 2 and (len(values) != 1 or len(values[0]) != (shape or [1])[0])):
            raise Unreadable(f"{path}: table {template} does not fit its indices")

    def at(self, point):
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise Unreadable(f"table variable {variable} is not read")
            coordinates.append(point[variable])
        if not coordinates:
            return self.values[0][0]
        if len(coordinates) == 1:
            return interpolate(self.indices[0], self.values[0], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < x:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
NOT_COMPARED = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def model_arcs(path, top):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise Unreadable(f"{path}: time unit {library.attributes.get('time_unit')}, 1ps expected")
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[f"variable_{axis}"] for axis in (1, 2, 3)
                     if f"variable_{axis}" in template.attributes]
        indices = [numbers(template.complex[f"index_{axis}"][0][0]) for axis in range(1, len(variables) + 1)]
        templates[template.name()] = (variables, indices)
    cells = [cell for cell in library.children("cell") if cell.name() == top]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {top}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            if any(member.kind != "pin" for member in group.groups):
                raise Unreadable(f"{path}: bus {group.name()} holds more than pins")
            pins.extend(group.children("pin"))
        elif group.kind != "pg_pin":
            raise Unreadable(f"{path}: {group.kind} group in cell {top} is not read")
    if not pins:
        raise Unreadable(f"{path}: cell {top} has no pins")

    arcs = {}
    skipped = Counter()
    for pin in pins:
        name = pin.name()
        capacitance = float(pin.attributes.get("capacitance", 0.0))
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            unknown = sorted({group.kind for group in timing.groups} - TABLES)
            if unknown:
                raise Unreadable(f"{path}: pin {name}: {', '.join(unknown)} in a timing group is not read")
            tables = {group.kind: Table(group, templates, path) for group in timing.groups}
            if kind in CHECKS:
                for transition in ("rise", "fall"):
                    table = tables.get(f"{transition}_constraint")
                    if table is None:
                        raise Unreadable(f"{path}: pin {name}: {kind} has no {transition}_constraint")
                    arcs[(CHECKS[kind], name, related, transition)] = table.at(point)
            elif kind in ("rising_edge", "combinational"):
                # The early delays stand in the groups with an sdf_cond
                edge = "early" if "sdf_cond" in timing.attributes else "late"
                for transition in ("rise", "fall"):
                    table = tables.get(f"cell_{transition}")
                    if table is None:
                        raise Unreadable(f"{path}: pin {name}: {kind} has no cell_{transition}")
                    value = table.at(point)
                    if kind == "rising_edge":
                        key = (edge, name, related, transition)
                    else:
                        key = (f"through_{edge}", related, name, transition)
                    if key in arcs:
                        value = max(value, arcs[key]) if edge == "late" else min(value, arcs[key])
                    arcs[key] = value
            elif kind in NOT_COMPARED:
                skipped[kind] += 1
            else:
                raise Unreadable(f"{path}: pin {name}: timing type {kind} is not read")
    return arcs, skipped


# BLOCK TIMING

def block_timing(path, corner):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != f"corner {corner}":
        raise Unreadable(f"{path}: 'corner {corner}' expected on the first line")
    if lines[-1] != "end":
        raise Unreadable(f"{path}: no 'end' line, the timing run stopped early")
    values = {}
    exceptions = {}
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split()
        if len(words) not in (5, 7) or (len(words) == 7 and words[4] != "exception"):
            raise Unreadable(f"{path}:{number}: unreadable line '{line}'")
        key = tuple(words[:4])
        try:
            figures = [float(word) for word in words[4:] if word != "exception"]
        except ValueError:
            raise Unreadable(f"{path}:{number}: unreadable values in '{line}'")
        if len(words) == 7:
            exceptions[key] = figures
        else:
            values[key] = figures[0]
    return values, exceptions


def compare_timing(corner, model, skipped, block, exceptions, problems):
    failures = []
    worst = {}
    counted = Counter()
    for key in sorted(set(model) | set(block) | set(exceptions)):
        kind = key[0]
        label = f"{corner} {' '.join(key)}"
        if key in exceptions:
            latest, period = exceptions[key]
            value = f"{period - model[key]:.2f} ps" if key in model else "none"
            print(f"  not judged: {label}: latest arrival {value} in the model, "
                  f"{latest:.2f} ps under the block's path delay exception")
            continue
        if key not in block:
            failures.append(f"{label}: model {model[key]:.2f}, no path in the block")
            continue
        if key not in model:
            failures.append(f"{label}: block {block[key]:.2f}, no arc in the model")
            continue
        difference = model[key] - block[key]
        counted[kind] += 1
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key)
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"{label}: model {model[key]:.2f}, block {block[key]:.2f} ({difference:+.2f})")
    print(f"{corner}: {sum(counted.values())} arcs compared, tolerance {TOLERANCE_PS:.1f} ps")
    for kind in sorted(counted):
        difference, key = worst[kind]
        print(f"  {kind:14s} {counted[kind]:5d}, worst {difference:+.2f} ps at {' '.join(key[1:])}")
    for kind in sorted(skipped):
        print(f"  {kind:14s} {skipped[kind]:5d}, not compared")
    report("timing", failures, problems)


# GDS

GDS_STRNAME, GDS_SNAME, GDS_ENDLIB = 0x06, 0x12, 0x04


def read_gds(path):
    data = Path(path).read_bytes()
    if data[2:4] != b"\x00\x02":
        raise Unreadable(f"{path}: no GDSII header")
    structures = set()
    references = Counter()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise Unreadable(f"{path}: broken record at byte {position}")
        kind = record >> 8
        if kind == GDS_STRNAME:
            structures.add(data[position + 4:position + length].rstrip(b"\0").decode())
        elif kind == GDS_SNAME:
            references[data[position + 4:position + length].rstrip(b"\0").decode()] += 1
        elif kind == GDS_ENDLIB:
            return structures, references
        position += length
    raise Unreadable(f"{path}: no end of library record")


def check_gds(path, top, black_box, memories, problems):
    structures, references = read_gds(path)
    if top not in structures:
        problems.append(f"gds: no cell {top} in {path}")
        print(f"FAIL {problems[-1]}")
    empty = {name: count for name, count in references.items() if name not in structures}
    boxes = sum(empty.values())
    print(f"gds: {len(structures)} cells, black boxes "
          + ", ".join(f"{name} {count}" for name, count in sorted(empty.items())))
    unexpected = sorted(name for name in empty if not black_box.search(name))
    if unexpected:
        problems.append(f"gds: cells with no layout that are no memories: {', '.join(unexpected)}")
        print(f"FAIL {problems[-1]}")
    if boxes != memories:
        problems.append(f"gds: {boxes} references to black boxes, the DEF has {memories} memories")
        print(f"FAIL {problems[-1]}")


# OTHER VIEWS

def check_sections(views, top, model_sdc, problems):
    checks = []
    with open(views / f"{top}.v") as netlist:
        checks.append(("netlist", any(re.match(rf"\s*module\s+{re.escape(top)}\b", line) for line in netlist)))
    with open(views / f"{top}.spef") as spef:
        design = False
        nets = False
        for line in spef:
            words = line.split()
            if words[:1] == ["*DESIGN"]:
                design = len(words) == 2 and words[1].strip('"') == top
            elif line.startswith("*D_NET"):
                nets = True
                break
        checks.append(("spef design", design))
        checks.append(("spef nets", nets))
    before = len(problems)
    for name, passed in checks:
        if not passed:
            problems.append(f"{name}: {top} not found")
            print(f"FAIL {problems[-1]}")
    for corner, folder in model_sdc.items():
        files = sorted(Path(folder).glob("*.sdc"))
        if not files:
            problems.append(f"model sdc {corner}: no SDC in {folder}")
            print(f"FAIL {problems[-1]}")
        for sdc in files:
            if re.search(r"^\s*set_driving_cell\b", sdc.read_text(), re.M):
                problems.append(f"model sdc {corner}: {sdc} sets a driving cell")
                print(f"FAIL {problems[-1]}")
    if len(problems) == before:
        print(f"sections: netlist and SPEF name {top}, the model SDCs set no driving cell")


def pairs(values, option):
    found = {}
    for value in values or []:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            sys.exit(f"check_views: {option} takes CORNER=PATH with a corner of {', '.join(CORNERS)}")
        found[corner] = Path(path)
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares the hand-off views with the block they stand for.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="design", required=True, type=Path, help="final DEF")
    parser.add_argument("--expect", nargs="+", required=True, help="files the views folder must hold")
    parser.add_argument("--timing", action="append", required=True,
                        help="CORNER=FILE, the block's own port timing")
    parser.add_argument("--lef", type=Path, help="default: VIEWS/TOP.lef")
    parser.add_argument("--liberty", action="append", help="CORNER=FILE, default: VIEWS/TOP_CORNER.lib")
    parser.add_argument("--black-box", default="^fake", help="memory masters that have no layout")
    args = parser.parse_args()

    views = args.views
    lef = args.lef or views / f"{args.top}.lef"
    liberty = {corner: views / f"{args.top}_{corner}.lib" for corner in CORNERS}
    liberty.update(pairs(args.liberty, "--liberty"))
    timing = pairs(args.timing, "--timing")
    model_sdc = {corner: views / f"sdc_{corner}" for corner in CORNERS}
    black_box = re.compile(args.black_box)
    problems = []

    print(f"views: {views} ({args.top})")
    if set(timing) != set(CORNERS):
        sys.exit(f"check_views: --timing is needed for each corner of {', '.join(CORNERS)}")
    needed = [views / name for name in args.expect] + [args.design, lef]
    needed += list(liberty.values()) + list(timing.values())
    missing = [str(path) for path in needed if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"FAIL missing or empty: {path}")
        print(f"VIEWS CHECK FAILED: {len(missing)} missing")
        return 1
    print(f"files: {len(args.expect)} views present")

    try:
        header, def_pins, memories = read_def(args.design, black_box)
        macros = read_lef(lef, header["units"])
        if args.top not in macros:
            raise Unreadable(f"{lef}: no macro {args.top}")
        compare_pins(lef, args.design, macros[args.top], header, def_pins, problems)
        for corner in CORNERS:
            model, skipped = model_arcs(liberty[corner], args.top)
            block, exceptions = block_timing(timing[corner], corner)
            compare_timing(corner, model, skipped, block, exceptions, problems)
        check_sections(views, args.top, model_sdc, problems)
        check_gds(views / f"{args.top}.gds", args.top, black_box, memories, problems)
    except (Unreadable, DefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {error}")
        print("VIEWS CHECK FAILED: unreadable input")
        return 1

    if problems:
        print(f"VIEWS CHECK FAILED: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print("VIEWS CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
