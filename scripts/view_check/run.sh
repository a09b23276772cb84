#!/usr/bin/env bash
# Timing model against its own netlist
set -uo pipefail

usage="usage: run.sh --block NAME --out DIR --netlist NETLIST_OR_ODB --spef SPEF --models DIR
              --clock-slew 'CORNER PS ...' [--liberty 'LIB_%s.lib ...'] [--sdc-func SDC] [--sdc-shift SDC] [--setup TCL]
              [--modes \"func shift\"] [--corners \"SS TT FF\"] [--limit PS]"
modes="func shift"
corners="SS TT FF"
limit=5
liberty=""
while [ $# -gt 0 ]; do
    case "$1" in
        --block) block=$2 ;;
        --out) out=$2 ;;
        --netlist) netlist=$2 ;;
        --spef) spef=$2 ;;
        --models) models=$2 ;;
        --liberty) liberty=$2 ;;
        --clock-slew) clock_slew=$2 ;;
        --sdc-func) sdc_func=$2 ;;
        --sdc-shift) sdc_shift=$2 ;;
        --setup) setup=$2 ;;
        --modes) modes=$2 ;;
        --corners) corners=$2 ;;
        --limit) limit=$2 ;;
        *) echo "$usage"; exit 1 ;;
    esac
    shift 2 || { echo "$usage"; exit 1; }
done
for name in block out netlist spef models clock_slew; do
    [ -n "${!name:-}" ] || { echo "$usage"; exit 1; }
done
sdc_func=${sdc_func:-constraints/${block}_func.sdc}
sdc_shift=${sdc_shift:-constraints/${block}_shift.sdc}
setup=${setup:-flow/$block/setup.tcl}
# Make the paths absolute, since the sessions run from the checkout's root
for name in out netlist spef models sdc_func sdc_shift setup; do
    printf -v "$name" '%s' "$(realpath -m -s "${!name}")"
done
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
time_limit=${VIEW_CHECK_TIME_LIMIT:-900}
flop=${VIEW_CHECK_FLOP:-DFFHQNx1_ASAP7_75t_L}
start_time=$(date +%s)

fail() {
    echo "VIEW CHECK FAIL: $block: $1"
    exit 1
}

# Check the tools and inputs
for tool in sta openroad python3 timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for input in "$netlist" "$spef" "$setup"; do
    [ -f "$input" ] || fail "$input does not exist"
done
for mode in $modes; do
    sdc_name="sdc_$mode"
    [ -n "${!sdc_name:-}" ] || fail "no constraints for mode $mode"
    [ -f "${!sdc_name}" ] || fail "${!sdc_name} does not exist"
done
# Each corner's libraries: the model, and any other view the block is built on (%s stands for the corner)
for corner in $corners; do
    [ -f "$models/${block}_$corner.lib" ] || fail "$models/${block}_$corner.lib does not exist"
    for pattern in $liberty; do
        path=$(printf "$pattern" "$corner")
        [ -f "$path" ] || fail "$path does not exist"
    done
