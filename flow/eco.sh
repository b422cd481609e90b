#!/bin/bash
# usage: flow/eco.sh, with FLOW_DIR set by make
# The ECO stage takes the routed block of the flow's last stage into $FLOW_DIR/eco/results, where the sign-off and the
# other targets read the final layout. The tree stage now leaves the routed block within its clock limits, so the block
# is passed on unchanged; eco_start.def is the start that the sign-off compares the final layout with.
set -euo pipefail

eco_dir="$FLOW_DIR/eco"
mkdir -p "$eco_dir/results"
key=$(cat "$FLOW_DIR/stamps/final" flow/eco.sh | sha256sum | cut -c1-16)
if [ -f "$eco_dir/results/6_final.gds" ] && [ "$(cat "$eco_dir/stamp" 2>/dev/null)" = "$key" ]; then
    echo "flow: eco is up to date"
    exit 0
fi
rm -f "$eco_dir/stamp"
echo "flow: running eco"
for file in 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef 6_final.sdc; do
    cp "$FLOW_DIR/results/$file" "$eco_dir/results/$file"
done
cp "$FLOW_DIR/results/6_final.def" "$eco_dir/results/eco_start.def"
echo "$key" > "$eco_dir/stamp"
