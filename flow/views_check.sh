#!/usr/bin/env bash
# Read-back of the mcd hand-off views
set -uo pipefail

views=$(realpath -m "$1")
platform=$(realpath -m "$2")
work=$(realpath -m "$3")
corners=${VIEWS_CORNERS:-slow typical fast}
modes=${VIEWS_MODES:-func shift func_1g shift_1g}
here=$(dirname "$(realpath "$0")")

rm -rf "$work"
mkdir -p "$work"

# Run one corner's timer sessions, then the pin comparison that takes the netlist's ports from them
check_corner() {
    local corner=$1 mode
    for mode in $modes; do
        VIEWS_DIR=$views VIEWS_PLATFORM=$platform VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_WORK=$work \
            sta -no_init -no_splash -exit "$here/views_read.tcl" > "$work/read_${mode}_$corner.log" 2>&1
        echo $? > "$work/read_${mode}_$corner.status"
    done
    VIEWS_DIR=$views VIEWS_PLATFORM=$platform VIEWS_CORNER=$corner VIEWS_WORK=$work \
        openroad -no_init -no_splash -exit "$here/views_pins.tcl" > "$work/pins_$corner.log" 2>&1
    echo $? > "$work/pins_$corner.status"
}

echo "views-check: reading $views with the cells of $platform"
for corner in $corners; do
    check_corner "$corner" &
done
wait

# Judge each session by its exit code, its own verdict and any warning or error of the tools
passed=0
failed=0
judge() {
    local name=$1 log=$2 status
    status=$(cat "${log%.log}.status" 2>/dev/null || echo missing)
    grep -h "^views-\(read\|pins\): " "$log" | grep -v "done" | sed 's/^/  /'
    if [ "$status" != 0 ] || grep -q "FAIL" "$log" || ! grep -q "done" "$log" \
        || grep -E "^(Warning|Error)|\[(WARNING|ERROR)" "$log"; then
        echo "views-check: FAIL  $name (exit $status, $log)"
        failed=$((failed + 1))
    else
        echo "views-check: pass  $name"
        passed=$((passed + 1))
    fi
}
for corner in $corners; do
    for mode in $modes; do
        judge "timing $mode $corner" "$work/read_${mode}_$corner.log"
    done
    judge "pins $corner" "$work/pins_$corner.log"
done

cat "$work"/slack_*.tsv > "$work/slack.tsv" 2>/dev/null
echo "views-check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
