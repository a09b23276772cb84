#!/usr/bin/env bash
# Read-back of the hand-off views
set -uo pipefail

usage="usage: read_back.sh HANDOFF_DIR \"SS TT FF\" LINK_CORNER"
dir=${1:?$usage}
corners=${2:?$usage}
link_corner=${3:?$usage}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
dir=$(realpath -m -s "$dir")
logs=$dir/logs
time_limit=${HANDOFF_TIME_LIMIT:-900}
start_time=$(date +%s)
failures=0

fail() {
    echo "READ BACK FAIL: $1"
    failures=$((failures + 1))
}

# Check the tools and the manifest
for tool in openroad timeout; do
    command -v $tool >/dev/null || { echo "READ BACK FAIL: $tool is not installed"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "READ BACK FAIL: FLOW_HOME is not set"; exit 1; }
manifest=$dir/manifest.tsv
[ -f "$manifest" ] || { echo "READ BACK FAIL: missing manifest $manifest"; exit 1; }
listed=$(grep -v '^#' "$manifest" | tail -n +2 | cut -f1)
[ -n "$listed" ] || { echo "READ BACK FAIL: $manifest lists no file"; exit 1; }

# Check that the manifest holds every view of both levels, and that every file it lists exists
for level in mir_slice mir_top; do
    for view in $level.gds $level.lef $level.v $level.spef ${level}_func.sdc ${level}_shift.sdc \
            $(for corner in $corners; do echo ${level}_$corner.lib; done); do
        grep -qx "$level/$view" <<<"$listed" || fail "the manifest does not list $level/$view"
    done
done
for name in $listed; do
    [ -f "$dir/$name" ] || fail "missing $dir/$name"
done
echo "read back: $(wc -l <<<"$listed") files listed in $manifest"

# Read the abstracts and timing models in one session, and link each netlist in a session of its own
lefs=$(grep '\.lef$' <<<"$listed" | sed "s|^|$dir/|" | tr '\n' ' ')
libraries=$(grep '\.lib$' <<<"$listed" | sed "s|^|$dir/|" | tr '\n' ' ')
mkdir -p "$logs"
pids=()
for step in views mir_slice mir_top; do
    (
        cd "$root" || exit 1
        HANDOFF_STEP=$step HANDOFF_DIR="$dir" HANDOFF_LINK_CORNER=$link_corner HANDOFF_LEF="$lefs" \
            HANDOFF_LIBERTY="$libraries" HANDOFF_NETLIST="$dir/$step/$step.v" \
            timeout "$time_limit" openroad -no_splash -exit -threads 1 "$here/read_back.tcl" \
            >"$logs/read_back_$step.log" 2>&1
    ) &
    pids+=($!)
    echo "read back: session $step started, log in $logs/read_back_$step.log"
done
steps=(views mir_slice mir_top)
for index in 0 1 2; do
    wait "${pids[$index]}"
    status=$?
    log=$logs/read_back_${steps[$index]}.log
    grep -h "^READ BACK" "$log"
    noted=$(grep -c "^READ BACK FAIL" "$log")
    failures=$((failures + noted))
    if [ $status -eq 124 ]; then
        fail "session ${steps[$index]} gave no result within $time_limit s"
    elif [ $status -ne 0 ] && [ "$noted" -eq 0 ]; then
        tail -n 5 "$log"
        fail "session ${steps[$index]} ended with status $status"
    elif [ $status -eq 0 ] && [ "$noted" -gt 0 ]; then
        fail "session ${steps[$index]} noted failures but ended with status 0"
    fi
done

# Summarize
read_count=$(cat "$logs"/read_back_*.log | grep -c "^READ BACK OK")
echo "read back: $read_count files read without an error, $failures failures, done in $(( $(date +%s) - start_time )) s"
if [ $failures -gt 0 ]; then
    echo "READ BACK FAIL: $failures failures, see above"
    exit 1
fi
echo "READ BACK PASS"
