#!/bin/bash
# usage: flow/eco.sh, with FLOW_DIR, PNR_EXE, ORFS_ECO_MAKE and the variables of flow/eco_clock.tcl set by make
# The ECO stage takes the routed block of the flow's last stage into $FLOW_DIR/eco and writes the final layout there.
# It runs again whenever the routed block or the ECO's inputs change in content.
set -euo pipefail

eco_dir="$FLOW_DIR/eco"
mkdir -p "$eco_dir/results" "$eco_dir/logs" "$eco_dir/reports" "$eco_dir/objects"
key=$(cat "$FLOW_DIR/stamps/final" flow/eco_clock.tcl flow/eco.sh flow/fastroute.tcl "$ECO_SDC" | sha256sum | cut -c1-16)
if [ -f "$eco_dir/results/6_final.gds" ] && [ "$(cat "$eco_dir/stamp" 2>/dev/null)" = "$key" ]; then
    echo "flow: eco is up to date"
    exit 0
fi
rm -f "$eco_dir/stamp"
echo "flow: running eco"
ECO_IN="$FLOW_DIR/results/6_final.odb" ECO_START="$eco_dir/results/eco_start.def" ECO_OUT="$eco_dir/results/6_1_fill.odb" ECO_SPEF="$FLOW_DIR/results/6_final.spef" \
    "$PNR_EXE" -threads "$ECO_THREADS" -exit flow/eco_clock.tcl > "$eco_dir/logs/eco_clock.log" 2>&1 \
    || { tail -20 "$eco_dir/logs/eco_clock.log"; exit 1; }
grep -h "FLW-09[56]" "$eco_dir/logs/eco_clock.log"
cp "$FLOW_DIR/results/6_final.sdc" "$eco_dir/results/6_1_fill.sdc"
cp "$FLOW_DIR/results/6_final.sdc" "$eco_dir/results/5_route.sdc"
$ORFS_ECO_MAKE do-6_final.sdc do-6_report do-gds
echo "$key" > "$eco_dir/stamp"
