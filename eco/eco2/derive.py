#!/usr/bin/env python3
# ECO 2 gate change on spare cells
import argparse
import glob
import gzip
import math
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
CLASSES = [("inverter/buffer", re.compile(r"^(INV|BUF|HB)")), ("NAND2/NOR2", re.compile(r"^(NAND2|NOR2|AND2|OR2)x")),
           ("AND-OR/OR-AND", re.compile(r"^(A2?O|O2?A|AND|OR|AOI|OAI)")), ("XOR", re.compile(r"^X")),
           ("mux", re.compile(r"^(MUX|AO22)")), ("flop", FLOP)]


def function_class(master):
    if master.startswith("AO22"):
        return "mux"
    for name, pattern in CLASSES:
        if pattern.match(master):
            return name
    return "other"


def read_lef(lef_files):
    directions = {}
    widths = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                widths[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions, widths


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    for statement in text.split(";"):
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
            pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.ports, self.instances = read_netlist(path)
        self.index()

    def index(self):
        self.driver = {}
        self.sinks = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.directions.get((master, pin)) == "OUTPUT":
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
        name, _ = self.driver.get(net, (None, None))
        while name is not None and BUFFER.match(self.instances[name][0]):
            net = self.instances[name][1]["A"]
            name, _ = self.driver.get(net, (None, None))
        return net

    def cone(self, nets):
        cells = set()
        border = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = self.through_buffers(pending.pop())
            if net in seen:
                continue
            seen.add(net)
            name, _ = self.driver.get(net, (None, None))
            if name is None or self.is_flop(name):
                border.add(net)
                continue
            cells.add(name)
            for pin, source in self.instances[name][1].items():
                if self.driver.get(source, (None, None))[0] != name:
                    pending.append(source)
        return cells, border

    def copies(self, net):
        """Nets that carry the same value: through buffers and through pairs of inverters."""
        net = self.through_buffers(net)
        found = [net]
        pending = [net]
        while pending:
            current = pending.pop()
            for name, pin in self.sinks.get(current, []):
                if name is None:
                    continue
                master, pins = self.instances[name]
                if BUFFER.match(master):
                    pending.append(pins["Y"])
                    found.append(pins["Y"])
                elif INVERTER.match(master):
                    for second, _ in self.sinks.get(pins["Y"], []):
                        if second is not None and INVERTER.match(self.instances[second][0]):
                            net2 = self.instances[second][1]["Y"]
                            pending.append(net2)
                            found.append(net2)
        return found


# Reduced ordered decision diagrams, enough to prove small cones equal
class Diagrams:
    def __init__(self):
        self.nodes = [None, None]
        self.unique = {}
        self.memo = {}
        self.order = {}

    def variable(self, key):
        if key not in self.order:
            self.order[key] = len(self.order)
        return self.make(self.order[key], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        if key not in self.unique:
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def level(self, node):
        return self.nodes[node][0] if node > 1 else math.inf

    def apply(self, operator, left, right):
        if left <= 1 and right <= 1:
            return operator(left, right)
        key = (operator, left, right)
        if key in self.memo:
            return self.memo[key]
        level = min(self.level(left), self.level(right))
        halves = []
        for side in (1, 2):
            parts = [self.nodes[node][side] if self.level(node) == level else node for node in (left, right)]
            halves.append(self.apply(operator, *parts))
        result = self.make(level, *halves)
        self.memo[key] = result
        return result

    def both(self, left, right):
        return self.apply(lambda a, b: a & b, left, right)

    def either(self, left, right):
        return self.apply(lambda a, b: a | b, left, right)

    def differ(self, left, right):
        return self.apply(lambda a, b: a ^ b, left, right)

    def invert(self, node):
        return self.differ(node, 1)


def evaluate(diagrams, function, values):
    """Value of a liberty function over the pins' diagrams."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|[01]", function)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return diagrams.invert(primary())
        if token == "(":
            value = expression()
            position += 1
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = diagrams.invert(value)
        return value

    def term():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("*", "&", "!", "(") or \
                (position < len(tokens) and re.match(r"[A-Za-z_01]", tokens[position])):
            if tokens[position] in ("*", "&"):
                position += 1
            value = diagrams.both(value, primary())
        return value

    def expression():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            right = term()
            value = diagrams.either(value, right) if operator != "^" else diagrams.differ(value, right)
        return value

    return expression()


def cone_value(netlist, functions, diagrams, net, border_key, cache):
    """Diagram of a net, with flop outputs and input ports as variables."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in cache:
            stack.pop()
            continue
        name, pin = netlist.driver.get(current, (None, None))
        if name is None:
            if current not in netlist.ports:
                sys.exit("derive: net %s has no driver" % current)
            cache[current] = diagrams.variable(border_key(None, current))
            stack.pop()
            continue
        master, pins = netlist.instances[name]
        if netlist.is_flop(name):
            cache[current] = diagrams.variable(border_key(name, pin))
            stack.pop()
            continue
        inputs = {input_pin: source for input_pin, source in pins.items()
                  if netlist.directions.get((master, input_pin)) == "INPUT"}
        missing = [source for source in inputs.values() if source not in cache]
        if missing:
            stack.extend(missing)
            continue
        function = functions.get(master, {}).get(pin)
        if function is None:
            sys.exit("derive: no function for %s/%s" % (master, pin))
        cache[current] = evaluate(diagrams, function, {p: cache[s] for p, s in inputs.items()})
        stack.pop()
    return cache[net]


def read_def_places(path, widths):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name, master, x, y = match.groups()
                width, height = widths.get(master, (0.0, 0.0))
                places[name.replace("\\", "")] = (int(x) / 1000.0 + width / 2, int(y) / 1000.0 + height / 2)
    return places


def read_list(path):
    names = []
    for line in open(path):
        names += line.split("#", 1)[0].split()
    return names


def read_gates(path):
    flops, gates, connects = [], [], []
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "flop":
            flops.append((words[1], words[2], dict(word.split("=", 1) for word in words[3:])))
        elif words[0] == "gate":
            gates.append((words[1], words[2], [tuple(word.split("=", 1)) for word in words[3:]]))
        elif words[0] == "connect":
            instance, pin = words[1].rsplit("/", 1)
            connects.append((instance, pin, words[2]))
        else:
            sys.exit("derive: unknown line in %s: %s" % (path, line.strip()))
    return flops, gates, connects


CHANGE_COMMANDS = """
set block [ord::get_db_block]

# Free the used spares and their tie nets for editing
foreach name $eco2_spares {
    [$block findInst $name] setDoNotTouch 0
}
foreach name $eco2_ties {
    [$block findNet $name] setDoNotTouch 0
}

# Make the nets of the fix
foreach name $eco2_nets {
    if {[$block findNet $name] eq "NULL"} {
        odb::dbNet_create $block $name
    }
}

# Move each pin off its tie, old net or clock leaf onto its new net
foreach connection $eco2_connections {
    lassign $connection instance pin net_name
    set inst [$block findInst $instance]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco2: no instance $instance or no net $net_name in the database"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
puts "eco2: [llength $eco2_connections] pins connected on [llength $eco2_spares] spares"
"""


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="Derive and map the gate change of ECO 2")
    parser.add_argument("--released", required=True, help="final netlist of release 3.1")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of release 3.1")
    parser.add_argument("--patched", required=True, help="flat synthesis of the patched RTL")
    parser.add_argument("--lef", required=True, help="folder of the cell LEF files")
    parser.add_argument("--liberty", required=True, help="folder of the cell liberty files")
    parser.add_argument("--endpoints", required=True, help="flops of the release whose next state changes")
    parser.add_argument("--gates", required=True, help="the change in spare functions")
    parser.add_argument("--settings", required=True, help="layout settings with the spare mix and radius")
    parser.add_argument("--base-used", required=True, help="spares that the release already uses")
    parser.add_argument("--used", required=True, help="list of used spares to write")
    parser.add_argument("--tcl", required=True, help="change script to write")
    parser.add_argument("--report", required=True, help="readable list of the change")
    args = parser.parse_args()

    directions, widths = read_lef(sorted(glob.glob(args.lef + "/*.lef")))
    functions = read_functions(sorted(glob.glob(args.liberty + "/*.lib*")))
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    print("derive: released netlist %d cells, patched synthesis %d cells"
          % (len(released.instances), len(patched.instances)))
    report = ["ECO 2 gate change", ""]

    # Compare the fan-in cones of the changed flops
    changed = [line.split()[0] for line in open(args.endpoints) if line.strip() and not line.startswith("#")]
    for name in changed:
        if name not in released.instances or name not in patched.instances:
            sys.exit("derive: changed flop %s is missing from a netlist" % name)
    new_flops = sorted(name for name in patched.instances
                       if patched.is_flop(name) and name not in released.instances)
    print("derive: %d changed flops, new flops %s" % (len(changed), " ".join(new_flops)))
    old_cells, old_border = released.cone([released.instances[name][1]["D"] for name in changed])
    new_cells, new_border = patched.cone([patched.instances[name][1]["D"] for name in changed + new_flops])

    def border_names(netlist, border):
        names = set()
        for net in border:
            name, pin = netlist.driver.get(net, (None, None))
            names.add(net if name is None else name)
        return names

    old_names = border_names(released, old_border)
    new_names = border_names(patched, new_border)
    report.append("Changed flops: %s" % ", ".join(changed))
    report.append("New flops: %s" % ", ".join(new_flops))
    report.append("Release cones: %d cells, %d border signals" % (len(old_cells), len(old_names)))
    report.append("Patched cones: %d cells, %d border signals" % (len(new_cells), len(new_names)))
    report.append("Border signals only in the patched cones: %s" % ", ".join(sorted(new_names - old_names)))
    report.append("Border signals only in the release cones: %s" % (", ".join(sorted(old_names - new_names)) or "none"))
    report.append("")

    # Read the spare pool and find the unused spares
    settings = open(args.settings).read()
    mix_text = re.search(r"set spare_mix \{(.*?)\}", settings, re.S).group(1).split()
    mix = {mix_text[index + 1]: (mix_text[index], int(mix_text[index + 2])) for index in range(0, len(mix_text), 3)}
    radius = float(re.search(r"set spare_radius\s+([\d.]+)", settings).group(1))
    tie_master = re.search(r"set spare_tie\s+(\S+)", settings).group(1)
    places = read_def_places(args.def_file, widths)
    base_used = set(read_list(args.base_used))
    groups = {}
    for name, (master, pins) in released.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        group = int(match.group(1))
        entry = groups.setdefault(group, {"cells": [], "free": {}, "tie": None})
        entry["cells"].append(name)
        if master == tie_master:
            entry["tie"] = pins.get("L")
            continue
        if master not in mix:
            sys.exit("derive: spare %s is a %s, which the mix does not hold" % (name, master))
    for group, entry in groups.items():
        for name in sorted(entry["cells"], key=lambda cell: int(SPARE.match(cell).group(2)) if SPARE.match(cell).group(2).isdigit() else -1):
            master, pins = released.instances[name]
            if master == tie_master or name in base_used:
                continue
            outputs = [net for pin, net in pins.items() if directions.get((master, pin)) == "OUTPUT"]
            inputs = [net for pin, net in pins.items() if directions.get((master, pin)) == "INPUT" and pin != "CLK"]
            loaded = [net for net in outputs if released.sinks.get(net)]
            if loaded or any(net != entry["tie"] for net in inputs):
                continue
            entry["free"].setdefault(master, []).append(name)
        entry["centre"] = tuple(sum(places[cell][axis] for cell in entry["cells"]) / len(entry["cells"]) for axis in (0, 1))
    print("derive: %d spare groups, radius %.1f um, %d spares unused"
          % (len(groups), radius, sum(len(names) for entry in groups.values() for names in entry["free"].values())))

    # Resolve the signals of the change, and anchor each gate at the release cells it reads or feeds
    flops, gates, connects = read_gates(args.gates)
    spare_of_flop = {}

    def release_net(signal):
        if signal.startswith("@"):
            instance, pin = signal[1:].rsplit("/", 1)
            if instance not in released.instances or pin not in released.instances[instance][1]:
                sys.exit("derive: no pin %s in the release" % signal[1:])
            return released.instances[instance][1][pin]
        if signal in released.ports:
            return signal
        return None

    def net_points(net):
        points = []
        for name, _ in [released.driver.get(net, (None, None))] + released.sinks.get(net, []):
            if name is not None and name in places:
                points.append(places[name])
        return points

    register_cells = set(changed)
    for _, _, pins in gates:
        for _, signal in pins:
            if signal.startswith("@"):
                register_cells.add(signal[1:].rsplit("/", 1)[0])
    for instance, _, _ in connects:
        register_cells.add(instance)
    bank = tuple(sum(places[cell][axis] for cell in register_cells) / len(register_cells) for axis in (0, 1))
    print("derive: the fix meets %d cells of the release around (%.1f, %.1f) um" % (len(register_cells), *bank))

    # Take the flops from the groups nearest to the register bank, then each gate from the group
    # nearest to what it connects, among groups with a free spare of its master
    taken = {}
    placed = {}

    def take(master, anchor):
        options = [(distance(entry["centre"], anchor), group) for group, entry in groups.items()
                   if len(entry["free"].get(master, [])) > sum(1 for _, (g, m) in taken.items() if g == group and m == master)]
        if not options:
            sys.exit("derive: no unused %s left" % master)
        _, group = min(options)
        used = sum(1 for _, (g, m) in taken.items() if g == group and m == master)
        name = groups[group]["free"][master][used]
        taken[name] = (group, master)
        return name

    flop_master = [master for master, (kind, _) in mix.items() if kind == "flop"][0]
    for label, register, pins in flops:
        if register not in new_flops:
            sys.exit("derive: %s is not a new flop of the patched synthesis" % register)
        spare = take(flop_master, bank)
        spare_of_flop[register] = spare
        placed[label] = spare
        for pin, signal in pins.items():
            placed.setdefault(signal, spare)
    if sorted(spare_of_flop) != new_flops:
        sys.exit("derive: the gates give flops for %s, the patched synthesis has %s" % (sorted(spare_of_flop), new_flops))

    def anchor_of(pins):
        points = []
        for _, signal in pins:
            net = release_net(signal)
            if signal.startswith("@"):
                points.append(places[signal[1:].rsplit("/", 1)[0]])
            elif net is None and signal in placed:
                points.append(places[placed[signal]])
        for instance, _, signal in connects:
            if any(signal == s for _, s in pins):
                points.append(places[instance])
        return tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1)) if points else bank

    gate_spare = {}
    for label, master, pins in gates:
        if master not in mix:
            sys.exit("derive: gate %s is a %s, which the spare mix does not hold" % (label, master))
        spare = take(master, anchor_of(pins))
        gate_spare[label] = spare
        placed[pins[-1][1]] = spare

    # Choose, for each release signal, the copy of its net nearest to the spare that reads it
    connections = []
    new_nets = set()
    old_nets = set()

    def connect(spare, pin, signal):
        net = release_net(signal)
        if net is None:
            if not signal.startswith("eco2_"):
                sys.exit("derive: signal %s is neither a release net, a port nor a net of the fix" % signal)
            new_nets.add(signal)
            connections.append((spare, pin, signal))
            return
        best = min(released.copies(net), key=lambda copy: min(
            [distance(places[spare], point) for point in net_points(copy)] or [math.inf]))
        old_nets.add(best)
        connections.append((spare, pin, best))

    for label, register, pins in flops:
        for pin, signal in pins.items():
            connect(spare_of_flop[register], pin, signal)
    for label, master, pins in gates:
        for pin, signal in pins:
            connect(gate_spare[label], pin, signal)
    moved_pins = []
    for instance, pin, signal in connects:
        old = released.instances[instance][1][pin]
        moved_pins.append((instance, pin, old, signal))
        old_nets.add(old)

    # Move each new flop's clock to the clk_fabric leaf net nearest to it
    leaves = sorted({net for net in released.sinks if re.match(r"clknet_leaf_\d+_clk_fabric$", net)})
    clock_moves = []
    for register, spare in sorted(spare_of_flop.items()):
        old_leaf = released.instances[spare][1]["CLK"]
        leaf = min(leaves, key=lambda net: min(distance(places[spare], point) for point in net_points(net)))
        reach = min(distance(places[spare], point) for point in net_points(leaf))
        clock_moves.append((spare, old_leaf, leaf, reach))
        print("derive: %s clock from %s to %s, nearest sink %.1f um" % (spare, old_leaf, leaf, reach))

    # Apply the change to the release netlist in memory and prove the changed cones equal
    for spare, pin, net in connections:
        released.instances[spare][1][pin] = net
    for instance, pin, _, net in moved_pins:
        released.instances[instance][1][pin] = net
    for spare, _, leaf, _ in clock_moves:
        released.instances[spare][1]["CLK"] = leaf
    released.index()

    diagrams = Diagrams()
    flop_of_spare = {spare: register for register, spare in spare_of_flop.items()}
    released_cache, patched_cache = {}, {}
    mismatches = 0
    checked = [(name, name) for name in changed] + [(spare_of_flop[name], name) for name in new_flops]
    for released_name, patched_name in checked:
        old = cone_value(released, functions, diagrams, released.instances[released_name][1]["D"],
                         lambda name, pin: (flop_of_spare.get(name, name), pin), released_cache)
        new = cone_value(patched, functions, diagrams, patched.instances[patched_name][1]["D"],
                         lambda name, pin: (name, pin), patched_cache)
        verdict = "equal" if old == new else "DIFFERENT"
        mismatches += old != new
        print("derive: next state of %s: %s" % (patched_name, verdict))
        report.append("Next state of %s against the patched synthesis: %s" % (patched_name, verdict))
    print("derive: %d variables, %d diagram nodes" % (len(diagrams.order), len(diagrams.nodes)))

    # See that every pin the change hands a new net feeds only the changed flops
    endpoints = set(changed)
    for instance, pin, _, _ in moved_pins:
        pending = [instance]
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            if released.is_flop(name) and name != instance or name in endpoints:
                if name not in endpoints:
                    print("derive: FAIL  %s/%s reaches %s" % (instance, pin, name))
                    mismatches += 1
                continue
            master, pins = released.instances[name]
            for output_pin, net in pins.items():
                if directions.get((master, output_pin)) == "OUTPUT":
                    for sink, _ in released.sinks.get(net, []):
                        if sink is None:
                            print("derive: FAIL  %s/%s reaches a port" % (instance, pin))
                            mismatches += 1
                        else:
                            pending.append(sink)
    report.append("")

    # Cells that lose every load, which stay in place with open outputs
    replaced = sorted(name for name in old_cells
                      if not any(released.sinks.get(net) for pin, net in released.instances[name][1].items()
                                 if directions.get((released.instances[name][0], pin)) == "OUTPUT"))

    # Count the nets the change touches: every net of the fix, each release net that gains or
    # loses a pin, each group's tie net and each clock leaf that a flop leaves or joins
    tie_nets = {groups[group]["tie"] for group, _ in taken.values()}
    clock_nets = {net for _, old_leaf, leaf, _ in clock_moves for net in (old_leaf, leaf)}
    touched = new_nets | old_nets | tie_nets | clock_nets
    budget = -(-len(touched) * 5 // 4)

    classes = {}
    for spare, (group, master) in sorted(taken.items()):
        classes[function_class(master)] = classes.get(function_class(master), 0) + 1
    report.append("Cells added in spares, by class: " + ", ".join(
        "%s %d" % (name, classes.get(name, 0)) for name, _ in CLASSES))
    report.append("Cells replaced (left with open outputs): %s" % (", ".join(replaced) or "none"))
    report.append("Release pins handed a new net: %s" % ", ".join(
        "%s/%s from %s to %s" % move for move in moved_pins))
    report.append("")
    report.append("%-15s %-22s %-14s %5s %9s" % ("Gate", "Master", "Spare", "Group", "Reach um"))

    def reach_of(spare):
        """Longest new wire of a spare: to the far end of a net of the fix, or to the nearest pin of a release net."""
        reaches = []
        for spare_pin, net in released.instances[spare][1].items():
            if spare_pin == "CLK":
                continue
            others = [places[name] for name, _ in [released.driver.get(net, (None, None))] + released.sinks.get(net, [])
                      if name is not None and name != spare and name in places]
            if not others:
                continue
            lengths = [distance(places[spare], point) for point in others]
            reaches.append(max(lengths) if net in new_nets else min(lengths))
        return max(reaches) if reaches else 0.0

    far = 0
    for label, spare in [(label, spare_of_flop[register]) for label, register, _ in flops] + list(gate_spare.items()):
        group, master = taken[spare]
        reach = reach_of(spare)
        far += reach > radius
        report.append("%-15s %-22s %-14s %5d %9.1f" % (label, master, spare, group, reach))
    for group in sorted({group for group, _ in taken.values()}):
        report.append("Group %d at (%.1f, %.1f) um, %.1f um from the cells of the release that the fix meets"
                      % (group, *groups[group]["centre"], distance(groups[group]["centre"], bank)))
    report.append("")
    for spare, old_leaf, leaf, reach in clock_moves:
        report.append("Clock of %s moves from %s to %s (nearest sink %.1f um)" % (spare, old_leaf, leaf, reach))
    report.append("")
    report.append("Nets touched: %d (%d of the fix, %d of the release, %d tie, %d clock leaf), routing budget %d"
                  % (len(touched), len(new_nets), len(old_nets), len(tie_nets), len(clock_nets), budget))
    report.append("cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted at most %d" % budget)
    report.append("Used spares: %d in groups %s" % (len(taken), " ".join(str(g) for g in sorted({g for g, _ in taken.values()}))))
    if far:
        print("derive: %d spares reach a pin farther than %.1f um" % (far, radius))
    print("derive: %d spares used, %d nets touched, routing budget %d nets" % (len(taken), len(touched), budget))

    # Write the list of used spares
    with open(args.used, "w") as out:
        out.write("# Used spares of ECO 2 on release 3.1, written by eco/eco2/derive.py (make eco2-change)\n")
        for spare in sorted(base_used) + sorted(taken, key=lambda name: (int(SPARE.match(name).group(1)), int(SPARE.match(name).group(2)))):
            out.write(spare + "\n")

    # Write the change for the layout script
    def odb_inst(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def odb_net(name):
        return name if name in released.ports or "[" not in name else odb_inst(name)

    with open(args.tcl, "w") as out:
        out.write("# ECO 2 change, written by eco/eco2/derive.py\n\n")
        out.write("set eco2_spares {%s}\n" % " ".join(sorted(taken)))
        out.write("set eco2_ties {%s}\n" % " ".join(sorted(tie_nets)))
        out.write("set eco2_nets {%s}\n" % " ".join(sorted(new_nets)))
        out.write("set eco2_connections {\n")
        for spare, pin, net in connections:
            out.write("    {%s %s {%s}}\n" % (spare, pin, odb_net(net)))
        for instance, pin, _, net in moved_pins:
            out.write("    {{%s} %s {%s}}\n" % (odb_inst(instance), pin, net))
        for spare, _, leaf, _ in clock_moves:
            out.write("    {%s CLK {%s}}\n" % (spare, leaf))
        out.write("}\n")
        out.write(CHANGE_COMMANDS)

    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    if mismatches:
        sys.exit("derive: FAIL  %d checks of the change failed" % mismatches)
    print("derive: every changed next state equals the patched synthesis")


if __name__ == "__main__":
    main()
