#!/usr/bin/env python3
"""Abstracts of two speed grades."""

import argparse
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

# The supply grid that faces the bumps
STRAP_LAYERS = ("M8", "M9")
SUPPLY_USES = ("POWER", "GROUND")
LISTED = 20
SHAPES_LISTED = 3

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                     "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE",
                    "POWER", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "MUSTJOINPIN", "LEQ"}


class LefError(Exception):
    pass


def step(message):
    print("compare_abstracts: " + message, flush=True)


def tokens(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                yield number, word


def decimal(word, number):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"line {number}: '{word}' is not a number") from None


def text(value):
    return format(value.normalize(), "f") if isinstance(value, Decimal) else str(value)


def shape_text(shape):
    kind, values = shape
    return kind + " " + " ".join(text(v) for v in values)


class Reader:
    def __init__(self, path):
        self.stream = tokens(path)
        self.number = 0
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, (self.number, None))
        return self.ahead[1]

    def take(self):
        word = self.peek()
        self.number = self.ahead[0]
        self.ahead = None
        if word is None:
            raise LefError(f"the file ends inside a statement (line {self.number})")
        return word

    def expect(self, wanted):
        word = self.take()
        if word != wanted:
            raise LefError(f"line {self.number}: '{wanted}' expected, '{word}' found")

    def statement(self):
        # Words up to the semicolon
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        self.expect("END")
        word = self.take()
        if word != name:
            raise LefError(f"line {self.number}: 'END {name}' expected, 'END {word}' found")


def read_geometry(reader, owner):
    # Layers and shapes of a PORT or OBS block, up to its END
    shapes = Counter()
    layer = None
    width = None
    while reader.peek() != "END":
        keyword = reader.take()
        number = reader.number
        words = [w for w in reader.statement() if w not in ("(", ")")]
        if keyword == "LAYER":
            if not words:
                raise LefError(f"line {number}: LAYER without a name in {owner}")
            layer = words[0]
            continue
        if keyword == "WIDTH":
            width = decimal(words[0], number) if words else None
            continue
        if keyword == "CLASS":
            continue
        if keyword not in ("RECT", "POLYGON", "PATH", "VIA"):
            raise LefError(f"line {number}: '{keyword}' is not read in {owner}")
        if layer is None and keyword != "VIA":
            raise LefError(f"line {number}: {keyword} before any LAYER in {owner}")
        kind = keyword
        if words[:1] == ["MASK"]:
            if len(words) < 2:
                raise LefError(f"line {number}: MASK without a number in {owner}")
            kind, words = f"{keyword} MASK {words[1]}", words[2:]
        values = tuple(decimal(w, number) for w in (words[:2] if keyword == "VIA" else words))
        if keyword == "RECT":
            if len(values) != 4:
                raise LefError(f"line {number}: RECT needs four numbers in {owner}")
            x1, y1, x2, y2 = values
            shapes[(layer, (kind, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))] += 1
        elif keyword == "VIA":
            if len(words) != 3:
                raise LefError(f"line {number}: VIA needs a point and a name in {owner}")
            shapes[("via", (f"{kind} {words[2]}", values))] += 1
        else:
            if len(values) < 4 or len(values) % 2:
                raise LefError(f"line {number}: {keyword} needs pairs of numbers in {owner}")
            # A path is as wide as the last WIDTH
            shapes[(layer, (kind, ((width,) if keyword == "PATH" else ()) + values))] += 1
    reader.expect("END")
    return shapes


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "shapes": Counter(), "ports": 0}
    while reader.peek() != "END":
        keyword = reader.take()
        number = reader.number
        if keyword == "PORT":
            pin["shapes"] += read_geometry(reader, f"pin {name}")
            pin["ports"] += 1
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            words = reader.statement()
            if keyword in ("DIRECTION", "USE"):
                pin[keyword] = " ".join(words)
        else:
            raise LefError(f"line {number}: '{keyword}' is not read in pin {name}")
    reader.end(name)
    return pin


