#!/usr/bin/env python3
"""Outline and pins of two abstracts: eco_lef.py FROZEN_LEF ECO_LEF"""

import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
MACRO_LINES = {
    "SIZE": re.compile(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;"),
    "ORIGIN": re.compile(rf"ORIGIN ({NUMBER}) ({NUMBER}) ;"),
}
# Read, but not compared
MACRO_OTHER = re.compile(r"(CLASS|FOREIGN|SYMMETRY|SITE|PROPERTY)\b.*;")
PIN_LINES = {
    "DIRECTION": re.compile(r"DIRECTION (INPUT|OUTPUT(?: TRISTATE)?|INOUT|FEEDTHRU) ;"),
    "USE": re.compile(r"USE (SIGNAL|ANALOG|POWER|GROUND|CLOCK) ;"),
    "SHAPE": re.compile(r"SHAPE (ABUTMENT|RING|FEEDTHRU) ;"),
}
LAYER = re.compile(r"LAYER (\S+) ;")
RECT = re.compile(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;")


class LefError(Exception):
    pass


def number(text):
    try:
        return format(Decimal(text).normalize(), "f")
    except InvalidOperation:
        raise LefError(f"{text!r} is not a number") from None


def parse(path):
    """{macro: {"SIZE", "ORIGIN", "pins": {pin: {"DIRECTION", "USE", "SHAPE", "ports", "shapes"}}}}"""
    with open(path) as source:
        lines = source.read().split("\n")
    macros, macro, pin, state, layer = {}, None, None, "library", None
    for line_number, line in enumerate(lines, 1):
        text = " ".join(line.split("#", 1)[0].split())
        where = f"{path}:{line_number}"
        if not text:
            continue
        words = text.split()

        if state == "library":
            if words[0] == "MACRO" and len(words) == 2:
                macro = macros.setdefault(words[1], {"name": words[1], "SIZE": None, "ORIGIN": ("0", "0"), "pins": {}})
                state = "macro"
            continue

        if state == "obstruction":
            if text == "END":
                state = "macro"
            continue

        if state == "macro":
            if words[0] in MACRO_LINES and (match := MACRO_LINES[words[0]].fullmatch(text)):
                macro[words[0]] = (number(match[1]), number(match[2]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": 0, "shapes": Counter()}
                if words[1] in macro["pins"]:
                    raise LefError(f"{where}: pin {words[1]} appears twice")
                macro["pins"][words[1]] = pin
                pin_name, state = words[1], "pin"
            elif text == "OBS":
                state = "obstruction"
            elif text == f"END {macro['name']}":
                state = "library"
            elif not MACRO_OTHER.fullmatch(text):
                raise LefError(f"{where}: cannot parse {text!r} in macro {macro['name']}")
            continue

        if state == "pin":
            if words[0] in PIN_LINES and (match := PIN_LINES[words[0]].fullmatch(text)):
                pin[words[0]] = match[1]
            elif text == "PORT":
                pin["ports"] += 1
                state, layer = "port", None
            elif text == f"END {pin_name}":
                state = "macro"
            else:
                raise LefError(f"{where}: cannot parse {text!r} in pin {pin_name}")
            continue

        if match := LAYER.fullmatch(text):
            layer = match[1]
        elif (match := RECT.fullmatch(text)) and layer:
            pin["shapes"][f"{layer} ({' '.join(number(value) for value in match.groups())})"] += 1
        elif text == "END":
            state = "pin"
        else:
            raise LefError(f"{where}: cannot parse {text!r} in a port of pin {pin_name}")

    if state != "library":
        raise LefError(f"{path}: the file ends inside a {state} section")
    if not macros:
        raise LefError(f"{path}: no MACRO found")
    for name, macro in macros.items():
        if macro["SIZE"] is None:
            raise LefError(f"{path}: macro {name} has no SIZE")
        if not macro["pins"]:
            raise LefError(f"{path}: macro {name} has no PIN")
    return macros


def compare_pin(name, was, now):
    found = [f"pin {name} {key} was {was[key]}, is {now[key]}"
             for key in ("DIRECTION", "USE", "SHAPE", "ports") if was[key] != now[key]]
    lost, gained = was["shapes"] - now["shapes"], now["shapes"] - was["shapes"]
    found += [f"pin {name} lost {shape}" for shape in sorted(lost)]
    found += [f"pin {name} gained {shape}" for shape in sorted(gained)]
    return found


def compare(frozen, eco):
    found = []
    for name in sorted(frozen.keys() | eco.keys()):
        if name not in eco or name not in frozen:
            found.append(f"macro {name} is only in the {'frozen' if name in frozen else 'ECO'} abstract")
            continue
        was, now = frozen[name], eco[name]
        found += [f"macro {name} {key} was {' '.join(was[key])}, is {' '.join(now[key])}"
                  for key in ("SIZE", "ORIGIN") if was[key] != now[key]]
        for pin in sorted(was["pins"].keys() | now["pins"].keys()):
            if pin not in now["pins"] or pin not in was["pins"]:
                found.append(f"pin {pin} is only in the {'frozen' if pin in was['pins'] else 'ECO'} abstract")
            else:
                found += compare_pin(pin, was["pins"][pin], now["pins"][pin])
    return found


def main(frozen_path, eco_path):
    try:
        frozen, eco = parse(frozen_path), parse(eco_path)
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"FAIL  cannot read: {error}")
        return 1

    found = compare(frozen, eco)
    for line in found[:20]:
        print(f"differs  {line}")
    pins = sum(len(macro["pins"]) for macro in frozen.values())
    shapes = sum(sum(pin["shapes"].values()) for macro in frozen.values() for pin in macro["pins"].values())
    print(f"compared {len(frozen)} macros, {pins} pins and {shapes} pin shapes")
    if found:
        print(f"FAIL  {found[0]}" + (f" and {len(found) - 1} more" if len(found) > 1 else ""))
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__.split(": ", 1)[1])
    sys.exit(main(*sys.argv[1:]))
