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
time_limit=${HANDOFF_TIME_LIMIT:-600}
jobs=${HANDOFF_READ_JOBS:-2}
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
[ -n "${PYTHON_EXE:-}" ] && "$PYTHON_EXE" -c "import klayout.db" 2>/dev/null \
    || { echo "READ BACK FAIL: PYTHON_EXE (${PYTHON_EXE:-not set}) has no klayout module"; exit 1; }
kit_layers=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp
[ -f "$kit_layers" ] || { echo "READ BACK FAIL: no layer list $kit_layers in the kit"; exit 1; }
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

# Start one session
# The abstracts and timing models share one session. Each netlist is linked in a session of its own,
# which reads its extracted wires, and each constraint file in another, since OpenSTA keeps the
# constraints of an earlier read.
lefs=$(grep '\.lef$' <<<"$listed" | sed "s|^|$dir/|" | tr '\n' ' ')
libraries=$(grep '\.lib$' <<<"$listed" | sed "s|^|$dir/|" | tr '\n' ' ')
mkdir -p "$logs"
rm -f "$logs"/read_back_*.log
start_session() {
    local step=$1
    local log=$logs/read_back_$step.log
    (
        cd "$root" || exit 1
        case $step in
            gds)
                timeout "$time_limit" "$PYTHON_EXE" "$here/read_back_gds.py" --layers "$kit_layers" \
                    --level mir_slice "$dir/mir_slice/mir_slice.gds" "$dir/mir_slice/mir_slice.lef" \
                    --level mir_top "$dir/mir_top/mir_top.gds" "$dir/mir_top/mir_top.lef"
                ;;
            mir_slice | mir_top)
                HANDOFF_STEP=$step HANDOFF_DIR="$dir" HANDOFF_LINK_CORNER=$link_corner \
                    HANDOFF_NETLIST="$dir/$step/$step.v" HANDOFF_SPEF="$dir/$step/$step.spef" \
                    timeout "$time_limit" openroad -no_splash -exit -threads 1 "$here/read_back.tcl"
                ;;
            *_func | *_shift)
                level=${step%_*}
                HANDOFF_STEP=sdc HANDOFF_DIR="$dir" HANDOFF_LINK_CORNER=$link_corner HANDOFF_LEVEL=$level \
                    HANDOFF_NETLIST="$dir/$level/$level.v" HANDOFF_SDC="$dir/$level/$step.sdc" \
                    timeout "$time_limit" openroad -no_splash -exit -threads 1 "$here/read_back.tcl"
                ;;
            *)
                HANDOFF_STEP=$step HANDOFF_DIR="$dir" HANDOFF_LINK_CORNER=$link_corner HANDOFF_LEF="$lefs" \
                    HANDOFF_LIBERTY="$libraries" timeout "$time_limit" openroad -no_splash -exit -threads 1 \
                    "$here/read_back.tcl"
                ;;
        esac
    ) >"$log" 2>&1 &
    pids[$step]=$!
    echo "read back: session $step started, log in $log"
}

# Run the sessions, at most jobs of them at a time
steps=(views gds mir_slice mir_top mir_slice_func mir_slice_shift mir_top_func mir_top_shift)
declare -A pids=() statuses=()
started=0
waited=0
for step in "${steps[@]}"; do
    if [ $started -ge $((waited + jobs)) ]; then
        wait "${pids[${steps[$waited]}]}"
        statuses[${steps[$waited]}]=$?
        waited=$((waited + 1))
    fi
    start_session $step
    started=$((started + 1))
done
for step in "${steps[@]:$waited}"; do
    wait "${pids[$step]}"
    statuses[$step]=$?
done

# Collect the results of each session, which must name each of its files
for step in "${steps[@]}"; do
    status=${statuses[$step]}
    log=$logs/read_back_$step.log
    grep -h "^READ BACK" "$log"
    case $step in
        views) files="$lefs $libraries" ;;
        gds) files="$dir/mir_slice/mir_slice.gds $dir/mir_top/mir_top.gds" ;;
        mir_slice | mir_top) files="$dir/$step/$step.v $dir/$step/$step.spef" ;;
        *) files="$dir/${step%_*}/$step.sdc" ;;
    esac
    for file in $files; do
        grep -E "^READ BACK (OK|FAIL) " "$log" | grep -qF " $file: " || fail "session $step gave no result for $file"
    done
    noted=$(grep -c "^READ BACK FAIL" "$log")
    failures=$((failures + noted))
    if [ $status -eq 124 ]; then
        fail "session $step gave no result within $time_limit s"
    elif [ $status -ne 0 ] && [ "$noted" -eq 0 ]; then
        tail -n 5 "$log"
        fail "session $step ended with status $status"
    elif [ $status -eq 0 ] && [ "$noted" -gt 0 ]; then
        fail "session $step noted failures but ended with status 0"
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