def read_macro(reader, name):
    macro = {"header": {}, "pins": {}, "obs": Counter()}
    header = macro["header"]
    while reader.peek() != "END":
        keyword = reader.take()
        number = reader.number
        if keyword == "PIN":
            pin = reader.take()
            if pin in macro["pins"]:
                raise LefError(f"line {number}: pin {pin} is given twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif keyword == "OBS":
            macro["obs"] += read_geometry(reader, "OBS")
        elif keyword in MACRO_STATEMENTS:
            words = reader.statement()
            if keyword == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"line {number}: SIZE is not 'width BY height'")
                words = [decimal(words[0], number), "BY", decimal(words[2], number)]
            elif keyword == "ORIGIN":
                words = [w for w in words if w not in ("(", ")")]
                if len(words) != 2:
                    raise LefError(f"line {number}: ORIGIN needs two numbers")
                words = [decimal(w, number) for w in words]
            if keyword in ("PROPERTY", "EEQ", "LEQ", "SOURCE", "POWER"):
                continue
            header[keyword] = " ".join(text(w) for w in words)
        else:
            raise LefError(f"line {number}: '{keyword}' is not read in macro {name}")
    reader.end(name)
    if "SIZE" not in header:
        raise LefError(f"macro {name} has no SIZE")
    header.setdefault("ORIGIN", "0 0")
    return macro


def read_lef(path):
    reader = Reader(path)
    library = {"header": {}, "macros": {}}
    while True:
        keyword = reader.peek()
        if keyword is None:
            raise LefError("no END LIBRARY")
        keyword = reader.take()
        number = reader.number
        if keyword == "END":
            reader.expect("LIBRARY")
            break
        if keyword == "MACRO":
            name = reader.take()
            if name in library["macros"]:
                raise LefError(f"line {number}: macro {name} is given twice")
            library["macros"][name] = read_macro(reader, name)
        elif keyword == "UNITS":
            while reader.peek() != "END":
                reader.take()
                reader.statement()
            reader.end("UNITS")
        elif keyword == "PROPERTYDEFINITIONS":
            while reader.peek() != "END":
                reader.take()
                reader.statement()
            reader.end(keyword)
        elif keyword in HEADER_STATEMENTS:
            words = reader.statement()
            if keyword in ("BUSBITCHARS", "DIVIDERCHAR"):
                library["header"][keyword] = " ".join(words)
        else:
            raise LefError(f"line {number}: '{keyword}' is not read in the library header")
    if not library["macros"]:
        raise LefError("no MACRO")
    return library


def by_layer(shapes):
    layers = defaultdict(Counter)
    for (layer, shape), count in shapes.items():
        layers[layer][shape] += count
    return layers


def shape_list(shapes):
    listed = [shape_text(s) + (f" (x{n})" if n > 1 else "") for s, n in sorted(shapes.items())[:SHAPES_LISTED]]
    more = len(shapes) - len(listed)
    return ", ".join(listed) + (f" and {more} more" if more else "")


def compare_shapes(where, first, second, differences):
    # One difference per layer whose shapes are not the same in both
    first_layers, second_layers = by_layer(first), by_layer(second)
    for layer in sorted(set(first_layers) | set(second_layers)):
        only_first = first_layers[layer] - second_layers[layer]
        only_second = second_layers[layer] - first_layers[layer]
        if only_first or only_second:
            parts = []
            if only_first:
                parts.append(f"only in A {shape_list(only_first)}")
            if only_second:
                parts.append(f"only in B {shape_list(only_second)}")
            differences.append(f"{where} on {layer}: " + "; ".join(parts))


