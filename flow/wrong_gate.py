#!/usr/bin/env python3
# Netlist with one gate turned into its complement

import re
import sys

# Complement of each gate, as a kit cell with the same pins
COMPLEMENTS = {
    "AND2": "NAND2x1",
    "NAND2": "AND2x2",
    "OR2": "NOR2x1",
    "NOR2": "OR2x2",
    "BUF": "INVx1",
    "INV": "BUFx2",
}
INSTANCE = re.compile(r"^(\s*)(\S+)(\s+\S+\s*\()([^;]*)\);", re.M)
CELL = re.compile(r"^([A-Z]+[0-9]?)x\w*?_(ASAP7_75t_[A-Z]+)$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: wrong_gate.py NETLIST PORT OUT")
    netlist, port, target = sys.argv[1:]
    text = open(netlist).read()

    # Find the gate that drives the port
    drivers = [match for match in INSTANCE.finditer(text)
               if re.search(r"\.Y\(\s*" + re.escape(port) + r"\s*\)", match.group(4))]
    if len(drivers) != 1:
        sys.exit(f"wrong_gate: FAIL  {len(drivers)} gates drive {port} in {netlist}")
    driver = drivers[0]
    cell = CELL.match(driver.group(2))
    if not cell or cell.group(1) not in COMPLEMENTS:
        sys.exit(f"wrong_gate: FAIL  no complement of {driver.group(2)}, which drives {port}")

    # Write the netlist with the complement in its place
    complement = f"{COMPLEMENTS[cell.group(1)]}_{cell.group(2)}"
    name = driver.group(3).split()[0]
    open(target, "w").write(text[:driver.start(2)] + complement + text[driver.end(2):])
    print(f"wrong_gate: {name} drives {port}, {driver.group(2)} turned into {complement}")


if __name__ == "__main__":
    main()
