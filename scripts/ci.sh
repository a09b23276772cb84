#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step and count its verdict
step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# Check that the tools are installed
step tools bash -c 'for tool in signoff yosys openroad verilator iverilog klayout make; do command -v $tool >/dev/null || { echo "missing: $tool"; exit 1; }; done'

# Compare the locked limits
step lock signoff lock

# Run the testbench, its coverage and its mutants at both levels
step signoff_slice signoff run signoff/mir_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/signoff_slice"
step signoff_top signoff run signoff/mir_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/signoff_top"

# Apply ECO 1's patches to a copy of the sources, and run the slice's bench, coverage and mutants on it
step eco1_source make eco1-source
step signoff_slice_eco1 signoff run signoff/mir_slice_eco1.toml --only lock,design,bench,coverage,mutants -j 8 \
    --out "$out/signoff_slice_eco1"

# Run every bench run on the patched copy, the macro enable counts among them, and the four-state run
step eco1_rtl make TB_JOBS=8 eco1-sim eco1-fourstate

# The same for ECO 2's copy, and its BIST runs failing on release 1.3's RTL
step eco2_source make eco2-source
step signoff_top_eco2 signoff run signoff/mir_top_eco2.toml --only lock,design,bench,coverage,mutants -j 8 \
    --out "$out/signoff_top_eco2"
step eco2_rtl make TB_JOBS=8 eco2-sim eco2-sim-bad eco2-sim-fault-bad eco2-fourstate

# Count the macro enables of the idle slices and of the idle engine, and show the count failing
step memory_enables make TB_JOBS=8 sim-partial sim-idle enables-bad

# Run the bench runs that sign-off's list of twelve leaves out, and show the count of core-side
# starts failing on a register side that takes a request too early
step reset_runs make TB_JOBS=8 sim-core_reset_copy sim-reg_reset_access reg-reset-bad


# Take the slice through global placement
step slice_place make slice-ci

# Check the constraints and taps before routing
step early_slice make slice-early
step early_top make top-early

# Hold the placed slice to the floorplan and scan targets
step floorplan_slice make check-floorplan

# Run the own checks that need no routed layout, and show each failing on its bad input
step fourstate make fourstate fourstate-bad
step scan_shift make scan-shift scan-shift-bad
step cell_share make cell-share-ci cell-share-bad

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
