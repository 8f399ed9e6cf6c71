#!/usr/bin/env python3
"""Holds a block LEF to the pin contract: the macro's name, CLASS, FOREIGN,
ORIGIN, SIZE and SYMMETRY, and every pin's name, DIRECTION, USE, SHAPE,
PORT count and PORT shapes (layer and rectangle, exactly), supply pins
included. OBS are summarized but not compared. Any difference exits 1; a
file that is missing or holds a statement that this parser does not know
exits 2."""

import argparse
import collections
import decimal
import hashlib
import pathlib
import re
import sys

NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)$")
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        try:
            text = path.read_text()
        except OSError as error:
            raise LefError(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            for match in TOKEN.finditer(line):
                if match[0].startswith("#"):
                    break
                self.items.append((match[0], number))
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position][0]

    def line(self):
        if self.position >= len(self.items):
            return "end of file"
        return f"line {self.items[self.position][1]}"

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise LefError(f"{self.path}: unexpected end of file" + (f", {expected} expected" if expected else ""))
        word, number = self.items[self.position]
        if expected is not None and word != expected:
            raise LefError(f"{self.path}: line {number}: {expected} expected, found {word}")
        self.position += 1
        return word

    def statement(self):
        """The words up to the next semicolon, which is consumed."""
        start = self.line()
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            if word in ("END", "PIN", "MACRO", "PORT", "OBS"):
                raise LefError(f"{self.path}: {start}: statement {' '.join(words)} has no semicolon before {word}")
            words.append(word)

    def unknown(self, where):
        if self.peek() is None:
            return LefError(f"{self.path}: unexpected end of file in {where}")
        return LefError(f"{self.path}: {self.line()}: unknown statement {self.peek()} in {where}")


def number(word, tokens, where):
    if not NUMBER.match(word):
        raise LefError(f"{tokens.path}: {where}: {word} is not a number")
    return decimal.Decimal(word)


def value(words):
    """A statement's words with numbers as decimals, so that 0 equals 0.0."""
    return tuple(decimal.Decimal(word) if NUMBER.match(word) else word for word in words)


def text(words):
    return " ".join(str(word) for word in words) if words else "none"


def geometry(tokens, where):
    """Shapes of a PORT or OBS up to its END: (layer, x0, y0, x1, y1)."""
    shapes, layer = [], None
    while True:
        key = tokens.peek()
        if key == "END":
            tokens.take()
            return shapes
        if key == "LAYER":
            words = tokens.statement()
            if len(words) != 2:
                raise LefError(f"{tokens.path}: {tokens.line()}: LAYER with options in {where}: {' '.join(words)}")
            layer = words[1]
        elif key == "RECT":
            words = tokens.statement()
            if len(words) != 5 or layer is None:
                raise LefError(f"{tokens.path}: {tokens.line()}: unreadable RECT in {where}: {' '.join(words)}")
            x0, y0, x1, y1 = (number(word, tokens, where) for word in words[1:])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            raise tokens.unknown(where)


def parse_pin(tokens):
    tokens.take("PIN")
    name = tokens.take()
    pin = {"name": name, "ports": []}
    while True:
        key = tokens.peek()
        if key in ("DIRECTION", "USE", "SHAPE"):
            if key in pin:
                raise LefError(f"{tokens.path}: {tokens.line()}: second {key} in PIN {name}")
            pin[key] = value(tokens.statement()[1:])
        elif key == "PORT":
            tokens.take()
            pin["ports"].append(geometry(tokens, f"PIN {name}"))
        elif key == "END":
            tokens.take()
            tokens.take(name)
            return pin
        else:
            raise tokens.unknown(f"PIN {name}")


def parse_macro(tokens):
    tokens.take("MACRO")
    name = tokens.take()
    macro = {"name": name, "pins": {}, "obs": []}
    while True:
        key = tokens.peek()
        if key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
            if key in macro:
                raise LefError(f"{tokens.path}: {tokens.line()}: second {key} in MACRO {name}")
            macro[key] = value(tokens.statement()[1:])
        elif key == "PIN":
            pin = parse_pin(tokens)
            if pin["name"] in macro["pins"]:
                raise LefError(f"{tokens.path}: {tokens.line()}: PIN {pin['name']} given twice")
            macro["pins"][pin["name"]] = pin
        elif key == "OBS":
            tokens.take()
            macro["obs"] += geometry(tokens, f"OBS of {name}")
        elif key == "END":
            tokens.take()
            tokens.take(name)
            return macro
        else:
            raise tokens.unknown(f"MACRO {name}")


def parse_lef(path):
    tokens = Tokens(path)
    lef = {"macros": []}
    while True:
        key = tokens.peek()
        if key is None:
            raise LefError(f"{path}: no END LIBRARY")
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            lef[key] = value(tokens.statement()[1:])
        elif key == "UNITS":
            tokens.take()
            while tokens.peek() == "DATABASE":
                lef["DATABASE"] = value(tokens.statement()[1:])
            tokens.take("END")
            tokens.take("UNITS")
        elif key == "MACRO":
            lef["macros"].append(parse_macro(tokens))
        elif key == "END":
            tokens.take()
            tokens.take("LIBRARY")
            if tokens.peek() is not None:
                raise LefError(f"{path}: {tokens.line()}: {tokens.peek()} after END LIBRARY")
            break
        else:
            raise tokens.unknown("the library")
    if len(lef["macros"]) != 1:
        raise LefError(f"{path}: {len(lef['macros'])} MACROs, one expected")
    return lef


