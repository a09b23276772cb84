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

# Rename the slice's top cell
rm "$bad/mir_slice/mir_slice.gds"
"${PYTHON_EXE:?PYTHON_EXE is not set}" - "$good/mir_slice/mir_slice.gds" "$bad/mir_slice/mir_slice.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cell().name = "mir_slice_renamed"
layout.write(sys.argv[2])
PYTHON
echo "handoff bad: mir_slice/mir_slice.gds with its top cell renamed to mir_slice_renamed"

# Draw a box on a layer outside the kit, beyond the top's outline
kit_layers=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/KLayout/asap7.lyp
! grep -q "<source>255/0@" "$kit_layers" || { echo "handoff bad: layer 255/0 is in $kit_layers"; exit 1; }
rm "$bad/mir_top/mir_top.gds"
"$PYTHON_EXE" - "$good/mir_top/mir_top.gds" "$bad/mir_top/mir_top.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.bbox()
side = round(1.0 / layout.dbu)
top.shapes(layout.layer(255, 0)).insert(db.Box(box.right, box.top, box.right + side, box.top + side))
layout.write(sys.argv[2])
PYTHON
echo "handoff bad: mir_top/mir_top.gds with a 1 um box on layer 255/0 beyond its upper right corner"

# Remove the first net section of the slice's SPEF that holds a driver and a load
rm "$bad/mir_slice/mir_slice.spef"
awk '
    /^\*D_NET / { held = 1; section = ""; driver = 0; load = 0; name = $2 }
    held {
        section = section $0 "\n"
        if ($1 ~ /^\*[IP]$/ && NF >= 3) {
            if (($1 == "*I" && $3 == "O") || ($1 == "*P" && $3 == "I")) driver = 1
            if (($1 == "*I" && $3 == "I") || ($1 == "*P" && $3 == "O")) load = 1
        }
        if ($1 == "*END") {
            held = 0
            if (!removed && driver && load) { removed = 1; print name > "/dev/stderr"; next }
            printf "%s", section
        }
        next
    }
    { print }
    END { if (!removed) exit 1 }
' "$good/mir_slice/mir_slice.spef" > "$bad/mir_slice/mir_slice.spef" 2> "$bad/removed_net.txt" \
    || { echo "handoff bad: no net with a driver and a load in mir_slice/mir_slice.spef"; exit 1; }
removed=$(cat "$bad/removed_net.txt")
named=$(grep -m1 -F "$removed " "$good/mir_slice/mir_slice.spef" | awk '$1 == "'"$removed"'" { print $2 }')
echo "handoff bad: net $removed (${named:-not in the name map}) removed from mir_slice/mir_slice.spef"

# Name a port that the slice does not have
rm "$bad/mir_slice/mir_slice_shift.sdc"
cp "$good/mir_slice/mir_slice_shift.sdc" "$bad/mir_slice/mir_slice_shift.sdc"
echo 'set_input_delay 0 -clock core_clk [get_ports scan_lost]' >> "$bad/mir_slice/mir_slice_shift.sdc"
echo "handoff bad: mir_slice/mir_slice_shift.sdc sets an input delay on the port scan_lost"