done
corner_liberty() {
    local pattern
    for pattern in $liberty; do
        printf "%s " "$(realpath -m -s "$(printf "$pattern" "$1")")"
    done
}
# The slew at the block's clock pins in each corner, at which its views are written
for corner in $corners; do
    slew=$(echo "$clock_slew" | awk -v corner="$corner" '{ for (i = 1; i < NF; i += 2) if ($i == corner) print $(i + 1) }')
    [[ "$slew" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no clock slew for corner $corner in '$clock_slew'"
done
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.log "$out"/*_harness* "$out"/*_block.sdc "$out"/*_translation.txt "$out/report.txt"

# Write the block's netlist from its database
case "$netlist" in
    *.odb)
        database=$netlist
        netlist="$out/$block.v"
        echo "view check: writing $netlist from $database ($(date -r "$database" '+%F %T'))"
        if ! VIEW_CHECK_DB="$database" VIEW_CHECK_NETLIST="$netlist" \
                timeout "$time_limit" openroad -no_splash -exit -threads 2 "$here/write_netlist.tcl" \
                >"$out/write_netlist.log" 2>&1; then
            tail -n 20 "$out/write_netlist.log"
            fail "OpenROAD could not write $netlist"
        fi
        ;;
    *.v) ;;
    *) fail "$netlist is neither a database nor a netlist" ;;
esac
grep -q "^module $block\b" "$netlist" || fail "$netlist has no module $block"

# Run one session in the background, with one thread
run_session() {
    local script=$1 log=$2
    shift 2
    (
        cd "$root" || exit 1
        env -u SDC_VIEWS VIEW_CHECK_SETUP="$setup" VIEW_CHECK_BLOCK="$block" VIEW_CHECK_OUT="$out" \
            VIEW_CHECK_NETLIST="$netlist" VIEW_CHECK_SPEF="$spef" VIEW_CHECK_FLOP="$flop" \
            VIEW_CHECK_CLOCK_SLEW="$clock_slew" TMPDIR=/tmp "$@" \
            timeout "$time_limit" sta -no_splash -exit -threads 1 "$here/$script" >"$log" 2>&1
        status=$?
        if [ $status -eq 124 ]; then
            echo "VIEW CHECK FAIL: $block: $(basename "$log" .log) gave no result within $time_limit s" >>"$log"
        elif [ $status -ne 0 ] && ! grep -q "^VIEW CHECK FAIL" "$log"; then
            echo "VIEW CHECK FAIL: $block: $(basename "$log" .log) stopped with status $status" >>"$log"
        fi
        exit $status
    ) &
}

# Keep two sessions running at a time. A session's failure is read from its log, which says why.
throttle() {
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        wait -n
    done
}
failed_in() {
    grep -l "^VIEW CHECK FAIL" "$@" 2>/dev/null | wc -l
}

# Build the harness and its constraints for each mode at the typical corner, where the port clocks
# and the constraints do not depend on the corner
echo "view check: $block, modes $modes, corners $corners, at most $limit ps optimistic"
for mode in $modes; do
    sdc_name="sdc_$mode"
    throttle
    echo "view check: harness of $block in mode $mode, log in $out/${mode}_constraints.log"
    run_session constraints.tcl "$out/${mode}_constraints.log" VIEW_CHECK_MODE=$mode VIEW_CHECK_CORNER=TT \
        VIEW_CHECK_SDC="${!sdc_name}" VIEW_CHECK_LIBERTY="$(corner_liberty TT)"
done
wait
for mode in $modes; do
    grep -h "^view check\|^VIEW CHECK FAIL" "$out/${mode}_constraints.log"
done
[ "$(failed_in "$out"/*_constraints.log)" -eq 0 ] || fail "the harness was not written, see above"
for mode in $modes; do
    python3 "$here/harness_spef.py" --spef "$spef" --ports "$out/${mode}_ports.tsv" \
        --out "$out/${mode}_harness.spef" || fail "the harness's parasitics were not written"
done

# Time the harness on the netlist and on the model, one corner to a session
for mode in $modes; do
    for corner in $corners; do
        for view in flat model; do
            throttle
            log="$out/${mode}_${corner}_$view.log"
            echo "view check: $view session $mode $corner started, log in $log"
            run_session session.tcl "$log" VIEW_CHECK_MODE=$mode VIEW_CHECK_CORNER=$corner VIEW_CHECK_VIEW=$view \
                VIEW_CHECK_MODEL="$models/${block}_$corner.lib" VIEW_CHECK_LIBERTY="$(corner_liberty $corner)"
        done
    done
done
wait
for mode in $modes; do
    for corner in $corners; do
        for view in flat model; do
            grep -h "^view check: $block\|^view check: session\|^VIEW CHECK FAIL" "$out/${mode}_${corner}_$view.log"
        done
    done
done

# Compare port by port, even after a failed session, so that every miss is listed
python3 "$here/compare.py" --block "$block" --out "$out" --modes "$modes" --corners "$corners" --limit "$limit" \
    --inputs "$netlist" "$spef" "$models" "$sdc_func" "$sdc_shift"
status=$?
failed=$(failed_in "$out"/*_flat.log "$out"/*_model.log)
[ "$failed" -eq 0 ] || { echo "VIEW CHECK FAIL: $block: $failed sessions did not finish, see above"; status=1; }
echo "view check: done in $(( $(date +%s) - start_time )) s"
exit $status
