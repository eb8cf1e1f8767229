#!/usr/bin/env bash
# Constraints that matched nothing, from the layout logs
#
# tools/log_check.sh LOG..
set -uo pipefail

# STA-0349, 0363 and 0366 name an instance, pin or port that matched nothing, and STA-0471 an
# exception left empty by one
found=$(grep -hE "STA-0(349|363|366|471)" "$@")
if [ -n "$found" ]; then
    echo "log_check: constraints that match nothing"
    echo "$found"
    exit 1
fi
echo "log_check: every constraint matched in $*"
