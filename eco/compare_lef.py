#!/usr/bin/env python3
# ============================================================================
# compare_lef.py   Abstract of a release against the previous one
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SHOWN = 5

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
OUTLINE_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


class ParseError(Exception):
    pass


# ============================================================================
# Reader
# ============================================================================

class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                for token in re.findall(r'"[^"]*"|[^\s"]+', line):
                    if token.startswith("#"):
                        break
                    self.tokens.append((token, number))
        self.position = 0
        self.line = 0

    def next(self, context):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path}: file ends inside {context}")
        token, self.line = self.tokens[self.position]
        self.position += 1
        return token

    def at_end(self):
        return self.position >= len(self.tokens)

    def statement(self, context):
        words = []
        while True:
            token = self.next(context)
            if token == ";":
                return words
            words.append(token)

    def error(self, message):
        raise ParseError(f"{self.path} line {self.line}: {message}")

    def number(self, text):
        try:
            value = Decimal(text)
        except InvalidOperation:
            self.error(f"{text} is not a number")
        if not value.is_finite():
            self.error(f"{text} is not a number")
        return value


def text(value):
    if isinstance(value, Decimal):
        return f"{value.normalize():f}"
    if isinstance(value, tuple):
        return " ".join(text(item) for item in value)
    return str(value)


# ============================================================================
# Geometry of a PORT or OBS
# ============================================================================

def canonical_polygon(points):
    # The same outline can start at any vertex and run either way round.
    candidates = []
    for sequence in (points, points[::-1]):
        for start in range(len(sequence)):
            candidates.append(tuple(sequence[start:] + sequence[:start]))
    return min(candidates)


def read_geometry(reader, context, allow_class):
    shapes = Counter()
    port_class = None
    layer = None
    while True:
        keyword = reader.next(context)
        if keyword == "END":
            return shapes, port_class
        words = reader.statement(context)
        mask = ()
        if words[:1] == ["MASK"] and keyword in ("RECT", "POLYGON", "VIA"):
            if len(words) < 2:
                reader.error(f"MASK without a number in {context}")
            mask = ("MASK", words[1])
            words = words[2:]
        if keyword == "LAYER":
            if not words:
                reader.error(f"LAYER without a name in {context}")
            layer = (words[0],) + tuple(
                reader.number(word) if re.match(r"^[-+.\d]", word) else word for word in words[1:])
        elif keyword == "WIDTH" and len(words) == 1:
            if layer is None:
                reader.error(f"WIDTH before any LAYER in {context}")
            layer = tuple(item for item in layer if not isinstance(item, tuple)) + (("WIDTH", reader.number(words[0])),)
        elif keyword == "RECT":
            if layer is None:
                reader.error(f"RECT before any LAYER in {context}")
            if len(words) != 4:
                reader.error(f"RECT with {len(words)} values in {context}")
            x1, y1, x2, y2 = (reader.number(word) for word in words)
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            shapes[(layer, "RECT") + mask + box] += 1
        elif keyword == "POLYGON":
            if layer is None:
                reader.error(f"POLYGON before any LAYER in {context}")
            if len(words) < 6 or len(words) % 2:
                reader.error(f"POLYGON with {len(words)} values in {context}")
            values = [reader.number(word) for word in words]
            points = [(values[index], values[index + 1]) for index in range(0, len(values), 2)]
            outline = canonical_polygon(points)
            shapes[(layer, "POLYGON") + mask + tuple(value for point in outline for value in point)] += 1
        elif keyword == "VIA":
            if len(words) != 3:
                reader.error(f"VIA with {len(words)} values in {context}")
            shapes[(("-",), "VIA") + mask + (reader.number(words[0]), reader.number(words[1]), words[2])] += 1
        elif keyword == "CLASS" and allow_class:
            port_class = tuple(words)
        else:
            reader.error(f"{keyword} is not handled in {context}")


def shape_text(shape):
    layer, kind = shape[0], shape[1]
    return f"{text(layer)} {kind} {text(shape[2:])}"


# ============================================================================
# Macros
# ============================================================================

