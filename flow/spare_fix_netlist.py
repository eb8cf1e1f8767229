#!/usr/bin/env python3
# Netlist with three spares put in front of a port

import re
import sys

STATEMENT = re.compile(r"^[ \t]*(\S+)[ \t]+(\S+)[ \t]*\(([^;]*)\);[ \t]*\n", re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def write_statement(master, name, pins):
    connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    return f" {master} {name} ({connections});\n"


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spare_fix_netlist.py NETLIST PORT OUT LIST")
    netlist, port, target, used_list = sys.argv[1:]
    text = open(netlist).read()
    statements = {match.group(2): match for match in STATEMENT.finditer(text)}

    # Find the gate that drives the port
    drivers = [name for name, match in statements.items()
               if re.search(r"\.Y\(\s*" + re.escape(port) + r"\s*\)", match.group(3))]
    if len(drivers) != 1:
        sys.exit(f"spare_fix_netlist: FAIL  {len(drivers)} gates drive {port} in {netlist}")
    driver = drivers[0]

    # Take an AO21 and two inverters of the first group that has them
    groups = {}
    for name, match in statements.items():
        found = re.match(r"spare_(\d+)_\d+$", name)
        if found:
            groups.setdefault(int(found.group(1)), []).append((match.group(1), name))
    picked = None
    for group in sorted(groups):
        and_or = [name for master, name in groups[group] if master.startswith("AO21x")]
        inverters = [name for master, name in groups[group] if master.startswith("INVx")]
        if and_or and len(inverters) >= 2:
            picked = (and_or[0], inverters[0], inverters[1])
            break
    if not picked:
        sys.exit("spare_fix_netlist: FAIL  no group with an AO21 and two inverters")
    and_or, first, second = picked

    # Route the driver through the AO21 as a buffer, its B input left on the tie, then through
    # both inverters to the port
    edits = {}
    master, _, body = statements[driver].groups()
    pins = dict(CONNECTION.findall(body))
    pins["Y"] = "fix_net_0"
    edits[driver] = write_statement(master, driver, pins)
    master, _, body = statements[and_or].groups()
    pins = dict(CONNECTION.findall(body))
    pins.update(A1="fix_net_0", A2="fix_net_0", Y="fix_net_1")
    edits[and_or] = write_statement(master, and_or, pins)
    edits[first] = write_statement(statements[first].group(1), first, {"A": "fix_net_1", "Y": "fix_net_2"})
    edits[second] = write_statement(statements[second].group(1), second, {"A": "fix_net_2", "Y": port})

    # Write the netlist with the new nets declared ahead of the first wire, and the list
    text = STATEMENT.sub(lambda match: edits.get(match.group(2), match.group(0)), text)
    first_wire = re.search(r"^[ \t]*wire\b", text, re.M)
    if not first_wire:
        sys.exit(f"spare_fix_netlist: FAIL  no wire declaration in {netlist}")
    wires = "".join(f" wire fix_net_{index};\n" for index in range(3))
    text = text[:first_wire.start()] + wires + text[first_wire.start():]
    open(target, "w").write(text)
    with open(used_list, "w") as out:
        out.write("# Spares used by the test netlist\n")
        out.write("".join(f"{name}\n" for name in picked))
    print(f"spare_fix_netlist: {driver} drives {port} through {and_or} (AO21 as a buffer), {first} and {second}")


if __name__ == "__main__":
    main()
