#!/usr/bin/env python3
# Abstract table and check of mcd

import argparse
import hashlib
import sys
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation
from fnmatch import fnmatchcase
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


# Compact outline
# Die area cap of the specification, in um2
DIE_AREA_CAP = Decimal("25825")
# Largest ratio of the die's long side to its short side
ASPECT_LIMIT = Decimal("1.5")
# Core margin on every side of the die, in um
CORE_MARGIN = Decimal("2.16")
# The supply pins are the M9 straps of the core grid, 1.6 um wide
STRAP_LAYER = "M9"
STRAP_WIDTH = Decimal("1.6")
# Pitch between two straps of one net, in um
STRAP_PITCH = Decimal("10.8")
# Step from a VSS strap's centre to the VDD strap east of it: the width plus the 1.0 um spacing
STRAP_PAIR_STEP = Decimal("2.6")
# Tolerance on the straps' ends, which overhang the core by 9 nm in both layouts
STRAP_END_TOLERANCE = Decimal("0.01")
# Pins named in one FAIL line
NAMED_PINS = 6
EDGES = ("west", "east", "south", "north")


def read_spans(path):
    die = None
    spans = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path} line {number} '{line}'"
        if line.startswith("#"):
            words = line[1:].split()
            if words[:1] == ["Die"]:
                if len(words) != 5 or words[2] != "x" or words[4] != "um":
                    raise Unreadable(f"{where}: the die line reads '# Die W x H um'")
                try:
                    die = (Decimal(words[1]), Decimal(words[3]))
                except InvalidOperation:
                    raise Unreadable(f"{where}: the die size is no number") from None
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in EDGES:
            raise Unreadable(f"{where}: not a row of pattern, edge, low and high")
        try:
            low, high = Decimal(fields[2]), Decimal(fields[3])
        except InvalidOperation:
            raise Unreadable(f"{where}: a span end is no number") from None
        if low > high:
            raise Unreadable(f"{where}: the span's low end lies above its high end")
        spans.append((fields[0], fields[1], low, high))
    if die is None or not spans:
        raise Unreadable(f"{path}: no '# Die' line or no span")
    return die, spans


def die_size(abstract, where):
    values = [value for key, value in abstract.outline if key == "SIZE"]
    words = values[0].split() if len(values) == 1 else []
    if len(words) != 3 or words[1] != "BY":
        raise Unreadable(f"{where}: no single 'SIZE W BY H' statement")
    try:
        return Decimal(words[0]), Decimal(words[2])
    except InvalidOperation:
        raise Unreadable(f"{where}: the SIZE is no number") from None


def box(text):
    return tuple(Decimal(word) for word in text.split()[-4:])


def touched_edges(rectangle, width, height):
    x1, y1, x2, y2 = rectangle
    return [edge for edge, touches in zip(EDGES, (x1 == 0, x2 == width, y1 == 0, y2 == height)) if touches]


def along(edge, rectangle):
    x1, y1, x2, y2 = rectangle
    return (y1, y2) if edge in ("west", "east") else (x1, x2)


def signal_shapes(abstract, size, problems):
    # Place every signal pin on its edge, taking the one rectangle that each pin has
    width, height = size
    places = {}
    for pin in abstract.pins:
        if pin.use in SUPPLY_USES:
            continue
        shapes = [shape for port in pin.ports for shape in port]
        if len(shapes) != 1:
            problems.append(f"{pin.name} has {len(shapes)} rectangles, not one")
            continue
        layer, text = shapes[0]
        rectangle = box(text)
        edges = touched_edges(rectangle, width, height)
        places[pin.name] = (layer, rectangle, edges[0] if len(edges) == 1 else None)
    return places


def named(names):
    more = len(names) - NAMED_PINS
    return ", ".join(names[:NAMED_PINS]) + (f" and {more} more" if more > 0 else "")


