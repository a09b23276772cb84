#!/usr/bin/env bash
# Standard-cell power of the full, partial and idle runs
set -uo pipefail

usage="usage: run.sh simulate OUT SLICE_DB_OR_NETLIST TOP_NETLIST
       run.sh analyse OUT ACTIVITY_DIR SLICE_DB_OR_NETLIST SLICE_SPEF TOP_NETLIST TOP_SPEF"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
# The bench and its model come from the checkout, or from the patched tree in BENCH_SOURCE
bench=$(realpath -m "${BENCH_SOURCE:-$root}")
step=${1:?$usage}
out=${2:?$usage}
shift 2
runs=(full partial idle)
scope=mir_tb/dut
period_ns=1.176
sim_limit=${POWER_SIM_LIMIT:-2400}
sta_limit=${POWER_STA_LIMIT:-1200}
jobs=${POWER_JOBS:-3}
idle_limit=0.15
partial_limit=0.40
coverage_limit=0.95
unextracted_limit=0.01

fail() {
    echo "POWER FAIL: $*"
    exit 1
}

need_file() {
    [ -f "$1" ] || fail "$1 does not exist"
}

for tool in openroad verilator yosys sta python3 timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

# Open each run's window at one of the bench's notes, and close it at another or at the end of the run
window_start() {
    case $1 in
        full) echo "one trigger every 40 cycles" ;;
        partial) echo "a trigger every 40 cycles in slice 0" ;;
        idle) echo "idle" ;;
    esac
}

window_end() {
    case $1 in
        full) echo "burst of twelve triggers" ;;
        partial) echo "" ;;
        idle) echo "one trigger after the idle time" ;;
    esac
}

# Set slice to the slice's netlist, written from its database when one is given
slice_netlist() {
    local input=$1
    need_file "$input"
    case "$input" in
        *.odb)
            slice="$out/mir_slice.v"
            local source
            source="$(readlink -f "$input") $(stat -c %Y "$input")"
            if [ ! -f "$slice" ] || [ "$(cat "$slice.source" 2>/dev/null)" != "$source" ]; then
                echo "power: writing $slice from $input ($(date -r "$input" '+%F %T'))"
                if ! POWER_DB="$input" POWER_NETLIST="$slice" openroad -no_splash -exit -threads 1 \
                        "$here/write_netlist.tcl" >"$slice.log" 2>&1; then
                    tail -n 20 "$slice.log"
                    rm -f "$slice"
                    fail "OpenROAD could not write $slice"
                fi
                echo "$source" >"$slice.source"
            fi
            ;;
        *.v) slice=$input ;;
        *) fail "$input is neither a database nor a netlist" ;;
    esac
}