def read_pin(reader, macro_name):
    name = reader.next(f"MACRO {macro_name}")
    context = f"PIN {name} of MACRO {macro_name}"
    attributes = Counter()
    ports = []
    while True:
        keyword = reader.next(context)
        if keyword == "END":
            closing = reader.next(context)
            if closing != name:
                reader.error(f"END {closing} closes {context}")
            return name, {"attributes": attributes, "ports": ports}
        if keyword == "PORT":
            shapes, port_class = read_geometry(reader, f"a PORT of {context}", True)
            ports.append((port_class, shapes))
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            attributes[(keyword,) + tuple(reader.statement(context))] += 1
        else:
            reader.error(f"{keyword} is not handled in {context}")


def read_macro(reader):
    name = reader.next("MACRO")
    context = f"MACRO {name}"
    outline = {"ORIGIN": [(Decimal(0), Decimal(0))], "SYMMETRY": [()]}
    pins = {}
    obstructions = Counter()
    while True:
        keyword = reader.next(context)
        if keyword == "END":
            closing = reader.next(context)
            if closing != name:
                reader.error(f"END {closing} closes {context}")
            return name, {"outline": outline, "pins": pins, "obstructions": obstructions}
        if keyword in OUTLINE_STATEMENTS:
            words = reader.statement(context)
            if keyword == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    reader.error(f"SIZE must read w BY h in {context}")
                value = (reader.number(words[0]), "BY", reader.number(words[2]))
            elif keyword == "ORIGIN":
                if len(words) != 2:
                    reader.error(f"ORIGIN must have two values in {context}")
                value = (reader.number(words[0]), reader.number(words[1]))
            elif keyword == "SYMMETRY":
                value = tuple(sorted(words))
            else:
                value = tuple(reader.number(word) if re.match(r"^[-+]?[.\d]", word) else word for word in words)
            if keyword in ("ORIGIN", "SYMMETRY") or keyword not in outline:
                outline[keyword] = []
            outline[keyword].append(value)
        elif keyword == "PIN":
            pin_name, pin = read_pin(reader, name)
            if pin_name in pins:
                reader.error(f"PIN {pin_name} is defined twice in {context}")
            pins[pin_name] = pin
        elif keyword == "OBS":
            shapes, _ = read_geometry(reader, f"OBS of {context}", False)
            obstructions += shapes
        else:
            reader.error(f"{keyword} is not handled in {context}")


def read_lef(path):
    reader = Reader(path)
    units = None
    macros = {}
    while not reader.at_end():
        keyword = reader.next("the library")
        if keyword in HEADER_STATEMENTS:
            reader.statement(keyword)
        elif keyword == "UNITS":
            while True:
                unit = reader.next("UNITS")
                if unit == "END":
                    if reader.next("UNITS") != "UNITS":
                        reader.error("UNITS is not closed by END UNITS")
                    break
                words = reader.statement("UNITS")
                if unit == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                    units = reader.number(words[1])
                else:
                    reader.error(f"{unit} is not handled in UNITS")
        elif keyword == "MACRO":
            name, macro = read_macro(reader)
            if name in macros:
                reader.error(f"MACRO {name} is defined twice")
            macros[name] = macro
        elif keyword == "END":
            if reader.next("END LIBRARY") != "LIBRARY" or not reader.at_end():
                reader.error("END LIBRARY must close the file")
        else:
            reader.error(f"{keyword} is not handled outside a MACRO")
    if not macros:
        raise ParseError(f"{path}: no MACRO")
    return {"units": units, "macros": macros}


# ============================================================================
# Comparison by section
# ============================================================================

def compare_counters(old, new, label):
    differences = []
    for shape in sorted((old - new).keys(), key=str):
        differences.append(f"{label}{shape_text(shape)} only in OLD")
    for shape in sorted((new - old).keys(), key=str):
        differences.append(f"{label}{shape_text(shape)} only in NEW")
    return differences


def compare_outline(old, new):
    differences = []
    if old["units"] != new["units"]:
        differences.append(f"DATABASE MICRONS {text(old['units'])} in OLD, {text(new['units'])} in NEW")
    for name in sorted(set(old["macros"]) ^ set(new["macros"])):
        differences.append(f"MACRO {name} only in {'OLD' if name in old['macros'] else 'NEW'}")
    summary = []
    for name in sorted(set(old["macros"]) & set(new["macros"])):
        old_outline = old["macros"][name]["outline"]
        new_outline = new["macros"][name]["outline"]
        for keyword in sorted(set(old_outline) | set(new_outline)):
            old_value = "; ".join(text(value) for value in old_outline.get(keyword, [])) or "nothing"
            new_value = "; ".join(text(value) for value in new_outline.get(keyword, [])) or "nothing"
            if old_value != new_value:
                differences.append(f"{name} {keyword} {old_value} in OLD, {new_value} in NEW")
        size = "; ".join(text(value) for value in old_outline.get("SIZE", [])) or "no SIZE"
        summary.append(f"{name} SIZE {size}")
    return differences, ", ".join(summary)


