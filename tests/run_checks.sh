#!/usr/bin/env bash
# Run sequences of make targets side by side, each argument one sequence of targets separated
# by spaces, and report each target's result. Exits 1 when a target fails or a sequence ends
# without a result for each of its targets.
set -u
make_command=${MAKE:-make}
results=$(mktemp -d)
trap 'rm -rf "$results"' EXIT
start_time=$(date +%s)

# Print the result of a target once any sequence has one
result_of() {
    awk -v target="$1" '$1 == target { print $2 }' "$results"/*
}

run_sequence() {
    local index=$1
    shift

    # Wait for the target that a sequence names with after:, so that two sequences can read one
    # built stage without both making it. When that target fails, the sequence's targets fail
    # unrun.
    if [[ $1 == after:* ]]; then
        local awaited=${1#after:}
        shift
        echo "=== waiting for $awaited"
        while [ -z "$(result_of "$awaited")" ]; do
            sleep 5
        done
        if [ "$(result_of "$awaited")" != pass ]; then
            for target in "$@"; do
                echo "=== $target: FAIL (not run, because $awaited failed)"
                echo "$target FAIL 0" >> "$results/$index"
            done
            return
        fi
        echo "=== $awaited passed, starting at $(( $(date +%s) - start_time )) s"
    fi

    for target in "$@"; do
        echo "=== $target"
        local start
        start=$(date +%s)
        if $make_command --no-print-directory "$target"; then result=pass; else result=FAIL; fi
        local seconds=$(( $(date +%s) - start ))
        echo "=== $target: $result ($seconds s)"
        echo "$target $result $seconds" >> "$results/$index"
    done
}

# Check that each awaited target is run by another sequence, since the wait would never end
targets_run=" $* "
for sequence in "$@"; do
    read -r first _ <<< "$sequence"
    if [[ $first == after:* ]] && [[ $targets_run != *" ${first#after:} "* ]]; then
        echo "check: no sequence runs ${first#after:}"
        exit 1
    fi
done

expected=0
index=0
pids=()
for sequence in "$@"; do
    index=$((index + 1))
    read -r -a targets <<< "$sequence"
    expected=$((expected + ${#targets[@]}))
    [[ ${targets[0]} == after:* ]] && expected=$((expected - 1))
    touch "$results/$index"
    run_sequence "$index" "${targets[@]}" 2>&1 | sed -u "s/^/[$index] /" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Report each target's result and time, sequence by sequence
for file in $(ls "$results" | sort -n); do
    awk -v sequence="$file" '{ printf "check: [%s] %-20s %-4s %5d s\n", sequence, $1, $2, $3 }' "$results/$file"
done
passed=$(cat "$results"/* | awk '$2 == "pass"' | wc -l)
failed=$(cat "$results"/* | awk '$2 == "FAIL"' | wc -l)
failures=$(cat "$results"/* | awk '$2 == "FAIL" { printf " %s", $1 }')
[ -z "$failures" ] || echo "failed:$failures"
echo "check: $(( $(date +%s) - start_time )) s in all"
echo "check: $passed passed, $failed failed"
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "check: $((passed + failed)) results for $expected targets"
    exit 1
fi
[ "$failed" -eq 0 ] && [ "$expected" -gt 0 ]
