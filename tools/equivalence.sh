#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
#
# tools/equivalence.sh reference SYNTH_DIR PLATFORM RTL_FILES..
# tools/equivalence.sh prove|prepare NETLIST SYNTH_DIR PLATFORM WORK_DIR SCAN(0|1)
# SPARE_USED names the list of used spares
set -euo pipefail

# Write the reference without the scan outputs, from the same RTL as the synthesis beside it
if [ "$1" = reference ]; then
    synth=$2
    platform=$(realpath "$3")
    shift 3
    lib_args=()
    for lib in "$platform"/lib/slow/asap7sc7p5t_* "$platform"/lib/slow/fakeram_256x64.lib; do
        lib_args+=(--lib "$lib")
    done
    mkdir -p "$synth/reference_scan"
    echo "equivalence: reference without scan_out in $synth/reference_scan"
    gatesyn ref --top mcd "${lib_args[@]}" --remove-port scan_out -o "$synth/reference_scan/mcd.v" "$@"
    exit 0
fi

mode=$1
netlist=$2
synth=$3
platform=$4
work=$5
scan=$6
if [ "$mode" != prove ] && [ "$mode" != prepare ]; then
    echo "equivalence: FAIL  unknown mode $mode"
    exit 1
fi
used=${SPARE_USED:-}
if [ -z "$used" ] || [ ! -f "$used" ] || [ ! -r "$used" ]; then
    echo "equivalence: FAIL  no readable list of used spares '$used' (SPARE_USED)"
    exit 1
fi

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cells=$(ls "$(realpath "$platform")"/lib/slow/asap7sc7p5t_*)
macro=$(realpath "$platform")/lib/slow/fakeram_256x64.lib

# Take the scan outputs off the reference and off a copy of the netlist, which only the netlist drives
if [ "$scan" = 1 ]; then
    cp "$synth/reference_scan/mcd.v" "$work/in/ref.v"
    python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+mcd\s*\()([^;]*)\);", lambda m: m.group(1) + ",".join(
    p for p in m.group(2).split(",") if p.strip() != "scan_out") + ");", text, count=1)
text = re.sub(r"\boutput\s+(\[7:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY
else
    cp "$synth/reference/mcd.v" "$work/in/ref.v"
    cp "$synth/reference/mcd.v.boxes" "$work/in/ref.v.boxes"
    cp "$netlist" "$work/in/net.v"
fi

# Take the unused spares out of the netlist copy, since the spare flops would stand as registers
# that the reference lacks. A used spare stays as part of the logic that it builds, and so does a
# tie cell that a kept cell still reads. An unlisted spare with a load stops the run, because
# taking it out would change the function that is proved.
python3 - "$work/in/net.v" "$used" "$(realpath "$platform")"/lef/asap7sc7p5t_*.lef <<'PY'
import collections, re, sys
netlist, used_file, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

# Read the list, one name a line
used = set()
for number, line in enumerate(open(used_file), 1):
    words = line.split("#", 1)[0].split()
    if len(words) > 1:
        print(f"equivalence: FAIL  line {number} of {used_file} holds more than one name")
        sys.exit(1)
    used.update(words)

# Find the input and output pins of each cell
directions = collections.defaultdict(dict)
for lef in lefs:
    macro = pin = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and macro and pin:
            directions[macro][pin] = words[1]

# Collect the instances, the pins on each net and the ports
text = open(netlist).read()
statement = re.compile(r"^[ \t]*(\S+)[ \t]+(\S+)[ \t]*\(([^;]*)\);[ \t]*\n", re.M)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
instances = {}
pins_on = collections.defaultdict(list)
for match in statement.finditer(text):
    master, name = match.group(1), match.group(2)
    if master == "module":
        continue
    pins = {pin: net for pin, net in connection.findall(match.group(3)) if net}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        pins_on[net].append((name, pin))
ports = set()
for names in re.findall(r"^[ \t]*(?:input|output|inout)[ \t]+(?:\[[^\]]*\][ \t]*)?([^;]+);", text, re.M):
    ports.update(name.strip() for name in names.split(","))

def is_port(net):
    return (net if net.startswith("\\") else net.split("[")[0]) in ports

def outputs(name):
    master, pins = instances[name]
    return [(pin, net) for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]

# Sort the spares into used, unused and tie cells
spares = [name for name in instances if name.startswith("spare_")]
unknown = sorted({instances[name][0] for name in spares} - set(directions))
if unknown:
    print(f"equivalence: FAIL  no LEF pins for the spare cells {', '.join(unknown)}")
    sys.exit(1)
ties = {name for name in spares if "INPUT" not in directions[instances[name][0]].values()}
removed = {name for name in spares if name not in used and name not in ties}

# Stop on an unlisted spare with a load
loaded = []
for name in sorted(removed):
    for pin, net in outputs(name):
        others = [other for other, _ in pins_on[net] if other != name]
        if others or is_port(net):
            loaded.append(f"{name}/{pin} on {net}")
if loaded:
    print(f"equivalence: FAIL  {len(loaded)} spare outputs not in {used_file} have a load: " + ", ".join(loaded[:5]))
    sys.exit(1)

# Keep the tie cells that a kept cell or a port reads
kept_ties = set()
for name in ties:
    for pin, net in outputs(name):
        if is_port(net) or any(other not in removed and other != name for other, _ in pins_on[net]):
            kept_ties.add(name)
removed |= ties - kept_ties - used

text = statement.sub(lambda match: "" if match.group(2) in removed else match.group(0), text)
open(netlist, "w").write(text)
kept = sorted(set(spares) - removed)
print(f"equivalence: {len(removed)} spare cells taken out of the netlist copy, {len(kept)} kept: "
      + (", ".join(kept) if kept else "none"))
PY
touch "$work/in/ref.v.boxes"
cp -r "$synth/stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'mcd'"
    echo "verilog_design2_top: 'mcd'"
    echo "liberty_files: [$(for lib in $macro $cells; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'clk_fabric']"
    echo "control_rule: off"
    if [ "$scan" = 1 ]; then
        echo "constants: {scan_en: 0}"
        echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"
    fi
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 1800"
    echo "threads: ${EQUIVALENCE_THREADS:-6}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

if [ "$mode" = prepare ]; then
    echo "equivalence: netlist copy and job ready in $work, proof not run"
    exit 0
fi

echo "equivalence: $netlist against the RTL in $work"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h "Verdict" run.log || tail -5 run.log

# Say whether a difference was found or the search gave up, which both fail
case $status in
    0) echo "equivalence: equivalent" ;;
    1) echo "equivalence: not equivalent" ;;
    *) echo "equivalence: no answer (exit $status)" ;;
esac
exit $status
