#!/bin/bash
# usage: flow/run.sh LAST_STAGE, with FLOW_DIR, NETLIST, ORFS_MAKE and PNR_EXE set by make, and a grade's LEVEL_CONFIG
set -euo pipefail

stages=(synth floorplan place_gp place_dp cts grt route final)
declare -A inputs=(
    [synth]="$NETLIST constraints/arnica_doa_func.sdc"
    [floorplan]="flow/config.mk ${LEVEL_CONFIG:-} flow/tracks.tcl flow/layout.tcl flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl"
    [place_gp]="flow/scan_stitch.tcl flow/gate_leaves.tcl"
    [place_dp]=""
    [cts]="flow/clock_tree.tcl flow/post_cts.tcl flow/pin_diodes.tcl constraints/arnica_doa_shift.sdc"
    [grt]="flow/fastroute.tcl"
    [route]="flow/fill.tcl"
    [final]=""
)
declare -A targets=(
    [synth]="do-yosys do-1_synth"
    [floorplan]="do-floorplan"
    [place_gp]="do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"
    [place_dp]="do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc"
    [cts]="do-4_1_cts do-4_cts"
    [grt]="do-5_1_grt"
    [route]="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"
    [final]="do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds"
)
declare -A outputs=(
    [synth]="1_synth.odb"
    [floorplan]="2_floorplan.odb"
    [place_gp]="3_3_place_gp.odb"
    [place_dp]="3_place.odb"
    [cts]="4_cts.odb"
    [grt]="5_1_grt.odb"
    [route]="5_route.odb"
    [final]="6_final.gds"
)

last=$1
mkdir -p "$FLOW_DIR/stamps" "$FLOW_DIR/results"
key=""
rerun=0
for stage in "${stages[@]}"; do
    key=$( { echo "$key"; cat ${inputs[$stage]} /dev/null; } | sha256sum | cut -c1-16)
    stamp="$FLOW_DIR/stamps/$stage"
    if [ $rerun = 0 ] && [ -f "$FLOW_DIR/results/${outputs[$stage]}" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$key" ]; then
        echo "flow: $stage is up to date"
    else
        rerun=1
        rm -f "$stamp"
        if [ $stage = floorplan ]; then
            NETLIST="$FLOW_DIR/results/1_2_yosys.v" OUTLINE_MK="$FLOW_DIR/outline.mk" "$PNR_EXE" -exit flow/outline.tcl > "$FLOW_DIR/outline.log" 2>&1 \
                || { tail -20 "$FLOW_DIR/outline.log"; exit 1; }
            head -1 "$FLOW_DIR/outline.mk"
        fi
        echo "flow: running $stage"
        $ORFS_MAKE ${targets[$stage]}
        echo "$key" > "$stamp"
    fi
    [ "$stage" = "$last" ] && exit 0
done
echo "flow: no stage named $last" >&2
exit 1