def microns(number):
    digits = f"{number:f}"
    if "." in digits:
        digits = digits.rstrip("0").rstrip(".")
    return "0" if digits == "-0" else digits


def shape_text(shape):
    return f"{shape[0]} {' '.join(microns(number) for number in shape[1:])}"


def pair_shapes(name, missing, added):
    """Differences of one pin's shapes, a moved, resized or re-layered
    shape told as one line where a missing and an added shape pair up."""
    lines = []
    missing, added = list(missing.elements()), list(added.elements())

    def size(shape):
        return (shape[3] - shape[1], shape[4] - shape[2])

    for test, word in ((lambda a, b: a[0] == b[0] and size(a) == size(b), "moved"),
                       (lambda a, b: a[0] == b[0], "resized"),
                       (lambda a, b: size(a) == size(b), "re-layered")):
        for old in list(missing):
            new = next((shape for shape in added if test(old, shape)), None)
            if new is None:
                continue
            missing.remove(old)
            added.remove(new)
            detail = ""
            if word == "moved":
                detail = f" by ({microns(new[1] - old[1])}, {microns(new[2] - old[2])})"
            elif word == "re-layered" and old[1:] != new[1:]:
                detail = " and moved"
            lines.append(f"pin {name}: shape {shape_text(old)} {word}{detail}, now {shape_text(new)}")
    lines += [f"pin {name}: shape {shape_text(shape)} missing" for shape in missing]
    lines += [f"pin {name}: shape {shape_text(shape)} added" for shape in added]
    return lines


def compare(contract, judged):
    differences = []
    for key, label in (("BUSBITCHARS", "BUSBITCHARS"), ("DIVIDERCHAR", "DIVIDERCHAR"), ("DATABASE", "UNITS DATABASE")):
        if contract.get(key) != judged.get(key):
            differences.append(f"{label}: contract {text(contract.get(key))}, judged {text(judged.get(key))}")

    ours, theirs = contract["macros"][0], judged["macros"][0]
    if ours["name"] != theirs["name"]:
        differences.append(f"MACRO name: contract {ours['name']}, judged {theirs['name']}")
    # A macro without ORIGIN has its origin at 0 0, so the two are the same.
    for macro in (ours, theirs):
        macro.setdefault("ORIGIN", value(["0", "0"]))
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
        if ours.get(key) != theirs.get(key):
            differences.append(f"{key}: contract {text(ours.get(key))}, judged {text(theirs.get(key))}")

    shapes = 0
    for name, pin in ours["pins"].items():
        other = theirs["pins"].get(name)
        if other is None:
            differences.append(f"pin {name}: missing")
            continue
        for key in ("DIRECTION", "USE", "SHAPE"):
            if pin.get(key) != other.get(key):
                differences.append(f"pin {name}: {key} contract {text(pin.get(key))}, judged {text(other.get(key))}")
        if len(pin["ports"]) != len(other["ports"]):
            differences.append(f"pin {name}: {len(pin['ports'])} PORTs in the contract, {len(other['ports'])} judged")
        expected = collections.Counter(shape for port in pin["ports"] for shape in port)
        found = collections.Counter(shape for port in other["ports"] for shape in port)
        shapes += sum(expected.values())
        differences += pair_shapes(name, expected - found, found - expected)
    differences += [f"pin {name}: added" for name in theirs["pins"] if name not in ours["pins"]]
    return differences, shapes


def obs_summary(lef):
    counts = collections.Counter(shape[0] for shape in lef["macros"][0]["obs"])
    return ", ".join(f"{layer} {count}" for layer, count in counts.items()) or "none"


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("contract", type=pathlib.Path, help="the pin contract's LEF")
    parser.add_argument("lef", type=pathlib.Path, help="the LEF to judge")
    parser.add_argument("--out", type=pathlib.Path, help="report file")
    args = parser.parse_args()

    lines = [f"contract {args.contract}", f"judged   {args.lef}"]
    try:
        contract = parse_lef(args.contract)
        judged = parse_lef(args.lef)
    except LefError as error:
        lines += [f"error: {error}", "result: FAIL, the LEFs could not be compared"]
        status = 2
    else:
        lines[0] += f" (sha256 {digest(args.contract)})"
        lines[1] += f" (sha256 {digest(args.lef)})"
        differences, shapes = compare(contract, judged)
        pins = len(contract["macros"][0]["pins"])
        counts = [sum(len(port) for pin in lef["macros"][0]["pins"].values() for port in pin["ports"])
                  for lef in (contract, judged)]
        ours, theirs = obs_summary(contract), obs_summary(judged)
        lines += [f"pins compared: {pins} in the contract, {len(judged['macros'][0]['pins'])} judged",
                  f"shapes compared: {shapes} (pin shapes: {counts[0]} in the contract, {counts[1]} judged)",
                  f"OBS, not compared (rectangles by layer): contract {ours}; judged "
                  + ("the same" if ours == theirs else theirs),
                  f"differences: {len(differences)}"]
        lines += [f"  {line}" for line in differences]
        lines.append("result: " + ("FAIL" if differences else "PASS"))
        status = 1 if differences else 0

    report = "\n".join(lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(report)
    sys.stdout.write("".join(f"check_lef_contract: {line}\n" for line in lines))
    sys.exit(status)


if __name__ == "__main__":
    main()