simulate() {
    local slice_input=${1:?$usage}
    local top_netlist=${2:?$usage}
    need_file "$top_netlist"
    slice_netlist "$slice_input"
    local kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
    local sim="$out/sim"
    mkdir -p "$sim"

    # Leave out the fill, decap and tap cells, which have no signal pins
    echo "power: simulation netlists from $slice and $top_netlist"
    local physical='^\s*(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$'
    grep -Ev "$physical" "$slice" >"$sim/mir_slice.v"
    grep -Ev "$physical" "$top_netlist" >"$sim/mir_top.v"
    echo "power: $(grep -cE "$physical" "$slice") physical cells left out of the slice, $(grep -cE "$physical" "$top_netlist") of the top"

    # Write cell models from the TT Liberty's functions, and a clock gate model for each ICG cell, which
    # read_liberty leaves out
    rm -rf "$sim/lib"
    mkdir -p "$sim/lib"
    local script="$sim/cells.ys"
    : >"$script"
    for vt in L SL; do
        for group in AO INVBUF OA SEQ SIMPLE; do
            local file
            file=$(ls "$kit"/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2* 2>/dev/null | sort | head -n 1)
            [ -n "$file" ] || fail "no $group ${vt}VT TT Liberty in $kit"
            local copy="$sim/lib/$(basename "$file" .gz)"
            case "$file" in
                *.gz) gzip -dc "$file" >"$copy" ;;
                *) cp "$file" "$copy" ;;
            esac
            echo "read_liberty -ignore_miss_func -ignore_miss_dir $copy" >>"$script"
        done
    done
    echo "write_verilog -noattr $sim/cells.v" >>"$script"
    TMPDIR=/tmp yosys -q -s "$script" >"$sim/cells.log" 2>&1 || { tail -n 20 "$sim/cells.log"; fail "yosys could not write the cell models"; }
    : >"$sim/clock_gates.v"
    for name in $(awk '/cell ?\(/ {name = $0; sub(/.*cell ?\(/, "", name); sub(/\).*/, "", name)}
                       /clock_gating_integrated_cell/ {print name}' "$sim"/lib/*SEQ*.lib); do
        sed "s/CELL_NAME/$name/" "$here/clock_gate.v" >>"$sim/clock_gates.v"
    done
    echo "power: $(grep -c '^module' "$sim/cells.v") cell models and $(grep -c '^module' "$sim/clock_gates.v") clock gates"
    # Stop on a cell without a model
    local missing
    missing=$(comm -23 <(cat "$sim/mir_slice.v" "$sim/mir_top.v" | grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' | tr -d ' ' | sort -u) \
        <(grep -ohE '^module [A-Za-z0-9_]+' "$sim/cells.v" "$sim/clock_gates.v" | cut -d' ' -f2 | sort -u) | tr '\n' ' ')
    [ -z "$missing" ] || fail "no model for $missing"

    # Build the netlist model with SAIF tracing, then the bench around it. The bench itself is built
    # without tracing, because Verilator 5.046 stops with an internal error when it traces this bench.
    # Names that begin with an underscore are traced too, because most of the netlists' cells have one.
    local verilator_include
    verilator_include=$(verilator --getenv VERILATOR_ROOT)/include
    local dut_sources=("$sim/mir_top.v" "$sim/mir_slice.v" "$sim/cells.v" "$sim/clock_gates.v" macros/*.v)
    local stamp
    stamp=$(cat "${dut_sources[@]}" | sha1sum | cut -d' ' -f1)
    if [ "$(cat "$sim/dut.stamp" 2>/dev/null)" != "$stamp" ]; then
        rm -rf "$sim/dut" "$sim/bench" "$sim/dut.stamp"
        echo "power: verilating the netlists, log in $sim/dut.log"
        local start=$SECONDS
        verilator --cc --trace-saif --trace-underscore -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
            --timescale 1ns/1ps --top-module mir_top --prefix Vpower_dut --output-split 20000 \
            -Mdir "$sim/dut" "${dut_sources[@]}" >"$sim/dut.log" 2>&1 \
            || { tail -n 30 "$sim/dut.log"; fail "Verilator could not read the netlists"; }
        echo "power: compiling the netlist model ($((SECONDS - start)) s so far)"
        make -s -C "$sim/dut" -f Vpower_dut.mk -j "$jobs" Vpower_dut__ALL.a >>"$sim/dut.log" 2>&1 \
            || { tail -n 30 "$sim/dut.log"; fail "the netlist model did not compile"; }
        echo "$stamp" >"$sim/dut.stamp"
        echo "power: netlist model built in $((SECONDS - start)) s"
    fi
    if [ ! -x "$sim/bench/power_bench" ] || [ "$sim/dut.stamp" -nt "$sim/bench/power_bench" ] \
            || [ -n "$(find "$bench/tb" "$bench/model" "$here"/power_{dut.sv,window.sv,main.cpp} -newer "$sim/bench/power_bench" 2>/dev/null)" ]; then
        echo "power: building the bench from $bench, log in $sim/bench.log"
        rm -rf "$sim/bench"
        verilator --cc --exe --build --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
            --timescale 1ns/1ps --prefix Vpower_bench -I"$bench/tb" -I"$bench/model" -Mdir "$sim/bench" -o power_bench \
            "$bench/tb/mir_tb.sv" "$here/power_dut.sv" "$here/power_window.sv" "$here/power_main.cpp" \
            "$verilator_include/verilated_saif_c.cpp" -CFLAGS "-I$sim/dut" \
            -LDFLAGS "$sim/dut/Vpower_dut__ALL.a" >"$sim/bench.log" 2>&1 \
            || { tail -n 30 "$sim/bench.log"; fail "the bench did not build"; }
    fi

    # Find each window's event times in a run of the RTL bench, which is cycle for cycle the same
    local rtl_bench=${POWER_RTL_BENCH:-build/tb/obj/Vmir_tb}
    need_file "$rtl_bench"
    declare -A from to
    : >"$out/windows.txt"
    for run in "${runs[@]}"; do
        "$rtl_bench" +test=$run +period_ns=$period_ns >"$sim/$run.rtl.log" 2>&1
        grep -qx "BENCH PASS" "$sim/$run.rtl.log" || fail "$run: the RTL bench did not pass, see $sim/$run.rtl.log"
        local begin_note end_note
        begin_note=$(window_start $run)
        end_note=$(window_end $run)
        from[$run]=$(sed -nE "s/^\[$run event time (-?[0-9]+)\] $begin_note\$/\1/p" "$sim/$run.rtl.log" | head -n 1)
        [ -n "${from[$run]}" ] || fail "$run: the bench printed no note '$begin_note'"
        to[$run]=-1
        local window="$run: from event time ${from[$run]} ('$begin_note') to the end of the run"
        if [ -n "$end_note" ]; then
            to[$run]=$(sed -nE "s/^\[$run event time (-?[0-9]+)\] $end_note\$/\1/p" "$sim/$run.rtl.log" | head -n 1)
            [ -n "${to[$run]}" ] || fail "$run: the bench printed no note '$end_note'"
            window="$run: from event time ${from[$run]} ('$begin_note') to ${to[$run]} ('$end_note')"
        fi
        echo "$window" >>"$out/windows.txt"
        echo "power: window of $window"
    done

    # Run the gate-level bench, one thread per run
    echo "power: running ${runs[*]} on the netlists, at most $sim_limit s each"
    local start=$SECONDS
    local pids=()
    for run in "${runs[@]}"; do
        rm -f "$sim/$run.start.saif" "$sim/$run.window.saif"
        timeout "$sim_limit" "$sim/bench/power_bench" +test=$run +period_ns=$period_ns \
            +power_from=${from[$run]} +power_to=${to[$run]} \
            +power_start="$sim/$run.start.saif" +power_saif="$sim/$run.window.saif" >"$sim/$run.log" 2>&1 &
        pids+=($!)
    done
    local status=0
    for index in "${!runs[@]}"; do
        wait "${pids[$index]}"
        local code=$?
        local run=${runs[$index]}
        if [ $code -eq 124 ]; then
            echo "POWER FAIL: $run: no end within $sim_limit s"
            status=1
        elif [ $code -ne 0 ]; then
            tail -n 5 "$sim/$run.log"
            echo "POWER FAIL: $run: the gate-level bench exited with $code"
            status=1
        fi
    done
    [ $status -eq 0 ] || exit 1
    echo "power: the runs ended after $((SECONDS - start)) s"

    # Check each run and write its window's activity
    for run in "${runs[@]}"; do
        local log="$sim/$run.log"
        sed '/^- .*Verilog \$finish/,$d' "$log" | tail -n 1 | grep -qx "BENCH PASS" \
            || fail "$run: the gate-level bench did not pass, see $log"
        grep '^POWER window' "$log" | sed "s/^/power: $run: /"
        if ! diff <(grep -E "^\[$run event time" "$sim/$run.rtl.log") <(grep -E "^\[$run event time" "$log") >/dev/null; then
            fail "$run: the gate-level bench's notes differ from the RTL bench's, so the window is not where it was found"
        fi
        python3 "$here/saif_window.py" "$sim/$run.start.saif" "$sim/$run.window.saif" "$out/$run.saif" \
            --rename mir_top dut || exit 1
        rm -f "$sim/$run.start.saif" "$sim/$run.window.saif"
    done
    echo "power: activity in $out/{$(IFS=,; echo "${runs[*]}")}.saif, read it with read_saif -scope $scope"
}

analyse() {
    local activity=${1:?$usage}
    local slice_input=${2:?$usage}
    local slice_spef=${3:?$usage}
    local top_netlist=${4:?$usage}
    local top_spef=${5:?$usage}
    slice_netlist "$slice_input"
    for file in "$slice_spef" "$top_netlist" "$top_spef"; do need_file "$file"; done
    for run in "${runs[@]}"; do need_file "$activity/$run.saif"; done

    # Report each run's power in a session of its own
    echo "power: OpenSTA on each run, at most $sta_limit s each, logs in $out"
    local pids=()
    for run in "${runs[@]}"; do
        POWER_RUN=$run POWER_SLICE_NETLIST=$slice POWER_SLICE_SPEF=$slice_spef \
            POWER_TOP_NETLIST=$top_netlist POWER_TOP_SPEF=$top_spef POWER_SAIF=$activity/$run.saif \
            POWER_SCOPE=$scope POWER_SDC=constraints/mir_top_func.sdc \
            timeout "$sta_limit" sta -no_splash -threads 1 -exit "$here/power.tcl" >"$out/$run.power.log" 2>&1 &
        pids+=($!)
    done
    local status=0
    for index in "${!runs[@]}"; do
        wait "${pids[$index]}"
        local code=$?
        local run=${runs[$index]}
        if [ $code -eq 124 ]; then
            echo "POWER FAIL: $run: OpenSTA gave no report within $sta_limit s"
            status=1
        elif [ $code -ne 0 ] || grep -q "^POWER FAIL" "$out/$run.power.log"; then
            grep -E "^(POWER FAIL|Error)" "$out/$run.power.log" || tail -n 5 "$out/$run.power.log"
            echo "POWER FAIL: $run: OpenSTA stopped, see $out/$run.power.log"
            status=1
        fi
    done
    [ $status -eq 0 ] || exit 1

    # Summarise and hold the ratios to their limits
    python3 "$here/summary.py" --out "$out" --activity "$activity" --scope "$scope" \
        --limit idle "$idle_limit" --limit partial "$partial_limit" --coverage "$coverage_limit" \
        --unextracted "$unextracted_limit" "${runs[@]}"
}

case $step in
    simulate) simulate "$@" ;;
    analyse) analyse "$@" ;;
    *) echo "$usage"; exit 1 ;;
esac
