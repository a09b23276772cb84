#!/bin/bash
# Router check probe
#
# Usage: scripts/route_probe/route_probe.sh GLOBAL_ROUTED_ODB OUT_DIR [LAYERS] [THREADS] [CLOCK_LAYERS]
# Routes a globally routed database, runs the router's own checker in the routing session and again on
# the written database read back, and compares the marker lists by type, layer and box
# (runs/mir_slice_eco.rst). Exits 1 when a session fails or a list is missing or unparsed.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
export PROBE_DB=$(realpath "$1") PROBE_DIR=$2 PROBE_LAYERS=${3:-M2-M7} PROBE_THREADS=${4:-4} PROBE_CLOCK_LAYERS=${5:-${3:-M2-M7}}
mkdir -p "$PROBE_DIR"
rm -f "$PROBE_DIR"/*.rpt "$PROBE_DIR"/routed.odb

# Route and check, then check read back
echo "Routing $PROBE_DB on $PROBE_LAYERS with $PROBE_THREADS threads"
openroad -no_splash -exit "$here/route_then_check.tcl" > "$PROBE_DIR/route.log" 2>&1
grep '^PROBE' "$PROBE_DIR/route.log"
openroad -no_splash -exit "$here/route_readback.tcl" > "$PROBE_DIR/read_back.log" 2>&1
grep '^PROBE' "$PROBE_DIR/read_back.log"

# Compare the lists
python3 - "$PROBE_DIR" <<'PY'
import collections, pathlib, re, sys
folder = pathlib.Path(sys.argv[1])
def markers(name):
    text = (folder / name).read_text()
    found = re.findall(r'violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = (.+) on Layer (\S+)', text)
    if len(found) != text.count('violation type:'):
        sys.exit(f'{name}: {text.count("violation type:")} markers, {len(found)} parsed')
    return found
route = markers('route_drc.rpt')
in_session = markers('in_session_drc.rpt')
read_back = markers('read_back_drc.rpt')
print(f'Markers: router final list {len(route)}, check in session {len(in_session)}, check read back {len(read_back)}')
same = collections.Counter(in_session) == collections.Counter(read_back)
print(f'Check in session and read back: {"same list" if same else "different lists"}')
single = sum(1 for marker in in_session if len(marker[1].split()) == 1)
print(f'Check in session: {single} of {len(in_session)} markers name one net or object')
for (kind, layer), number in sorted(collections.Counter((m[0], m[3]) for m in in_session).items()):
    print(f'  {number:6d} {kind} on {layer}')
PY
