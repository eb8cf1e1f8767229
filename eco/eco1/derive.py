#!/usr/bin/env python3
# ECO 1 gate change by fan-in cones
import argparse
import glob
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-F]+$")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


ESCAPED = set()


def odb_name(name):
    """The name as the layout database keeps it: brackets of an escaped identifier escaped."""
    if name in ESCAPED:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    statements = re.split(r";", text)
    for statement in statements:
        body = " ".join(statement.split())
        match = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", body)
        if match:
            kind, _, high, low, name = match.groups()
            if high is None:
                ports[name] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            continue
        match = re.match(r"^([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", body)
        if not match or match.group(1) in ("module", "wire", "assign", "input", "output"):
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", connections):
            if net.startswith("\\"):
                net = net[1:]
                ESCAPED.add(net)
            pins[pin] = net
        if name.startswith("\\"):
            name = name[1:]
            ESCAPED.add(name)
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.sinks = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if directions.get((master, pin)) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = (None, port)
            else:
                self.sinks.setdefault(port, []).append((None, port))

    def is_flop(self, name):
        return bool(FLOP.match(self.instances[name][0]))

    def through_buffers(self, net):
        """The net behind the buffers that drive a net."""
        name, _ = self.driver.get(net, (None, None))
        while name is not None and BUFFER.match(self.instances[name][0]):
            net = self.instances[name][1]["A"]
            name, _ = self.driver.get(net, (None, None))
        return net

    def cone(self, nets):
        """Combinational cells behind the nets, and the nets at the cone's border."""
        cells = set()
        border = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = self.through_buffers(pending.pop())
            if net in seen:
                continue
            seen.add(net)
            if CONSTANT.match(net):
                border.add(net)
                continue
            name, _ = self.driver.get(net, (None, None))
            if name is None or self.is_flop(name):
                border.add(net)
                continue
            cells.add(name)
            master, pins = self.instances[name]
            for pin, source in pins.items():
                if self.driver.get(source, (None, None))[0] != name:
                    pending.append(source)
        return cells, border


