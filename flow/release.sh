#!/usr/bin/env bash
# Release of the mcd hand-off views
set -euo pipefail

RELEASE_VERSION=${RELEASE_VERSION:-2.0}
RELEASE_CONFIGS=${RELEASE_CONFIGS:-mcd_1g mcd}
RELEASE_MODES=${RELEASE_MODES:-func shift func_1g shift_1g}

views=${FLOW_VIEWS:-build/flow/views}
if [ $# -eq 0 ]; then
    echo "usage: flow/release.sh REPORT.json.. (one sign-off report of each of $RELEASE_CONFIGS)"
    exit 1
fi
commit=$(git rev-parse --short=12 HEAD)
release=build/release/mcd-$RELEASE_VERSION-$commit

# Refuse a tree with uncommitted changes
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    echo "release: the work tree has uncommitted changes"
    exit 1
fi

# Read each report's configuration and verdict, and refuse anything but a passing release
# sign-off of every configuration
declare -A reports verdicts
refused=0
for report in "$@"; do
    if [ ! -s "$report" ]; then
        echo "release: missing sign-off report $report"
        exit 1
    fi
    fields=$(python3 -c "import json, sys; report = json.load(open(sys.argv[1]))
print(report['name'], report['verdict'], 'release' if report['release'] else 'plain')" "$report")
    read -r name verdict bars <<< "$fields"
    if [ -n "${reports[$name]:-}" ]; then
        echo "release: two reports of $name, $report and ${reports[$name]}"
        exit 1
    fi
    reports[$name]=$report
    verdicts[$name]=$verdict
    echo "release: $name $verdict ($bars bars) in $report"
    if [ "$verdict" != PASS ] || [ "$bars" != release ]; then
        echo "release: $name is not a passing sign-off with the release bars"
        refused=1
    fi
done
for name in $RELEASE_CONFIGS; do
    if [ -z "${reports[$name]:-}" ]; then
        echo "release: no sign-off report of $name"
        refused=1
    fi
done
for name in "${!reports[@]}"; do
    if [[ " $RELEASE_CONFIGS " != *" $name "* ]]; then
        echo "release: a report of $name, which is not one of $RELEASE_CONFIGS"
        refused=1
    fi
done
if [ "$refused" -ne 0 ]; then
    echo "release: refused"
    exit 1
fi

# Copy the views and the sign-off reports
echo "release: writing $release"
rm -rf "$release"
mkdir -p "$release"
files="mcd.gds mcd.lef mcd.v mcd.spef mcd_clock_balance.txt"
for corner in slow typical fast; do
    files="$files mcd_$corner.lib"
    for mode in $RELEASE_MODES; do
        files="$files mcd_${mode}_$corner.sdc"
    done
done
for file in $files; do
    if [ ! -s "$views/$file" ]; then
        echo "release: missing view $views/$file"
        exit 1
    fi
    cp "$views/$file" "$release/"
done
for name in $RELEASE_CONFIGS; do
    cp "${reports[$name]}" "$release/signoff_report_$name.json"
done

# Record the version, outline, commit, verdicts and checksums
outline=$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;$/\1 x \2 um/p' "$release/mcd.lef")
if [ -z "$outline" ]; then
    echo "release: no SIZE in $release/mcd.lef"
    exit 1
fi
{
    echo "version $RELEASE_VERSION"
    echo "outline $outline"
    echo "commit $(git rev-parse HEAD)"
    for name in $RELEASE_CONFIGS; do
        echo "verdict $name ${verdicts[$name]}"
    done
} > "$release/RELEASE"
(cd "$release" && sha256sum -- * > SHA256SUMS)
echo "release: $(ls "$release" | wc -l) files in $release"