def compact(table, spans_path, lef):
    failures = []

    def say(verdict, text):
        print(f"abstract: {verdict}  {text}", flush=True)

    def judge(rule, problems, passed):
        if problems:
            say("FAIL", f"{rule}: " + "; ".join(problems))
            failures.append(rule)
        else:
            say("pass", f"{rule}: {passed}")

    release, reference = read_table(table)
    die, spans = read_spans(spans_path)
    built = read_lef(lef)
    reference_size = die_size(reference, table)
    width, height = die_size(built, lef)
    print(f"abstract: {lef} ({len(built.pins)} pins, SIZE {width} BY {height}) against release {release}'s "
          f"{table} and the spans of {spans_path}", flush=True)

    # Outline and header
    area = width * height
    aspect = max(width, height) / min(width, height) if min(width, height) > 0 else Decimal("Infinity")
    problems = []
    if area > DIE_AREA_CAP:
        problems.append(f"die area {area} um2 over the cap of {DIE_AREA_CAP} um2")
    if not 1 <= aspect <= ASPECT_LIMIT:
        problems.append(f"aspect ratio {aspect:.3f} outside 1.0 to {ASPECT_LIMIT}")
    judge("outline SIZE", problems,
          f"{width} BY {height}, {area} um2 within the cap of {DIE_AREA_CAP} um2, aspect ratio {aspect:.3f}")

    problems = []
    if [value for key, value in built.outline if key == "CLASS"] != ["BLOCK"]:
        problems.append("not CLASS BLOCK")
    wanted = [(key, value) for key, value in reference.outline if key != "SIZE"]
    found = [(key, value) for key, value in built.outline if key != "SIZE"]
    if found != wanted:
        problems.append(f"{' / '.join(' '.join(item) for item in found)} where release {release} has "
                        f"{' / '.join(' '.join(item) for item in wanted)}")
    if built.macro != reference.macro:
        problems.append(f"macro {built.macro} where release {release} has {reference.macro}")
    judge("outline statements", problems,
          f"MACRO {built.macro}, " + ", ".join(" ".join(item) for item in found))

    problems = []
    if built.header != reference.header:
        problems.append(f"{' / '.join(' '.join(item) for item in built.header)} where release {release} has "
                        f"{' / '.join(' '.join(item) for item in reference.header)}")
    judge("header", problems, ", ".join(" ".join(item) for item in built.header))

    # Signal pins against release 1.0
    wanted_pins = {pin.name: pin for pin in reference.pins if pin.use not in SUPPLY_USES}
    found_pins = {pin.name: pin for pin in built.pins if pin.use not in SUPPLY_USES}
    problems = []
    missing = [name for name in wanted_pins if name not in found_pins]
    extra = [name for name in found_pins if name not in wanted_pins]
    if missing:
        problems.append(f"missing {named(missing)}")
    if extra:
        problems.append(f"not in release {release} {named(extra)}")
    if not found_pins:
        problems.append("no signal pin")
    judge("signal pin names", problems, f"the {len(wanted_pins)} signal pins of release {release}")
    common = [name for name in wanted_pins if name in found_pins]

    problems = []
    wanted_places = signal_shapes(reference, reference_size, problems)
    found_places = signal_shapes(built, (width, height), problems)
    differing = []
    for name in common:
        wanted, found = wanted_pins[name], found_pins[name]
        same = all(getattr(wanted, key) == getattr(found, key) for key in ("direction", "use", "shape"))
        if name in wanted_places and name in found_places:
            (wanted_layer, wanted_box, _), (found_layer, found_box, _) = wanted_places[name], found_places[name]
            same = same and wanted_layer == found_layer
            same = same and [wanted_box[2] - wanted_box[0], wanted_box[3] - wanted_box[1]] == \
                [found_box[2] - found_box[0], found_box[3] - found_box[1]]
        if not same:
            differing.append(name)
    if differing:
        problems.append(f"direction, use, layer or shape differs on {named(differing)}")
    judge("signal pin views", problems,
          f"{len(common)} pins with release {release}'s direction, use, layer, width and height")

    moved = []
    for name in common:
        if name in wanted_places and name in found_places:
            wanted_edge, found_edge = wanted_places[name][2], found_places[name][2]
            if wanted_edge is None or found_edge != wanted_edge:
                moved.append(f"{name} ({found_edge or 'no single edge'}, release {release} {wanted_edge or 'no single edge'})")
    judge("signal pin edges", [f"another edge for {named(moved)}"] if moved else [],
          f"every pin on release {release}'s edge")

    problems = []
    counts = []
    for edge in EDGES:
        names = [name for name in common if name in wanted_places and name in found_places
                 and wanted_places[name][2] == edge and found_places[name][2] == edge]
        wanted_order = sorted(names, key=lambda name: (along(edge, wanted_places[name][1]), name))
        found_order = sorted(names, key=lambda name: (along(edge, found_places[name][1]), name))
        swapped = [found for wanted, found in zip(wanted_order, found_order) if wanted != found]
        if swapped:
            problems.append(f"{edge} edge out of release {release}'s order at {named(swapped)}")
        overlaps = []
        for before, after in zip(found_order, found_order[1:]):
            if found_places[before][0] == found_places[after][0] and \
                    along(edge, found_places[after][1])[0] < along(edge, found_places[before][1])[1]:
                overlaps.append(f"{before} and {after}")
        if overlaps:
            problems.append(f"{edge} edge has overlapping pins {named(overlaps)}")
        counts.append(f"{len(names)} {edge}")
    judge("signal pin order", problems, f"release {release}'s order along each edge ({', '.join(counts)})")

    # Spans of the signal pins
    problems = []
    if die != (width, height):
        problems.append(f"the spans are for a die of {die[0]} x {die[1]} um, the abstract's is {width} x {height} um")
    unmatched, ambiguous, astray = [], [], []
    for name, (layer, rectangle, edge) in found_places.items():
        rows = [row for row in spans if fnmatchcase(name, row[0])]
        if not rows:
            unmatched.append(name)
        elif len(rows) > 1:
            ambiguous.append(f"{name} ({' '.join(row[0] for row in rows)})")
        else:
            pattern, span_edge, low, high = rows[0]
            low_end, high_end = along(span_edge, rectangle)
            if edge != span_edge or low_end < low or high_end > high:
                place = f"on the {edge} edge" if edge else "on no single edge"
                astray.append(f"{name} at {low_end} {place}, span {pattern} {span_edge} {low} to {high}")
    if unmatched:
        problems.append(f"no span for {named(unmatched)}")
    if ambiguous:
        problems.append(f"more than one span for {named(ambiguous)}")
    if astray:
        problems.append(f"outside the span {named(astray)}")
    unused = [pattern for pattern, *_ in spans if not any(fnmatchcase(name, pattern) for name in found_places)]
    if unused:
        problems.append(f"no pin for the span {', '.join(unused)}")
    judge("signal pin spans", problems, f"{len(found_places)} pins within the {len(spans)} spans")

    # Supply pins
    wanted_supply = {pin.name: pin for pin in reference.pins if pin.use in SUPPLY_USES}
    found_supply = {pin.name: pin for pin in built.pins if pin.use in SUPPLY_USES}
    problems = []
    for name, pin in wanted_supply.items():
        other = found_supply.get(name)
        if other is None:
            problems.append(f"no {pin.use} pin {name}")
        elif (other.direction, other.use) != (pin.direction, pin.use):
            problems.append(f"{name} is {other.direction} {other.use}, release {release} has {pin.direction} {pin.use}")
    problems += [f"{name} not in release {release}" for name in found_supply if name not in wanted_supply]
    if sorted(pin.use for pin in wanted_supply.values()) != ["GROUND", "POWER"]:
        problems.append(f"release {release} has no single POWER and GROUND pin")
    judge("supply pins", problems, ", ".join(f"{pin.name} {pin.use}" for pin in found_supply.values()))

    core_south, core_north = CORE_MARGIN, height - CORE_MARGIN
    straps = []
    problems = []
    for pin in found_supply.values():
        for port in pin.ports:
            for layer, text in port:
                x1, y1, x2, y2 = box(text)
                if layer != STRAP_LAYER or x2 - x1 != STRAP_WIDTH or x1 < 0 or x2 > width \
                        or abs(y1 - core_south) > STRAP_END_TOLERANCE or abs(y2 - core_north) > STRAP_END_TOLERANCE:
                    problems.append(f"{pin.name} {layer} {text}")
                else:
                    straps.append(((x1 + x2) / 2, pin.name, x1, x2))
    if problems:
        problems = [f"not a {STRAP_WIDTH} um {STRAP_LAYER} strap from y {core_south} to {core_north}: " + named(problems)]
    if not straps:
        problems.append("no strap")
    judge("supply straps", problems,
          f"{len(straps)} {STRAP_WIDTH} um {STRAP_LAYER} straps from y {core_south} to {core_north}")

    # Alternate VSS and VDD west to east, each net at its own pitch
    straps.sort()
    power = next((pin.name for pin in found_supply.values() if pin.use == "POWER"), None)
    steps = {False: STRAP_PAIR_STEP, True: STRAP_PITCH - STRAP_PAIR_STEP}
    problems = []
    for (west, west_net, *_), (east, east_net, *_) in zip(straps, straps[1:]):
        if west_net == east_net:
            problems.append(f"two {west_net} straps side by side at x {west} and {east}")
        elif east - west != steps[west_net == power]:
            problems.append(f"{west_net} at x {west} and {east_net} at x {east} are {east - west} um apart, "
                            f"not {steps[west_net == power]}")
    for net in found_supply:
        centres = [centre for centre, name, *_ in straps if name == net]
        for west, east in zip(centres, centres[1:]):
            if east - west != STRAP_PITCH:
                problems.append(f"{net} straps at x {west} and {east} are {east - west} um apart, not {STRAP_PITCH}")
        # A further strap at the pitch must not fit on the die, because the grid may reach
        # past the core: the compact grid's last VDD strap ends 0.08 um east of the core
        ends = [(x1, x2) for _, name, x1, x2 in straps if name == net]
        if not ends:
            problems.append(f"no {net} strap")
        elif ends[0][0] - STRAP_PITCH >= 0 or ends[-1][1] + STRAP_PITCH <= width:
            problems.append(f"{net} straps from x {ends[0][0]} to {ends[-1][1]} leave room for one more on the die")
    if len(problems) > NAMED_PINS:
        problems[NAMED_PINS:] = [f"and {len(problems) - NAMED_PINS} more"]
    judge("supply strap grid", problems,
          f"VSS and VDD alternate {STRAP_PAIR_STEP} and {STRAP_PITCH - STRAP_PAIR_STEP} um apart, "
          f"each net at a {STRAP_PITCH} um pitch across the die from x {straps[0][2] if straps else '-'} "
          f"to {straps[-1][3] if straps else '-'}")

    if failures:
        say("FAIL", f"{len(failures)} of the compact outline's rules failed: {', '.join(failures)}")
        return 1
    say("PASS", f"{lef} has release {release}'s signal pins within the compact spans, the compact supply grid and an outline under the cap")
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
    derivative = commands.add_parser("compact")
    derivative.add_argument("--table", required=True, type=Path)
    derivative.add_argument("--spans", required=True, type=Path)
    derivative.add_argument("--lef", required=True, type=Path)
    args = parser.parse_args()

    if args.command == "compact":
        try:
            for path, name in ((args.table, "table"), (args.spans, "spans"), (args.lef, "abstract")):
                if not path.is_file():
                    raise Unreadable(f"missing {name} {path}")
            return compact(args.table, args.spans, args.lef)
        except (Unreadable, UnicodeDecodeError, OSError) as error:
            print(f"abstract: FAIL  {error}")
            return 1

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
