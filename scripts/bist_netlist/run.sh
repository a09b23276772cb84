#!/usr/bin/env bash
# Memory BIST on the routed engine
set -uo pipefail

usage="usage: run.sh OUT_DIR TOP_NETLIST SLICE_NETLIST MACRO_MODEL..."
out=${1:?$usage}
top_netlist=${2:?$usage}
slice_netlist=${3:?$usage}
shift 3
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
macro_models=("$@")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
# The bench and its model come from the checkout, or from the patched tree in BENCH_SOURCE
bench=$(realpath -m "${BENCH_SOURCE:-$root}")
jobs=${BIST_NETLIST_JOBS:-4}
build_limit=${BIST_NETLIST_BUILD_LIMIT:-1800}
run_limit=${BIST_NETLIST_RUN_LIMIT:-600}
period=${BIST_NETLIST_PERIOD:-1.176}
seed=${BIST_NETLIST_SEED:-1}

fail() {
    echo "BIST NETLIST FAIL: $1"
    exit 1
}

# Check the tools and inputs
for tool in verilator sed timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
kit_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
for input in "$top_netlist" "$slice_netlist" "${macro_models[@]}"; do
    [ -f "$input" ] || fail "$input does not exist"
done
# Take the flops and clock gates from scripts/netlist_cells.v, since Verilator gives the kit's flops
# blocking updates (scripts/enables_netlist/run.sh)
kit_files=("$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$kit_models/empty.v" "$root/scripts/netlist_cells.v")
for file in "${kit_files[@]}"; do
    [ -f "$file" ] || fail "no cell model file $file"
done
grep -q "^module mir_top\b" "$top_netlist" || fail "$top_netlist has no module mir_top"
grep -q "^module mir_slice\b" "$slice_netlist" || fail "$slice_netlist has no module mir_slice"
mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.v "$out"/*.log

# Count the slices and macros of the engine
count() {
    grep -cE "^\s*$1\s" "$2"
}
slices=$(count mir_slice "$top_netlist")
rings=$(count fakeram_256x128 "$top_netlist")
fifos=$(count fakeregfile_128x64 "$top_netlist")
banks=$(count fakeregfile_64x64 "$slice_netlist")
macros=$((rings + fifos + slices * banks))
echo "bist netlist: top $top_netlist ($(date -r "$top_netlist" '+%F %T'))"
echo "bist netlist: slice $slice_netlist ($(date -r "$slice_netlist" '+%F %T'))"
echo "bist netlist: $slices slices with $banks banks each, $fifos FIFO and $rings ring banks in the top, $macros macros"
[ "$slices" -eq 4 ] && [ "$rings" -eq 2 ] && [ "$fifos" -eq 1 ] && [ "$banks" -eq 2 ] \
    || fail "expected 4 slices with 2 banks each, 1 FIFO and 2 ring banks"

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
    echo "bist netlist: $(grep -cE '^\s*[A-Za-z0-9_]+_ASAP7_75t_R\s' "$mapped") cells in $mapped"
    mapped_netlists+=("$mapped")
done
echo "bist netlist: macro models ${macro_models[*]}"
echo "bist netlist: bench and model from $bench"

# Build the bench around the netlists
# Every state element starts from a random value, so that only the resets make the run pass.
echo "bist netlist: building with $jobs jobs, log in $out/build.log"
build_start=$(date +%s)
timeout "$build_limit" verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module mir_tb \
    -I"$bench/tb" -I"$bench/model" -Mdir "$out/obj" \
    "${mapped_netlists[@]}" "${kit_files[@]}" "${macro_models[@]}" "$bench"/tb/*.sv \
    > "$out/build.log" 2>&1
status=$?
build_time=$(($(date +%s) - build_start))
if [ "$status" -eq 124 ]; then
    fail "the build did not end within $build_limit s"
elif [ "$status" -ne 0 ] || [ ! -x "$out/obj/Vmir_tb" ]; then
    grep -E "^%Error" "$out/build.log" | head -n 20
    fail "Verilator could not build the bench, see $out/build.log"
fi
echo "bist netlist: built in $build_time s"

# Run the BIST test
echo "bist netlist: running +test=bist, log in $out/bist.log"
run_start=$(date +%s)
(cd "$root" && timeout "$run_limit" "$out/obj/Vmir_tb" +test=bist +period_ns="$period" \
    +verilator+rand+reset+2 +verilator+seed+"$seed") > "$out/bist.log" 2>&1
status=$?
run_time=$(($(date +%s) - run_start))
echo "bist netlist: ran in $run_time s"
grep -E "BIST|^BENCH " "$out/bist.log"
[ "$status" -ne 124 ] || fail "no verdict within $run_limit s"

# Judge the run
# A slice passes only when STATUS shows BIST done with neither bank failed, and the top only when
# BIST_STATUS reads exactly done, since the bench fails any other value before it prints the note.
last=$(sed '/^- .*Verilog \$finish/,$d' "$out/bist.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "the bench did not end with BENCH PASS"
grep -q "^BENCH FAIL" "$out/bist.log" && fail "the bench printed BENCH FAIL"
[ "$status" -eq 0 ] || fail "the bench exited with status $status"
for slice in 0 1 2 3; do
    grep -qE "\] slice $slice BIST passed$" "$out/bist.log" || fail "no BIST pass for slice $slice"
done
grep -qE "\] top BIST passed$" "$out/bist.log" || fail "no BIST pass for the top"
echo "BIST NETLIST PASS: $macros macros, both banks of slices 0 to 3 and the top's FIFO and ring banks"
