#!/usr/bin/env python3
# Abstract table and check of mcd

import argparse
import hashlib
import sys
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation
from pathlib import Path

HEADER_KEYWORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID")
OUTLINE_KEYWORDS = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")
SUPPLY_USES = ("POWER", "GROUND")
LISTED_DIFFERENCES = 40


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


def read_table(path):
    abstract = Abstract()
    release = None
    pins = {}
    widths = {"release": 2, "sha256": 2, "header": 3, "macro": 2, "outline": 3,
              "pin": 5, "antenna": 3, "rect": 5, "obs": 3}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        if widths.get(kind) != len(fields):
            raise Unreadable(f"{path} line {number} '{line}': not a row of the table")
        if kind == "release":
            release = fields[1]
        elif kind == "sha256":
            abstract.checksum = fields[1]
        elif kind == "header":
            abstract.header.append((fields[1], fields[2]))
        elif kind == "macro":
            abstract.macro = fields[1]
        elif kind == "outline":
            abstract.outline.append((fields[1], fields[2]))
        elif kind == "pin":
            if fields[1] in pins:
                raise Unreadable(f"{path} line {number} '{line}': pin {fields[1]} again")
            pin = Pin(*fields[1:])
            abstract.pins.append(pin)
            pins[pin.name] = pin
        elif kind == "obs":
            abstract.obstructions.append((fields[1], fields[2]))
        elif fields[1] not in pins:
            raise Unreadable(f"{path} line {number} '{line}': no pin row above for {fields[1]}")
        elif kind == "antenna":
            pins[fields[1]].antenna.append(fields[2])
        else:
            ports = pins[fields[1]].ports
            if not fields[2].isdigit() or int(fields[2]) not in (max(len(ports), 1), len(ports) + 1):
                raise Unreadable(f"{path} line {number} '{line}': ports out of order")
            if int(fields[2]) > len(ports):
                ports.append([])
            ports[-1].append((fields[3], rectangle(fields[4].split(), f"{path} line {number}")))
    if not (release and len(abstract.checksum) == 64 and abstract.macro and abstract.pins):
        raise Unreadable(f"{path}: no release, SHA-256, macro or pin rows")
    return release, abstract


def exact(shape):
    # Compare coordinates by value, so that 50.4 and 50.400 are the same place
    layer, text = shape
    return layer, tuple(word if word == "MASK" else Decimal(word) for word in text.split())


def shape_changes(reference, built):
    wanted = [exact(shape) for shape in reference]
    found = [exact(shape) for shape in built]
    if wanted == found:
        return []
    removed = [f"{layer} {text}" for (layer, text), key in zip(reference, wanted) if key not in found]
    added = [f"{layer} {text}" for (layer, text), key in zip(built, found) if key not in wanted]
    changes = []
    if removed:
        changes.append("only in the reference " + ", ".join(removed[:LISTED_DIFFERENCES]))
    if added:
        changes.append("only in the abstract " + ", ".join(added[:LISTED_DIFFERENCES]))
    return changes or ["the same rectangles in another order"]


def compare_pin(reference, built):
    differences = []
    for name in ("direction", "use", "shape"):
        if getattr(reference, name) != getattr(built, name):
            differences.append(f"{name.upper()} {getattr(reference, name)} in the reference, {getattr(built, name)} in the abstract")
    if len(reference.ports) != len(built.ports):
        differences.append(f"{len(reference.ports)} ports in the reference, {len(built.ports)} in the abstract")
    for number, (wanted, found) in enumerate(zip(reference.ports, built.ports), 1):
        changes = shape_changes(wanted, found)
        if changes:
            differences.append(f"port {number}: " + "; ".join(changes))
    return differences


def compare_obstructions(reference, built):
    changes = shape_changes(reference, built)
    if not changes:
        return []
    return [f"{len(reference)} rectangles on {len({layer for layer, _ in reference})} layers in the reference, "
            f"{len(built)} on {len({layer for layer, _ in built})} in the abstract"] + changes


