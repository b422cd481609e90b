#!/bin/bash
# usage: flow/revision.sh, with BASE_DIR, REVISION_DIR, PNR_EXE, ORFS_REVISION_MAKE and the variables of flow/revision.tcl set by make
# The revision runs again whenever the base's final layout or the revision's own inputs change in content.
set -euo pipefail

results="$REVISION_DIR/results"
logs="$REVISION_DIR/logs"
reports="$REVISION_DIR/reports"
mkdir -p "$results" "$logs" "$reports" "$REVISION_DIR/objects"
key=$(cat "$BASE_DIR/6_final.odb" "$BASE_DIR/6_final.spef" flow/revision.tcl flow/revision.sh flow/revision_report.tcl \
    flow/fastroute.tcl "$REVISION_SDC" | sha256sum | cut -c1-16)
if [ -f "$results/6_final.gds" ] && [ "$(cat "$REVISION_DIR/stamp" 2>/dev/null)" = "$key" ]; then
    echo "revision: up to date"
    exit 0
fi
rm -f "$REVISION_DIR/stamp" "$results"/6_*

echo "revision: moving the result pins and buffering their nets"
BASE_DB="$BASE_DIR/6_final.odb" BASE_SPEF="$BASE_DIR/6_final.spef" REVISION_DB="$results/6_1_fill.odb" REVISION_SDC_OUT="$results/6_1_fill.sdc" \
    "$PNR_EXE" -threads "$REVISION_THREADS" -exit flow/revision.tcl > "$logs/revision.log" 2>&1 \
    || { tail -20 "$logs/revision.log"; exit 1; }
grep -h "FLW-097[0134]" "$logs/revision.log"
cp "$results/6_1_fill.sdc" "$results/5_route.sdc"
$ORFS_REVISION_MAKE do-6_final.sdc do-6_report do-gds

# result and snapshot ports on the base's wires and on the revision's, both against the revision's budgets
for stage in base revision; do
    if [ $stage = base ]; then layout="$BASE_DIR"; else layout="$results"; fi
    LAYOUT_DB="$layout/6_final.odb" LAYOUT_SPEF="$layout/6_final.spef" REPORT="$reports/ports_$stage.rpt" \
        "$PNR_EXE" -threads "$REVISION_THREADS" -exit flow/revision_report.tcl > "$logs/ports_$stage.log" 2>&1 \
        || { tail -20 "$logs/ports_$stage.log"; exit 1; }
    grep -h "^worst" "$reports/ports_$stage.rpt" | sed "s/^/revision: $stage: /"
done
echo "$key" > "$REVISION_DIR/stamp"
