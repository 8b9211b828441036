#!/usr/bin/env bash
# ============================================================================
# run_check.sh  Runs one Tcl check in openroad or sta
# ============================================================================
set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 openroad|sta NAME SCRIPT [ARGUMENT...]" >&2
    exit 2
fi
tool=$1
name=$2
script=$(realpath "$3")
shift 3

root=$(cd "$(dirname "$0")/.." && pwd)
checks=$root/build/checks
mkdir -p "$checks"
export CHECK_DIR=$checks
log=$checks/$name.log
driver=$checks/$name.driver.tcl

# The tools take no script arguments, so a driver sets argv and sources the
# check.
{
    printf 'set argv [list'
    for argument in "$@"; do
        printf ' {%s}' "$argument"
    done
    printf ']\nset argc [llength $argv]\n'
    printf 'set ::check_name {%s}\n' "$name"
    printf 'source {%s}\n' "$script"
} > "$driver"

case $tool in
    openroad) command=(openroad -no_init -no_splash -threads "${CHECK_THREADS:-4}" -exit "$driver") ;;
    sta)      command=(sta -no_init -no_splash -threads "${CHECK_THREADS:-4}" -exit "$driver") ;;
    *)        echo "run_check.sh: unknown tool $tool" >&2; exit 2 ;;
esac
if ! command -v "${command[0]}" >/dev/null 2>&1; then
    echo "FAIL $name: ${command[0]} is not installed" | tee "$log"
    exit 1
fi

echo "$(date -u '+%Y-%m-%d %H:%M:%S UTC') ${command[*]} $*" > "$log"
"${command[@]}" 2>&1 | tee -a "$log"
status=${PIPESTATUS[0]}

# Only a PASS line printed by the check itself, with a clean exit, passes.
# The verdict is repeated if the tool printed anything after it.
verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
if [[ $verdict == PASS* ]] && [ "$status" -ne 0 ]; then
    verdict="FAIL $name: tool exit status $status after a PASS line"
elif [ -z "$verdict" ]; then
    verdict="FAIL $name: tool exit status $status, no verdict"
fi
if [ "$(tail -n 1 "$log")" != "$verdict" ]; then
    echo "$verdict" | tee -a "$log"
fi
[[ $verdict == PASS* ]]
