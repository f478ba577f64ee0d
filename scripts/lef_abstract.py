#!/usr/bin/env python3
# Pins of a LEF abstract

import os
import re
import time
from fractions import Fraction

NUMBER = re.compile(r"-?(\d+\.?\d*|\.\d+)")

# Statements read and set aside, each ending with a semicolon
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "PROPERTY"}
PORT_STATEMENTS = {"CLASS", "WIDTH"}


class LefError(Exception):
    pass


def log(message):
    print(f"lef_abstract: {message}", flush=True)


# Tokens with their line numbers, comments dropped

def tokens_of(path):
    tokens = []
    with open(path, "rb") as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.decode("ascii", errors="replace")
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                if token.startswith("#"):
                    break
                tokens.append((token, number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.index = 0
        self.units = None

    def where(self):
        if self.index < len(self.tokens):
            return f"{self.path}:{self.tokens[self.index][1]}"
        return f"{self.path}:end"

    def next(self, inside):
        if self.index >= len(self.tokens):
            raise LefError(f"{self.path}: the file ends inside {inside}, it is cut short")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def statement(self, inside):
        words = []
        while True:
            token = self.next(inside)
            if token == ";":
                return words
            words.append(token)

    def skip_to_end(self, inside, name=None):
        while True:
            token = self.next(inside)
            if token == "END" and name is None:
                return
            if token == "END" and self.next(inside) == name:
                return

    def number(self, token, where):
        if not NUMBER.fullmatch(token):
            raise LefError(f"{where}: '{token}' is not a number")
        value = Fraction(token)
        if self.units is not None and (value * self.units).denominator != 1:
            raise LefError(f"{where}: {token} is finer than the database unit of 1/{self.units} um")
        return value


# Units

def read_units(reader):
    while True:
        where = reader.where()
        if reader.next("UNITS") == "END":
            closing = reader.next("UNITS")
            if closing != "UNITS":
                raise LefError(f"{where}: UNITS closed by END {closing}")
            return
        reader.index -= 1
        words = reader.statement("UNITS")
        if words[:2] == ["DATABASE", "MICRONS"]:
            if len(words) != 3 or not re.fullmatch(r"\d+", words[2]) or int(words[2]) == 0:
                raise LefError(f"{where}: unparsed DATABASE MICRONS '{' '.join(words)}'")
            reader.units = int(words[2])


# Pins and their ports

def read_port(reader, pin_name):
    inside = f"a PORT of PIN {pin_name}"
    shapes = []
    layer = None
    while True:
        where = reader.where()
        keyword = reader.next(inside)
        if keyword == "END":
            return shapes
        words = reader.statement(inside)
        if keyword == "LAYER":
            if not words:
                raise LefError(f"{where}: PIN {pin_name}: LAYER without a name")
            layer = words[0]
        elif keyword == "RECT":
            if layer is None:
                raise LefError(f"{where}: PIN {pin_name}: RECT ahead of any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 4:
                raise LefError(f"{where}: PIN {pin_name}: RECT '{' '.join(words)}' is not four numbers")
            x1, y1, x2, y2 = (reader.number(word, f"{where}: PIN {pin_name}") for word in words)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword in PORT_STATEMENTS:
            continue
        else:
            raise LefError(f"{where}: PIN {pin_name}: {keyword} in a PORT is not read by this comparison")


def read_pin(reader, name):
    pin = {"name": name, "direction": None, "use": None, "ports": []}
    inside = f"PIN {name}"
    while True:
        where = reader.where()
        keyword = reader.next(inside)
        if keyword == "END":
            closing = reader.next(inside)
            if closing != name:
                raise LefError(f"{where}: PIN {name} closed by END {closing}")
            return pin
        if keyword == "PORT":
            pin["ports"].append(read_port(reader, name))
            continue
        words = reader.statement(inside)
        if keyword in ("DIRECTION", "USE"):
            if not words:
                raise LefError(f"{where}: PIN {name}: {keyword} without a value")
            pin[keyword.lower()] = words[0]
        elif keyword.startswith("ANTENNA") or keyword in PIN_STATEMENTS:
            continue
        else:
            raise LefError(f"{where}: PIN {name}: {keyword} is not read by this comparison")


# Macro

def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": (Fraction(0), Fraction(0)), "pins": []}
    inside = f"MACRO {name}"
    while True:
        where = reader.where()
        keyword = reader.next(inside)
        if keyword == "END":
            closing = reader.next(inside)
            if closing != name:
                raise LefError(f"{where}: MACRO {name} closed by END {closing}")
            return macro
        if keyword == "PIN":
            macro["pins"].append(read_pin(reader, reader.next(inside)))
        elif keyword == "OBS":
            reader.skip_to_end(f"the OBS of MACRO {name}")
        elif keyword == "DENSITY":
            reader.skip_to_end(f"the DENSITY of MACRO {name}")
        elif keyword == "SIZE":
            words = reader.statement(inside)
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"{where}: unparsed SIZE '{' '.join(words)}'")
            macro["size"] = (reader.number(words[0], where), reader.number(words[2], where))
        elif keyword == "ORIGIN":
            words = reader.statement(inside)
            if len(words) != 2:
                raise LefError(f"{where}: unparsed ORIGIN '{' '.join(words)}'")
            macro["origin"] = (reader.number(words[0], where), reader.number(words[1], where))
        elif keyword in MACRO_STATEMENTS:
            reader.statement(inside)
        else:
            raise LefError(f"{where}: MACRO {name}: {keyword} is not read by this comparison")


# Library

def read_lef(path, say=log):
    if not os.path.isfile(path):
        raise LefError(f"cannot read {path}: no such file")
    started = time.time()
    try:
        reader = Reader(path)
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    macros = []
    ended = False
    while reader.index < len(reader.tokens):
        where = reader.where()
        keyword = reader.next("the library")
        if ended:
            raise LefError(f"{where}: '{keyword}' after END LIBRARY")
        if keyword == "END":
            closing = reader.next("the library")
            if closing != "LIBRARY":
                raise LefError(f"{where}: END {closing} outside any MACRO")
            ended = True
        elif keyword == "UNITS":
            read_units(reader)
        elif keyword == "PROPERTYDEFINITIONS":
            reader.skip_to_end("PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS")
        elif keyword == "MACRO":
            if reader.units is None:
                raise LefError(f"{where}: MACRO ahead of UNITS DATABASE MICRONS")
            name = reader.next("the library")
            say(f"MACRO {name} at line {reader.tokens[reader.index - 1][1]}")
            macros.append(read_macro(reader, name))
        elif keyword in LIBRARY_STATEMENTS:
            reader.statement(keyword)
        else:
            raise LefError(f"{where}: {keyword} is not read by this comparison")

    # Hold the file to a complete abstract of one macro
    if not ended:
        raise LefError(f"{path}: no END LIBRARY, the file is cut short")
    if reader.units is None:
        raise LefError(f"{path}: no UNITS DATABASE MICRONS")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    if len(macros) > 1:
        raise LefError(f"{path}: {len(macros)} macros ({' '.join(macro['name'] for macro in macros)}), "
                       "an abstract holds one")
    macro = macros[0]
    if macro["size"] is None:
        raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no pins")
    names = [pin["name"] for pin in macro["pins"]]
    if len(set(names)) != len(names):
        twice = sorted({name for name in names if names.count(name) > 1})
        raise LefError(f"{path}: pins named twice: {' '.join(twice)}")
    shapes = sum(len(port) for pin in macro["pins"] for port in pin["ports"])
    say(f"read {len(names)} pins with {shapes} rectangles of {macro['name']} from {path} "
        f"in {time.time() - started:.1f} s")
    macro["units"] = reader.units
    return macro
