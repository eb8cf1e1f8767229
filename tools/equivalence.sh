#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
#
# tools/equivalence.sh reference SYNTH_DIR PLATFORM RTL_FILES..
# tools/equivalence.sh prove NETLIST SYNTH_DIR PLATFORM WORK_DIR SCAN(0|1)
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

netlist=$2
synth=$3
platform=$4
work=$5
scan=$6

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

# Take the spare cells out of the netlist copy, since no spare output has a load and the spare
# flops would stand as registers that the reference lacks
python3 - "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"^[ \t]*\w+[ \t]+spare_\w+[ \t]*\([^;]*\);[ \t]*\n", "", text, flags=re.M)
open(sys.argv[1], "w").write(text)
print(f"equivalence: {count} spare cells taken out of the netlist copy")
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