def compare_pins(old, new):
    differences = []
    count = 0
    for macro in sorted(set(old["macros"]) & set(new["macros"])):
        old_pins = old["macros"][macro]["pins"]
        new_pins = new["macros"][macro]["pins"]
        count += len(old_pins)
        for name in sorted(set(old_pins) ^ set(new_pins)):
            differences.append(f"PIN {name} only in {'OLD' if name in old_pins else 'NEW'}")
        for name in sorted(set(old_pins) & set(new_pins)):
            old_pin, new_pin = old_pins[name], new_pins[name]
            for statement in sorted((old_pin["attributes"] - new_pin["attributes"]).keys()):
                differences.append(f"{name}: {' '.join(statement)} only in OLD")
            for statement in sorted((new_pin["attributes"] - old_pin["attributes"]).keys()):
                differences.append(f"{name}: {' '.join(statement)} only in NEW")
            if len(old_pin["ports"]) != len(new_pin["ports"]):
                differences.append(f"{name}: {len(old_pin['ports'])} PORTs in OLD, {len(new_pin['ports'])} in NEW")
            old_shapes = sum((shapes for _, shapes in old_pin["ports"]), Counter())
            new_shapes = sum((shapes for _, shapes in new_pin["ports"]), Counter())
            shape_differences = compare_counters(old_shapes, new_shapes, f"{name}: ")
            differences.extend(shape_differences)

            # Same shapes, but split into PORTs or classed differently
            if not shape_differences and len(old_pin["ports"]) == len(new_pin["ports"]):
                def port_key(port):
                    return (str(port[0]), sorted(map(str, port[1].elements())))
                if sorted(map(port_key, old_pin["ports"])) != sorted(map(port_key, new_pin["ports"])):
                    differences.append(f"{name}: the same shapes are grouped into PORTs differently")
    return differences, f"{count} pins"


def compare_obstructions(old, new):
    differences = []
    count = 0
    for macro in sorted(set(old["macros"]) & set(new["macros"])):
        old_shapes = old["macros"][macro]["obstructions"]
        new_shapes = new["macros"][macro]["obstructions"]
        count += sum(old_shapes.values())
        differences.extend(compare_counters(old_shapes, new_shapes, ""))
    return differences, f"{count} shapes"


def main():
    parser = argparse.ArgumentParser(description="Compare the outline, pins and obstructions of two LEF abstracts.")
    parser.add_argument("old", help="abstract of the previous release")
    parser.add_argument("new", help="abstract of the new release")
    parser.add_argument("--cell", help="macro that both abstracts must define (the views' cell name)")
    arguments = parser.parse_args()

    try:
        old = read_lef(arguments.old)
        new = read_lef(arguments.new)
    except (OSError, ParseError) as problem:
        print(f"compare_lef parse FAIL: {problem}")
        return 1

    # Two abstracts of another name would compare equal, so a named cell
    # must be in both. The line is printed only when it fails.
    if arguments.cell:
        for path, abstract in ((arguments.old, old), (arguments.new, new)):
            if arguments.cell not in abstract["macros"]:
                print(f"compare_lef cell FAIL: {path} defines no MACRO {arguments.cell}, "
                      f"only {' '.join(sorted(abstract['macros']))}")
                return 1

    failed = False
    for section, compare in (("outline", compare_outline), ("pins", compare_pins),
                             ("obstructions", compare_obstructions)):
        differences, summary = compare(old, new)
        if differences:
            failed = True
            noun = "difference" if len(differences) == 1 else "differences"
            print(f"compare_lef {section} FAIL: {len(differences)} {noun} ({summary} in OLD)")
            for line in differences[:SHOWN]:
                print(f"    {line}")
            if len(differences) > SHOWN:
                print(f"    ... {len(differences) - SHOWN} more")
        else:
            print(f"compare_lef {section} PASS: {summary} identical")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