def main():
    parser = argparse.ArgumentParser(description="Derive the gate change of ECO 1")
    parser.add_argument("--released", required=True, help="netlist of the released routed database")
    parser.add_argument("--patched", required=True, help="flat synthesis of the patched RTL")
    parser.add_argument("--lef", required=True, help="folder of the cell LEF files")
    parser.add_argument("--endpoints", required=True, help="flops whose next state changes")
    parser.add_argument("--tcl", required=True, help="gate change for the layout script")
    parser.add_argument("--report", required=True, help="readable list of the change")
    parser.add_argument("--config", help="sign-off configuration whose frozen targets must match the change")
    args = parser.parse_args()

    directions = read_directions(sorted(glob.glob(args.lef + "/*.lef")))
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    print("derive: released netlist %d cells, patched synthesis %d cells"
          % (len(released.instances), len(patched.instances)))

    # Find the changed endpoints: named flops, and flops that only the patched RTL has
    changed = [line.split()[0] for line in open(args.endpoints) if line.strip() and not line.startswith("#")]
    new_flops = sorted(name for name in patched.instances
                       if patched.is_flop(name) and name not in released.instances)
    for name in changed:
        if name not in released.instances or name not in patched.instances:
            sys.exit("derive: changed flop %s is missing from a netlist" % name)
    gone = sorted(name for name in released.instances
                  if released.is_flop(name) and name not in patched.instances
                  and not name.startswith("clkload") and released.instances[name][0].startswith(("DFF", "SDF")))
    if gone:
        sys.exit("derive: flops of the release missing from the patched synthesis: %s" % " ".join(gone[:10]))
    print("derive: %d changed flops, %d new flops" % (len(changed), len(new_flops)))

    # Take the old cones, and keep only cells whose whole fanout lies inside them
    old_roots = [released.instances[name][1]["D"] for name in changed]
    old_cells, _ = released.cone(old_roots)
    endpoint_pins = {(name, "D") for name in changed}
    removed = set()
    grew = True
    while grew:
        grew = False
        for name in sorted(old_cells - removed):
            master, pins = released.instances[name]
            outputs = [net for pin, net in pins.items() if released.driver.get(net) == (name, pin)]
            fanout = [sink for net in outputs for sink in released.sinks.get(net, [])]
            if fanout and all(sink in endpoint_pins or sink[0] in removed for sink in fanout):
                removed.add(name)
                grew = True
    print("derive: old cones %d cells, %d removed with their whole fanout inside"
          % (len(old_cells), len(removed)))

    # Take the new cones of the changed and new flops
    new_roots = [patched.instances[name][1]["D"] for name in changed + new_flops]
    new_cells, border = patched.cone(new_roots)
    print("derive: new cones %d cells, %d border nets" % (len(new_cells), len(border)))

    # Map each border net to the released database: a flop output by the flop's name, an input
    # port through its input buffer
    border_map = {}
    for net in sorted(border):
        if CONSTANT.match(net):
            sys.exit("derive: constant %s at the border of a new cone" % net)
        name, pin = patched.driver.get(net, (None, None))
        if name is None:
            if net not in released.ports or released.ports[net] != "input":
                sys.exit("derive: border net %s is neither a flop output nor an input port" % net)
            sinks = released.sinks.get(net, [])
            buffers = [sink for sink in sinks if sink[0] and sink[0].startswith("input")]
            if len(buffers) == 1 and len(sinks) == 1:
                border_map[net] = ("old", released.instances[buffers[0][0]][1]["Y"])
            else:
                border_map[net] = ("old", net)
        elif name in new_flops:
            border_map[net] = ("new", "eco1_" + re.sub(r"\W", "_", name.split("$")[0]) + "_" + pin)
        elif name in released.instances:
            released_net = released.instances[name][1].get(pin)
            if released_net is None:
                sys.exit("derive: flop %s has no %s in the release" % (name, pin))
            border_map[net] = ("old", released_net)
        else:
            sys.exit("derive: border flop %s is not in the release" % name)

    # Name the new cells and nets
    def net_ref(net):
        net = patched.through_buffers(net)
        if net in border_map:
            return border_map[net]
        return ("new", "eco1_net_" + net.strip("_"))

    added = []
    for name in sorted(new_cells):
        master, pins = patched.instances[name]
        added.append(("eco1_" + name.strip("_"), master, [(pin, net_ref(net)) for pin, net in sorted(pins.items())]))
    flops = []
    for name in new_flops:
        master, pins = patched.instances[name]
        clock = pins["CLK"]
        partners = sorted(other for other, (other_master, other_pins) in patched.instances.items()
                          if patched.is_flop(other) and other_pins.get("CLK") == clock
                          and other in released.instances)
        if not partners:
            sys.exit("derive: no flop of the release shares the clock %s of %s" % (clock, name))
        scan_master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        flops.append((name, scan_master, [(pin, net_ref(net)) for pin, net in sorted(pins.items()) if pin != "CLK"],
                      clock, partners))
    endpoints = [(name, "D", net_ref(patched.instances[name][1]["D"])) for name in changed]

    # Count the nets that the change touches: every net on a removed or added cell, the old next
    # state of each changed flop, and for each new flop its clock leaf and the chain link that
    # it splits, which the layout step picks
    touched = set()
    for name in removed:
        touched.update(released.instances[name][1].values())
    for _, _, pins in added:
        touched.update(ref[1] for _, ref in pins)
    for _, _, pins, _, _ in flops:
        touched.update(ref[1] for _, ref in pins)
    for name, _, ref in endpoints:
        touched.update([released.instances[name][1]["D"], ref[1]])
    nets_touched = len(touched) + 2 * len(flops)
    # Allow for neighbours that the detailed router takes up again to clear its own violations
    nets_budget = -(-nets_touched * 5 // 4)
    cells_added = len(added) + len(flops)
    print("derive: %d nets touched, routing budget %d nets" % (nets_touched, nets_budget))

    # Hold the change to the frozen targets and exceptions of the configuration
    if args.config:
        import tomllib
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        goals = {goal["figure"]: goal for goal in config.get("goal", [])}
        expected = {"cells_added": (cells_added, cells_added), "cells_removed": (len(removed), len(removed)),
                    "cells_moved": (0, 0), "cells_resized": (0, 0), "nets_rerouted": (None, nets_budget)}
        mismatches = 0
        for figure, (low, high) in expected.items():
            goal = goals.get(figure, {})
            if goal.get("min") != low or goal.get("max") != high:
                print("derive: FAIL  goal %s is min %s max %s in %s, the change gives min %s max %s"
                      % (figure, goal.get("min"), goal.get("max"), args.config, low, high))
                mismatches += 1
        excepted = sorted(config.get("frozen", {}).get("except", []))
        if excepted != sorted(removed):
            print("derive: FAIL  [frozen] except of %s names %d cells, the change removes %d: %s"
                  % (args.config, len(excepted), len(removed), " ".join(sorted(set(excepted) ^ removed))))
            mismatches += 1
        if mismatches:
            sys.exit(1)
        print("derive: the frozen targets and exceptions of %s match the change" % args.config)

    # Write the change for the layout script
    def tcl_ref(ref):
        return "{%s {%s}}" % (ref[0], odb_name(ref[1]))

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/eco1/derive.py from %s and %s\n" % (args.released, args.patched))
        out.write("set eco_remove {\n%s}\n" % "".join("    {%s}\n" % odb_name(name) for name in sorted(removed)))
        out.write("set eco_cells {\n")
        for name, master, pins in added:
            out.write("    {{%s} %s {%s}}\n" % (name, master, " ".join("%s %s" % (pin, tcl_ref(ref)) for pin, ref in pins)))
        out.write("}\nset eco_flops {\n")
        for name, master, pins, clock, partners in flops:
            out.write("    {{%s} %s {%s} %s {%s}}\n" % (odb_name(name), master, " ".join("%s %s" % (pin, tcl_ref(ref)) for pin, ref in pins),
                                                   clock, " ".join("{%s}" % odb_name(partner) for partner in partners)))
        out.write("}\nset eco_endpoints {\n")
        for name, pin, ref in endpoints:
            out.write("    {{%s} %s %s}\n" % (odb_name(name), pin, tcl_ref(ref)))
        out.write("}\n")

    # Write the readable list
    with open(args.report, "w") as out:
        out.write("ECO 1 gate change\n\n")
        out.write("Changed flops (next state): %s\n" % ", ".join(changed))
        out.write("New flops: %s\n\n" % ", ".join(new_flops))
        out.write("Cells removed: %d\n" % len(removed))
        for name in sorted(removed):
            out.write("  %-40s %s\n" % (name, released.instances[name][0]))
        out.write("\nCells added: %d logic, %d flops\n" % (len(added), len(flops)))
        for name, master, _ in added:
            out.write("  %-40s %s\n" % (name, master))
        for name, master, _, clock, _ in flops:
            out.write("  %-40s %s on %s\n" % (name, master, clock))
        out.write("\nSummary: %d removed, %d added, %d nets touched, routing budget %d nets\n"
                  % (len(removed), cells_added, nets_touched, nets_budget))
    print("derive: %d cells removed, %d logic cells and %d flops added" % (len(removed), len(added), len(flops)))


if __name__ == "__main__":
    main()