def compare(first, second, differences, tally):
    for key in sorted(set(first["header"]) | set(second["header"])):
        a, b = first["header"].get(key, "(none)"), second["header"].get(key, "(none)")
        if a != b:
            differences.append(f"library {key}: A {a}, B {b}")

    names = sorted(set(first["macros"]) | set(second["macros"]))
    for name in names:
        if name not in second["macros"] or name not in first["macros"]:
            differences.append(f"macro {name} only in {'A' if name in first['macros'] else 'B'}")
            continue
        macro_a, macro_b = first["macros"][name], second["macros"][name]

        # Outline, origin and class
        for key in sorted(set(macro_a["header"]) | set(macro_b["header"])):
            a, b = macro_a["header"].get(key, "(none)"), macro_b["header"].get(key, "(none)")
            if a != b:
                differences.append(f"macro {name} {key}: A {a}, B {b}")
        step(f"macro {name}: SIZE {macro_a['header']['SIZE']}, ORIGIN {macro_a['header']['ORIGIN']}, "
             f"CLASS {macro_a['header'].get('CLASS', '(none)')}")

        # Pin names
        pins_a, pins_b = macro_a["pins"], macro_b["pins"]
        for side, only in (("A", sorted(set(pins_a) - set(pins_b))), ("B", sorted(set(pins_b) - set(pins_a)))):
            for pin in only:
                differences.append(f"pin {pin} only in {side}")
        common = sorted(set(pins_a) & set(pins_b))
        tally["pins"] += len(common)

        # Direction, use and shapes of each pin
        for pin in common:
            a, b = pins_a[pin], pins_b[pin]
            for key in ("DIRECTION", "USE", "ports"):
                if a[key] != b[key]:
                    differences.append(f"pin {pin} {key.lower()}: A {a[key]}, B {b[key]}")
            kind = "supply" if a["USE"] in SUPPLY_USES else "signal"
            tally[kind + " pins"] += 1
            for (layer, _), count in a["shapes"].items():
                tally[(kind, layer)] += count
            compare_shapes(f"pin {pin}", a["shapes"], b["shapes"], differences)

        # The straps of each supply must be in the abstract, else the grid is not compared at all
        for side, pins in (("A", pins_a), ("B", pins_b)):
            supplies = [pin for pin, p in pins.items() if p["USE"] in SUPPLY_USES]
            if not supplies:
                differences.append(f"macro {name} has no power or ground pin in {side}")
            for pin in supplies:
                layers = {layer for layer, _ in pins[pin]["shapes"]}
                for layer in STRAP_LAYERS:
                    if layer not in layers:
                        differences.append(f"supply pin {pin} has no shape on {layer} in {side}, so its straps "
                                           f"cannot be compared")

        # Obstructions: the layers, and every shape on the strap layers
        layers_a, layers_b = by_layer(macro_a["obs"]), by_layer(macro_b["obs"])
        for side, only in (("A", sorted(set(layers_a) - set(layers_b))), ("B", sorted(set(layers_b) - set(layers_a)))):
            for layer in only:
                differences.append(f"OBS layer {layer} only in {side}")
        for layer in sorted(set(layers_a) & set(layers_b)):
            tally[("obs", layer)] += sum(layers_a[layer].values())
        strap_obs = [Counter({key: n for key, n in obs.items() if key[0] in STRAP_LAYERS})
                     for obs in (macro_a["obs"], macro_b["obs"])]
        compare_shapes("OBS", strap_obs[0], strap_obs[1], differences)
        tally["obs layers"] += len(set(layers_a) & set(layers_b))
        tally["obs strap shapes"] += sum(strap_obs[0].values())


def layer_order(layer):
    digits = "".join(c for c in layer if c.isdigit())
    return (not layer.startswith("M"), int(digits) if digits else 0, layer)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="abstract LEF of one grade (A)")
    parser.add_argument("second", help="abstract LEF of the other grade (B)")
    args = parser.parse_args()

    libraries = []
    for side, path in (("A", args.first), ("B", args.second)):
        step(f"{side}: reading {path}")
        try:
            library = read_lef(path)
        except (OSError, UnicodeDecodeError, LefError) as error:
            step(f"FAIL (cannot read {path}: {error})")
            return 2
        pins = sum(len(m["pins"]) for m in library["macros"].values())
        step(f"{side}: {len(library['macros'])} macro ({', '.join(library['macros'])}), {pins} pins")
        libraries.append(library)

    differences = []
    tally = Counter()
    compare(libraries[0], libraries[1], differences, tally)

    # Shapes compared on each layer
    step(f"{tally['pins']} pins in both ({tally['signal pins']} signal, {tally['supply pins']} supply)")
    layers = sorted({key[1] for key in tally if isinstance(key, tuple)}, key=layer_order)
    print(f"  {'layer':<8}{'signal pin':>12}{'supply pin':>12}{'OBS':>8}")
    for layer in layers:
        print(f"  {layer:<8}{tally[('signal', layer)]:>12}{tally[('supply', layer)]:>12}{tally[('obs', layer)]:>8}")
    step(f"{tally['obs layers']} OBS layers in both, {tally['obs strap shapes']} OBS shapes on "
         f"{' and '.join(STRAP_LAYERS)} compared one by one")

    if not differences:
        step("PASS")
        return 0
    for difference in differences[:LISTED]:
        print("  FAIL " + difference)
    if len(differences) > LISTED:
        print(f"  ... and {len(differences) - LISTED} more")
    step(f"FAIL ({len(differences)} difference{'s' if len(differences) != 1 else ''})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
