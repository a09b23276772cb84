#!/usr/bin/env bash
# Damaged copy of the hand-off
set -euo pipefail

good=$(realpath "${1:?usage: handoff_bad.sh HANDOFF_DIR BAD_DIR}")
bad=${2:?usage: handoff_bad.sh HANDOFF_DIR BAD_DIR}
rm -rf "$bad"
mkdir -p "$bad"

# Link every listed file, so that only the damaged ones differ
cp "$good/manifest.tsv" "$bad/manifest.tsv"
for name in $(grep -v '^#' "$good/manifest.tsv" | tail -n +2 | cut -f1); do
    mkdir -p "$bad/$(dirname "$name")"
    ln -s "$good/$name" "$bad/$name"
done

# Cut the top's TT model in half
model=mir_top/mir_top_TT.lib
rm "$bad/$model"
head -c $(( $(stat -c %s "$good/$model") / 2 )) "$good/$model" > "$bad/$model"
echo "handoff bad: $model cut to $(stat -c %s "$bad/$model") of $(stat -c %s "$good/$model") bytes"

# Give one slice copy of the top netlist a master that no view defines
rm "$bad/mir_top/mir_top.v"
sed 's/^\( *\)mir_slice u_slice2 /\1mir_slice_lost u_slice2 /' "$good/mir_top/mir_top.v" > "$bad/mir_top/mir_top.v"
grep -q "^ *mir_slice_lost u_slice2 " "$bad/mir_top/mir_top.v" || { echo "handoff bad: no u_slice2 in the top netlist"; exit 1; }
echo "handoff bad: mir_top/mir_top.v instantiates u_slice2 as mir_slice_lost"

# Leave out the slice's FF model
rm "$bad/mir_slice/mir_slice_FF.lib"
echo "handoff bad: mir_slice/mir_slice_FF.lib left out"