def check(table, lef):
    def say(verdict, text):
        print(f"abstract-check: {verdict + '  ' if verdict else ''}{text}", flush=True)

    release, reference = read_table(table)
    say("", f"reference {table}: release {release}, {len(reference.pins)} pins, SHA-256 {reference.checksum}")
    built = read_lef(lef)
    same_bytes = built.checksum == reference.checksum
    say("", f"abstract {lef}: {len(built.pins)} pins, SHA-256 {built.checksum}, "
            + ("equal to the reference" if same_bytes else "not the reference's, so the abstract is compared statement by statement"))
    failures = []
    notes = []

    def judge(subject, differences):
        if differences:
            for text in differences:
                say("FAIL", f"{subject}: {text}")
            failures.extend(differences)
        return not differences

    # Compare the library header and the outline
    for subject, wanted, found in (("header", reference.header, built.header),
                                   ("outline", reference.outline, built.outline)):
        differences = []
        for key in dict.fromkeys(key for key, _ in wanted + found):
            values = [[value for name, value in statements if name == key] for statements in (wanted, found)]
            if values[0] != values[1]:
                differences.append(f"{key} {' / '.join(values[0]) or 'absent'} in the reference, "
                                   f"{' / '.join(values[1]) or 'absent'} in the abstract")
        if judge(subject, differences):
            absent = [key for key in OUTLINE_KEYWORDS if key not in dict(wanted)] if subject == "outline" else []
            say("pass", f"{subject}: " + ", ".join(f"{key} {value}" for key, value in wanted)
                + (f", no {' or '.join(absent)}" if absent else ""))
    if judge("macro", [f"{reference.macro} in the reference, {built.macro} in the abstract"] if reference.macro != built.macro else []):
        say("pass", f"macro name {built.macro}")

    # Compare the pins' names and order
    wanted_names = [pin.name for pin in reference.pins]
    found_names = [pin.name for pin in built.pins]
    differences = [f"{name} missing in the abstract" for name in wanted_names if name not in found_names]
    differences += [f"{name} not in the reference" for name in found_names if name not in wanted_names]
    common = [name for name in found_names if name in wanted_names]
    for position, (wanted, found) in enumerate(zip([name for name in wanted_names if name in found_names], common), 1):
        if wanted != found:
            differences.append(f"pin {position} of the common pins is {found}, where the reference has {wanted}")
            break
    if judge("pin list", differences):
        say("pass", f"pin list: {len(wanted_names)} names in the reference's order")

    # Compare each signal pin, then each supply pin
    found_pins = {pin.name: pin for pin in built.pins}
    signal = [pin for pin in reference.pins if pin.use not in SUPPLY_USES]
    moved = 0
    for pin in signal:
        if pin.name in found_pins:
            differences = compare_pin(pin, found_pins[pin.name])
            moved += bool(differences)
            if moved <= LISTED_DIFFERENCES:
                judge(f"pin {pin.name}", differences)
            else:
                failures.extend(differences)
    if moved > LISTED_DIFFERENCES:
        say("FAIL", f"{moved - LISTED_DIFFERENCES} more signal pins differ")
    if moved == 0:
        say("pass", f"signal pins: {len(signal)} pins with the reference's direction, use, layers and rectangles")
    supply = [pin for pin in reference.pins if pin.use in SUPPLY_USES]
    if not supply:
        judge("supply pins", ["none in the reference"])
    for pin in supply:
        if pin.name in found_pins and judge(f"supply pin {pin.name}", compare_pin(pin, found_pins[pin.name])):
            shapes = sum(len(port) for port in pin.ports)
            layers = sorted({layer for port in pin.ports for layer, _ in port})
            say("pass", f"supply pin {pin.name}: {pin.direction} {pin.use}, {shapes} rectangles on {' '.join(layers)}")

    # Note what may differ: obstructions and antenna figures
    differences = compare_obstructions(reference.obstructions, built.obstructions)
    if differences:
        say("note", "obstructions differ: " + "; ".join(differences))
        notes.append("obstructions")
    else:
        say("pass", f"obstructions: {len(reference.obstructions)} rectangles as in the reference")
    antenna = [pin.name for pin in reference.pins if pin.name in found_pins and pin.antenna != found_pins[pin.name].antenna]
    if antenna:
        say("note", f"antenna figures differ on {len(antenna)} pins: {', '.join(antenna[:LISTED_DIFFERENCES])}")
        notes.append("antenna figures")

    if failures:
        if same_bytes:
            say("FAIL", "the table does not describe the abstract whose SHA-256 it names; write it again with make abstract-table")
        say("FAIL", f"{len(failures)} {'difference' if len(failures) == 1 else 'differences'} against release {release}'s abstract")
        return 1
    if same_bytes:
        say("PASS", f"{lef} is release {release}'s abstract byte for byte")
    elif notes:
        say("PASS", f"{lef} has release {release}'s pins, supply pins and outline, and differs only in its {', '.join(notes)}")
    else:
        say("PASS", f"{lef} has release {release}'s pins, supply pins, outline and obstructions, and differs only in comments or spacing")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("--lef", required=True, type=Path)
    table.add_argument("--release", required=True)
    table.add_argument("--commit", default="")
    table.add_argument("--out", required=True, type=Path)
    compare = commands.add_parser("check")
    compare.add_argument("--table", required=True, type=Path)
    compare.add_argument("--lef", required=True, type=Path)
    args = parser.parse_args()

    try:
        if args.command == "table":
            if not args.lef.is_file():
                raise Unreadable(f"missing abstract {args.lef}")
            abstract = read_lef(args.lef)
            write_table(abstract, args.lef, args.release, args.commit, args.out)
            supply = sum(pin.use in SUPPLY_USES for pin in abstract.pins)
            print(f"abstract-table: wrote {args.out} from {args.lef} (SHA-256 {abstract.checksum}): "
                  f"{len(abstract.pins) - supply} signal pins, {supply} supply pins, {len(abstract.obstructions)} obstructions")
            return 0
        for path, name in ((args.table, "table"), (args.lef, "abstract")):
            if not path.is_file():
                raise Unreadable(f"missing {name} {path}")
        return check(args.table, args.lef)
    except (Unreadable, UnicodeDecodeError) as error:
        print(f"abstract-{args.command}: FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
