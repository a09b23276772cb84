#!/usr/bin/env bash
# Bench runs and macro enable counts on the routed engine
set -uo pipefail

usage="usage: run.sh OUT_DIR TEST TOP_NETLIST SLICE_NETLIST MACRO_MODEL..."
out=${1:?$usage}
test_name=${2:?$usage}
top_netlist=${3:?$usage}
slice_netlist=${4:?$usage}
shift 4
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
macro_models=("$@")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
# The bench and its model come from the checkout, or from the patched tree in BENCH_SOURCE
bench=$(realpath -m "${BENCH_SOURCE:-$root}")
jobs=${ENABLES_NETLIST_JOBS:-2}
build_limit=${ENABLES_NETLIST_BUILD_LIMIT:-1800}
run_limit=${ENABLES_NETLIST_RUN_LIMIT:-900}
period=${ENABLES_NETLIST_PERIOD:-1.176}
seed=${ENABLES_NETLIST_SEED:-1}

# Count the enables in the partial and idle runs, and judge the others by the bench alone
case $test_name in
    partial) figure=partial_idle_slice_enables ;;
    idle) figure=idle_macro_enables ;;
    *) figure="" ;;
esac
verdict=${figure:+ENABLES NETLIST}
verdict=${verdict:-NETLIST RUN}

fail() {
    echo "$verdict FAIL: $test_name: $1"
    exit 1
}

# Check the tools and inputs
for tool in verilator sed timeout flock; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
kit_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
for input in "$top_netlist" "$slice_netlist" "${macro_models[@]}"; do
    [ -f "$input" ] || fail "$input does not exist"
done
# Take the gates from the kit and the flops and clock gates from scripts/netlist_cells.v. Verilator
# turns the kit's table-based flops into blocking assignments, so a macro that reads later in the same
# edge sees its address flops' new value (the trigger FIFO read one word ahead in the full run).
kit_files=("$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$kit_models/empty.v" "$root/scripts/netlist_cells.v")
for file in "${kit_files[@]}"; do
    [ -f "$file" ] || fail "no cell model file $file"
done
grep -q "^module mir_top\b" "$top_netlist" || fail "$top_netlist has no module mir_top"
grep -q "^module mir_slice\b" "$slice_netlist" || fail "$slice_netlist has no module mir_slice"
bench_files=("$bench"/tb/watch/*.sv "$bench"/tb/*.sv)
mkdir -p "$out"
echo "enables netlist: top $top_netlist ($(date -r "$top_netlist" '+%F %T'))"
echo "enables netlist: slice $slice_netlist ($(date -r "$slice_netlist" '+%F %T'))"
echo "enables netlist: bench and model from $bench"

# Build the bench once for both runs
# The lock keeps the partial and idle runs of a parallel make from building into one folder together.
# A build is reused only while every input keeps its size and time.
exec 9>"$out/build.lock"
flock 9
inputs=$(stat -c '%n %s %Y' "$top_netlist" "$slice_netlist" "${macro_models[@]}" "${kit_files[@]}" \
    "${bench_files[@]}" "$bench"/tb/*.svh "$bench"/model/*.sv)
if [ -x "$out/obj/Vmir_tb" ] && [ "$(cat "$out/inputs.txt" 2>/dev/null)" = "$inputs" ]; then
    echo "enables netlist: bench of $(date -r "$out/obj/Vmir_tb" '+%F %T') is up to date"
else
    rm -rf "$out/obj" "$out"/*.v "$out/inputs.txt"

    # Map the LVT and SLVT cells onto the kit's RVT models
    # The kit has Verilog models for RVT alone, and the three flavours differ only in threshold. Fill,
    # decap and tap cells have no pins and are dropped.
    mapped_netlists=()
    for netlist in "$top_netlist" "$slice_netlist"; do
        mapped="$out/$(basename "$netlist")"
        sed -E -e '/^\s*(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_S?L\s+\S+\s*\(\);$/d' \
            -e 's/^(\s*[A-Za-z0-9_]+)_ASAP7_75t_S?L(\s)/\1_ASAP7_75t_R\2/' "$netlist" > "$mapped"
        left=$(grep -cE "^\s*[A-Za-z0-9_]+_ASAP7_75t_S?L\s" "$mapped")
        [ "$left" -eq 0 ] || fail "$left cells of $netlist were not mapped"
        echo "enables netlist: $(grep -cE '^\s*[A-Za-z0-9_]+_ASAP7_75t_R\s' "$mapped") cells in $mapped"
        mapped_netlists+=("$mapped")
    done
    echo "enables netlist: macro models ${macro_models[*]}"

    # Build the bench around the netlists, with the enable watches bound to the macros
    # Every state element starts from a random value, so that only the resets make the run pass.
    echo "enables netlist: building with $jobs jobs, log in $out/build.log"
    build_start=$(date +%s)
    timeout "$build_limit" verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module mir_tb -DMIR_ENABLE_WATCH \
        -I"$bench/tb" -I"$bench/model" -Mdir "$out/obj" \
        "${mapped_netlists[@]}" "${kit_files[@]}" "${macro_models[@]}" "${bench_files[@]}" \
        > "$out/build.log" 2>&1
    status=$?
    if [ "$status" -eq 124 ]; then
        fail "the build did not end within $build_limit s"
    elif [ "$status" -ne 0 ] || [ ! -x "$out/obj/Vmir_tb" ]; then
        grep -E "^%Error" "$out/build.log" | head -n 20
        fail "Verilator could not build the bench, see $out/build.log"
    fi
    echo "$inputs" > "$out/inputs.txt"
    echo "enables netlist: built in $(($(date +%s) - build_start)) s"
fi
flock -u 9

# Run the test
log=$out/$test_name.log
echo "enables netlist: running +test=$test_name, log in $log"
run_start=$(date +%s)
(cd "$root" && timeout "$run_limit" "$out/obj/Vmir_tb" +test="$test_name" +period_ns="$period" \
    +verilator+rand+reset+2 +verilator+seed+"$seed") > "$log" 2>&1
status=$?
echo "enables netlist: ran in $(($(date +%s) - run_start)) s"
grep -E "^(FIGURE|BENCH|ENABLES?) " "$log"
[ "$status" -ne 124 ] || fail "no verdict within $run_limit s"

# Judge the run
last=$(sed '/^- .*Verilog \$finish/,$d' "$log" | tail -n 1)
if [ -z "$figure" ]; then
    [ "$last" = "BENCH PASS" ] || fail "the bench did not end with BENCH PASS"
    [ "$status" -eq 0 ] || fail "the bench exited with status $status"
    echo "NETLIST RUN PASS: $test_name"
    exit 0
fi

# The bench counts the enables itself and fails on any. A count is taken only from its own lines, so a
# build without the watches or a run that ends early can't pass.
grep -q "^ENABLES not counted" "$log" && fail "the bench bound no enable watch"
grep -q "^ENABLES window: " "$log" || fail "no ENABLES window line"
count=$(sed -nE "s/^FIGURE $figure ([0-9]+)$/\1/p" "$log")
[ -n "$count" ] || fail "no FIGURE $figure line"
grep -q "^ENABLES FAIL" "$log" && fail "the bench printed ENABLES FAIL"
[ "$last" = "BENCH PASS" ] || fail "the bench did not end with BENCH PASS"
[ "$status" -eq 0 ] || fail "the bench exited with status $status"
[ "$count" -eq 0 ] || fail "$count macro enables counted"
echo "ENABLES NETLIST PASS: $test_name, $count macro enables in the counted window ($figure)"
