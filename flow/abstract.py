#!/usr/bin/env python3
# Abstract table of mcd

import argparse
import hashlib
import sys
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation
from pathlib import Path

HEADER_KEYWORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID")
OUTLINE_KEYWORDS = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")
SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str = "-"
    use: str = "-"
    shape: str = "-"
    antenna: list = field(default_factory=list)
    ports: list = field(default_factory=list)


@dataclass
class Abstract:
    checksum: str = ""
    header: list = field(default_factory=list)
    macro: str = ""
    outline: list = field(default_factory=list)
    pins: list = field(default_factory=list)
    obstructions: list = field(default_factory=list)


def statement(words, where):
    if words[-1] != ";":
        raise Unreadable(f"{where}: no ';' at the end")
    return words[:-1]


def rectangle(words, where):
    # Keep the coordinates as written, with a mask number in front if there is one
    values = words[2:] if words[:1] == ["MASK"] else words
    if len(values) != 4 or (words[:1] == ["MASK"] and len(words) != 6):
        raise Unreadable(f"{where}: a rectangle needs four coordinates")
    try:
        [Decimal(value) for value in values]
    except InvalidOperation:
        raise Unreadable(f"{where}: a coordinate is no number") from None
    return " ".join(words)


def read_lef(path):
    data = path.read_bytes()
    abstract = Abstract(checksum=hashlib.sha256(data).hexdigest())
    state = "top"
    pin = None
    port = None
    layer = None
    for number, line in enumerate(data.decode().splitlines(), 1):
        where = f"{path} line {number} '{line.strip()}'"
        words = line.split()
        if not words:
            continue
        if words[0].startswith("#"):
            continue
        keyword = words[0]

        if state == "top":
            if keyword in HEADER_KEYWORDS:
                abstract.header.append((keyword, " ".join(statement(words, where)[1:])))
            elif words == ["UNITS"]:
                state = "units"
            elif keyword == "MACRO" and len(words) == 2 and not abstract.macro:
                abstract.macro = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise Unreadable(f"{where}: not a library statement")
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
            else:
                words = statement(words, where)
                abstract.header.append(("UNITS " + " ".join(words[:-1]), words[-1]))
        elif state == "macro":
            if keyword in OUTLINE_KEYWORDS:
                abstract.outline.append((keyword, " ".join(statement(words, where)[1:])))
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in [other.name for other in abstract.pins]:
                    raise Unreadable(f"{where}: pin {words[1]} again")
                pin = Pin(words[1])
                abstract.pins.append(pin)
                state = "pin"
            elif words == ["OBS"]:
                state = "obstruction"
                layer = None
            elif words == ["END", abstract.macro]:
                state = "top"
            else:
                raise Unreadable(f"{where}: not a statement of the macro")
        elif state == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                value = statement(words, where)
                if len(value) != 2:
                    raise Unreadable(f"{where}: {keyword} takes one value")
                setattr(pin, keyword.lower(), value[1])
            elif keyword.startswith("ANTENNA"):
                pin.antenna.append(" ".join(statement(words, where)))
            elif words == ["PORT"]:
                port = []
                pin.ports.append(port)
                layer = None
                state = "port"
            elif words == ["END", pin.name]:
                state = "macro"
            else:
                raise Unreadable(f"{where}: not a statement of pin {pin.name}")
        elif state in ("port", "obstruction"):
            if keyword == "LAYER":
                layer = statement(words, where)[1:]
                if len(layer) != 1:
                    raise Unreadable(f"{where}: LAYER takes one name")
                layer = layer[0]
            elif keyword == "RECT" and layer:
                shape = (layer, rectangle(statement(words, where)[1:], where))
                if state == "port":
                    port.append(shape)
                else:
                    abstract.obstructions.append(shape)
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                raise Unreadable(f"{where}: not a shape on a layer")
        else:
            raise Unreadable(f"{where}: text after END LIBRARY")

    if state != "done":
        raise Unreadable(f"{path}: ends inside the {state} section, before END LIBRARY")
    if not abstract.pins:
        raise Unreadable(f"{path}: no pin")
    return abstract


def write_table(abstract, lef, release, commit, out):
    rows = [
        f"# Abstract of mcd in release {release}: library header, outline, every pin in file order with its ports, obstructions",
        f"# Generated by flow/abstract.py (make abstract-table) from {lef.name} of release {release}"
        + (f" (commit {commit})" if commit else "") + f", SHA-256 {abstract.checksum}; do not edit",
        f"release\t{release}",
        f"sha256\t{abstract.checksum}",
    ]
    rows += [f"header\t{key}\t{value}" for key, value in abstract.header]
    rows.append(f"macro\t{abstract.macro}")
    rows += [f"outline\t{key}\t{value}" for key, value in abstract.outline]
    for pin in abstract.pins:
        rows.append(f"pin\t{pin.name}\t{pin.direction}\t{pin.use}\t{pin.shape}")
        rows += [f"antenna\t{pin.name}\t{text}" for text in pin.antenna]
        for number, port in enumerate(pin.ports, 1):
            rows += [f"rect\t{pin.name}\t{number}\t{layer}\t{shape}" for layer, shape in port]
    rows += [f"obs\t{layer}\t{shape}" for layer, shape in abstract.obstructions]
    out.write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("--lef", required=True, type=Path)
    table.add_argument("--release", required=True)
    table.add_argument("--commit", default="")
    table.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        if not args.lef.is_file():
            raise Unreadable(f"missing abstract {args.lef}")
        abstract = read_lef(args.lef)
        write_table(abstract, args.lef, args.release, args.commit, args.out)
        supply = sum(pin.use in SUPPLY_USES for pin in abstract.pins)
        print(f"abstract-table: wrote {args.out} from {args.lef} (SHA-256 {abstract.checksum}): "
              f"{len(abstract.pins) - supply} signal pins, {supply} supply pins, {len(abstract.obstructions)} obstructions")
        return 0
    except (Unreadable, UnicodeDecodeError) as error:
        print(f"abstract-{args.command}: FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
