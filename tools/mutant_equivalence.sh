#!/usr/bin/env bash
# Equivalence of a deliberate mutant of the RTL with the unmutated design, at the ports
#
# tools/mutant_equivalence.sh synth OUT PATCH|- PLATFORM THREADS TOP FILES..
#     Copies FILES (paths in the repository) to OUT/src, applies PATCH there with patch -p1 (never
#     to rtl/; "-" for the unmutated design) and synthesizes TOP from the copy with
#     tools/mutant_synth.tcl, the settings of tools/synth.tcl, into OUT/synth.
# tools/mutant_equivalence.sh prove DESIGN_OUT MUTANT_OUT WORK PLATFORM THREADS TOP
#     Proves with eqcheck that the mutant's netlist can stand for the design's at the ports of
#     TOP (the design is the golden, the mutant the candidate), after the reset, from any
#     power-up of the mutant. Only exit code 0 of eqcheck is a pass; the exit code is eqcheck's.
#
# TOP is mcd, or mcd_merge_sorter for the reduced proof of that module alone with the
# parameters that mcd gives it (MERGE_WAYS=4), its SRAM ports among its outputs: as the mutants
# change that module alone, equal outputs of the module give equal outputs of mcd.
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)

if [ "$1" = synth ]; then
    out=$2
    patch_file=$3
    platform=$(realpath "$4")
    threads=$5
    top=$6
    shift 6
    rm -rf "$out"
    mkdir -p "$out/src"
    for file in "$@"; do
        mkdir -p "$out/src/$(dirname "$file")"
        cp "$repo/$file" "$out/src/$file"
    done
    if [ "$patch_file" != - ]; then
        patch_file=$(realpath "$patch_file")
        # No fuzz and no backup: the patch applies as written or the run stops
        (cd "$out/src" && patch -p1 -F0 --batch --no-backup-if-mismatch < "$patch_file") > "$out/patch.log"
        cat "$out/patch.log"
        if (cd "$out/src" && for file in "$@"; do cmp -s "$file" "$repo/$file" || exit 1; done); then
            echo "mutant_equivalence: $patch_file changes none of the files" >&2
            exit 1
        fi
    fi
    parameters=
    # Give synthesis the constraints with their bodies in place, since it runs in the copy
    sdc=$(realpath -m "$out/func.sdc")
    (cd "$repo" && python3 flow/sdc_inline.py constraints/func.sdc "$sdc") || exit 1
    if [ "$top" = mcd_merge_sorter ]; then
        parameters="MERGE_WAYS=4"
        sdc=-
    fi
    echo "mutant_equivalence: synthesis of $top in $out/synth"
    (cd "$out/src" && MUTANT_PARAMETERS=$parameters \
        gatesyn "$repo/tools/mutant_synth.tcl" "$top" "$platform" "$sdc" "$(realpath -m ../synth)" "$threads" "$@") \
        > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; exit 1; }
    grep -E '^(cells|registers) ' "$out/synth/results.txt"
    exit 0
fi

design=$2
mutant=$3
work=$4
platform=$(realpath "$5")
threads=$6
top=$7

# eqcheck refuses paths through the build link and inputs in its working folder: run it in
# the real folder, with the inputs one folder below
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$design/synth/$top.v" "$work/in/design.v"
cp "$mutant/synth/$top.v" "$work/in/mutant.v"

{
    echo "input_paths: ['in/design.v', 'in/mutant.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(for lib in "$platform"/lib/slow/fakeram_256x64.lib "$platform"/lib/slow/asap7sc7p5t_*; do
        printf "'%s', " "$lib"; done | sed 's/, $//')]"
    echo "mode: replace"
    if [ "$top" = mcd ]; then
        echo "clock: ['clk_core', 'clk_fabric']"
        echo "control_rule: off"
        echo "reset: {rst_core_n: 0, ahb_hresetn: 0}"
        echo "reset_cycles: 4"
    else
        echo "clock: ['clk']"
        echo "reset: {reset: 1}"
        echo "reset_cycles: 1"
    fi
    echo "budget_wall_s: ${MUTANT_BUDGET_S:-1800}"
    echo "threads: $threads"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

echo "mutant_equivalence: $mutant against $design at the ports of $top, in $work"
cd "$work"
set +e
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
echo "mutant_equivalence: eqcheck exit $status after $(( $(date +%s) - start )) s"
grep -h "Verdict" run.log || tail -5 run.log
exit $status
