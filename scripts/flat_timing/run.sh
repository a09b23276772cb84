#!/usr/bin/env bash
# Flat timing across the hierarchy
set -uo pipefail

usage="usage: run.sh --out DIR --slice ODB_OR_NETLIST --slice-spef SPEF --top-netlist NETLIST --top-spef SPEF
              --views DIR --sdc-func SDC --sdc-shift SDC [--modes \"func shift\"] [--corners \"SS FF\"]
              [--min-setup PS] [--min-hold PS]"
modes="func shift"
corners="SS FF"
floors=()
while [ $# -gt 0 ]; do
    case "$1" in
        --out) out=$2 ;;
        --slice) slice=$2 ;;
        --slice-spef) slice_spef=$2 ;;
        --top-netlist) top_netlist=$2 ;;
        --top-spef) top_spef=$2 ;;
        --views) views=$2 ;;
        --sdc-func) sdc_func=$2 ;;
        --sdc-shift) sdc_shift=$2 ;;
        --modes) modes=$2 ;;
        --corners) corners=$2 ;;
        --min-setup | --min-hold) floors+=("$1" "$2") ;;
        *) echo "$usage"; exit 1 ;;
    esac
    shift 2 || { echo "$usage"; exit 1; }
done
for name in out slice slice_spef top_netlist top_spef views sdc_func sdc_shift; do
    [ -n "${!name:-}" ] || { echo "$usage"; exit 1; }
done
# Make the paths absolute, since the sessions run from the checkout's root
for name in out slice slice_spef top_netlist top_spef views sdc_func sdc_shift; do
    printf -v "$name" '%s' "$(realpath -m -s "${!name}")"
done
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
time_limit=${FLAT_TIMING_TIME_LIMIT:-1200}
start_time=$(date +%s)

fail() {
    echo "FLAT TIMING FAIL: $1"
    exit 1
}

# Check the tools and inputs
for tool in sta openroad python3 timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for input in "$slice" "$slice_spef" "$top_netlist" "$top_spef"; do
    [ -f "$input" ] || fail "$input does not exist"
done
for mode in $modes; do
    sdc_name="sdc_$mode"
    [ -n "${!sdc_name:-}" ] || fail "no constraints for mode $mode"
    [ -f "${!sdc_name}" ] || fail "${!sdc_name} does not exist"
done
for corner in $corners; do
    [ -f "$views/mir_slice_$corner.lib" ] || fail "$views/mir_slice_$corner.lib does not exist"
done
mkdir -p "$out"
rm -f "$out"/*.result "$out"/*.tsv "$out"/*_flat.txt "$out"/*_abstract.txt "$out/report.txt" "$out"/*_references.txt "$out"/*_flat.sdc

# Write the slice netlist from its database
case "$slice" in
    *.odb)
        slice_netlist="$out/mir_slice.v"
        echo "flat timing: writing $slice_netlist from $slice ($(date -r "$slice" '+%F %T'))"
        if ! FLAT_DB="$slice" FLAT_NETLIST="$slice_netlist" \
                timeout "$time_limit" openroad -no_splash -exit -threads 2 "$here/write_netlist.tcl" \
                >"$slice_netlist.log" 2>&1; then
            tail -n 20 "$slice_netlist.log"
            fail "OpenROAD could not write $slice_netlist"
        fi
        ;;
    *.v)
        slice_netlist="$slice"
        ;;
    *)
        fail "$slice is neither a database nor a netlist"
        ;;
esac
grep -q "^module mir_slice\b" "$slice_netlist" || fail "$slice_netlist has no module mir_slice"

# Run one session in the background
# SDC_VIEWS must be unset, because with it the constraints leave out the drivers of the clocks.
run_session() {
    local mode=$1 corner=$2 view=$3
    local sdc_name="sdc_$mode"
    local log="$out/${mode}_${corner}_$view.log"
    echo "flat timing: $view session $mode $corner started, log in $log"
    (
        cd "$root" || exit 1
        env -u SDC_VIEWS ${FLAT_REFERENCES_ONLY:+FLAT_REFERENCES_ONLY=1} FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_VIEW=$view FLAT_OUT="$out" \
            FLAT_SDC="${!sdc_name}" FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$top_spef" \
            FLAT_SLICE_NETLIST="$slice_netlist" FLAT_SLICE_SPEF="$slice_spef" \
            FLAT_SLICE_LIB="$views/mir_slice_$corner.lib" TMPDIR=/tmp \
            timeout "$time_limit" sta -no_splash -exit -threads 1 "$here/session.tcl" >"$log" 2>&1
        status=$?
        if [ $status -eq 124 ]; then
            echo "SESSION FAIL: ${mode}_$corner $view: no result within $time_limit s" >>"$log"
        fi
        exit $status
    ) &
}

# Run the sessions of one view, two at a time with one thread each
run_view() {
    local view=$1 running=0 failed=0
    for mode in $modes; do
        for corner in $corners; do
            if [ $running -ge 2 ]; then
                wait -n || failed=1
                running=$((running - 1))
            fi
            run_session "$mode" "$corner" "$view"
            running=$((running + 1))
        done
    done
    while [ $running -gt 0 ]; do
        wait -n || failed=1
        running=$((running - 1))
    done
    for mode in $modes; do
        for corner in $corners; do
            local log="$out/${mode}_${corner}_$view.log"
            grep -h "^SESSION FAIL" "$log"
            grep -h "^Session .* done in" "$log"
            if [ -f "$out/${mode}_${corner}_$view.txt" ]; then
                cat "$out/${mode}_${corner}_$view.txt"
            fi
        done
    done
    return $failed
}

# Time the top alone with the slice views, then the flat design with the same port references
echo "flat timing: modes $modes, corners $corners"
# Every mode's port budgets count from the functional sessions' reference registers
all_modes=$modes
modes=func
FLAT_REFERENCES_ONLY=1 run_view abstract || fail "a session of the top with slice views did not finish, see above"
modes=$all_modes
run_view flat || fail "a flat session did not finish, see above"
run_view abstract || fail "a session of the top with slice views did not finish, see above"

# Summarize
python3 "$here/report.py" --out "$out" --modes "$modes" --corners "$corners" "${floors[@]}" \
    --inputs "$slice" "$slice_spef" "$top_netlist" "$top_spef" "$views" "$sdc_func" "$sdc_shift"
status=$?
echo "flat timing: done in $(( $(date +%s) - start_time )) s"
exit $status
